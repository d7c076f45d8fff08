#!/usr/bin/env python3
"""Stage input records"""

import argparse
import hashlib
import os
import re
import sys

def project_root():
    return os.path.realpath(os.getcwd())


def read_trace(path, root):
    """Project files that a traced session opened for reading, relative to the root"""
    found = set()
    build = os.path.realpath(os.path.join(root, 'build'))
    with open(path, errors='replace') as trace:
        for line in trace:
            if 'resumed>' in line:
                continue
            match = re.search(r'\b(open|openat|openat2)\((.*)$', line)
            if not match:
                raise SystemExit(f'stage_inputs: unparsed line in {path}: {line.strip()}')
            arguments = match.group(2)
            name = re.search(r'"((?:[^"\\]|\\.)*)"', arguments)
            if not name:
                raise SystemExit(f'stage_inputs: unparsed line in {path}: {line.strip()}')
            flags = arguments[name.end():]
            if 'O_WRONLY' in flags or 'O_RDWR' in flags or 'O_DIRECTORY' in flags:
                continue
            file_name = bytes(name.group(1), 'utf-8').decode('unicode_escape')
            full = os.path.realpath(os.path.join(root, file_name))
            if not full.startswith(root + os.sep) or full.startswith(build + os.sep):
                continue
            relative = os.path.relpath(full, root)
            if relative.startswith('.git' + os.sep) or not os.path.isfile(full):
                continue
            found.add(relative)
    return sorted(found)


def digest(files, threads, listed, settings):
    """One line per input, then the thread count and the build settings"""
    lines = []
    for name in list(files) + list(listed):
        if os.path.isfile(name):
            with open(name, 'rb') as handle:
                lines.append(f'{hashlib.sha256(handle.read()).hexdigest()}  {name}')
        else:
            lines.append(f'missing  {name}')
    lines.append(f'threads {threads}')
    lines.append(f'settings {settings}')
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description='Record the inputs of a build stage')
    parser.add_argument('action', choices=['record', 'start', 'finish'])
    parser.add_argument('stage')
    parser.add_argument('files', nargs='*', help='inputs named in the Makefile')
    parser.add_argument('--records', required=True)
    parser.add_argument('--threads', required=True)
    parser.add_argument('--settings', default='', help='build settings that change what the stage makes')
    args = parser.parse_intermixed_args()

    root = project_root()
    trace = os.path.join(args.records, f'{args.stage}.trace')
    inputs = os.path.join(args.records, f'{args.stage}.inputs')
    record = os.path.join(args.records, f'{args.stage}.sha256')

    # Start a stage with an empty trace
    if args.action == 'start':
        os.makedirs(args.records, exist_ok=True)
        if os.path.exists(trace):
            os.remove(trace)
        return

    # Keep the files that the finished stage read, and record them
    if args.action == 'finish':
        if not os.path.isfile(trace):
            raise SystemExit(f'stage_inputs: {trace} is missing, so the inputs of {args.stage} are unknown')
        listed = read_trace(trace, root)
        with open(inputs, 'w') as handle:
            handle.write(''.join(f'{name}\n' for name in listed))
        os.remove(trace)
        print(f'Inputs of {args.stage}: {len(listed)} project files read')

    # Digest the named and the read inputs
    if os.path.isfile(inputs):
        with open(inputs) as handle:
            listed = [line.strip() for line in handle if line.strip()]
        text = digest(args.files, args.threads, listed, args.settings)
    else:
        text = digest(args.files, args.threads, [], args.settings) + 'no list of read inputs yet\n'
    if args.action == 'finish':
        with open(record, 'w') as handle:
            handle.write(hashlib.sha256(text.encode()).hexdigest() + '\n')
    else:
        sys.stdout.write(hashlib.sha256(text.encode()).hexdigest() + '\n')


if __name__ == '__main__':
    main()
