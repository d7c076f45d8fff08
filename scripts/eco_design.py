#!/usr/bin/env python3
"""ECO design description"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="the release's design description")
    parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # move every source path into the copy
    prefix = args.copy.rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["inc"] = [prefix + name for name in design["inc"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["bench"]["inc"] = [prefix + name for name in design["bench"]["inc"]]
    design["model"] = prefix + design["model"]

    json.dump(design, sys.stdout, indent=2)
    print()
    print(f"ECO design description: {len(design['files'])} RTL files under {prefix}", file=sys.stderr)


if __name__ == "__main__":
    main()
