#!/usr/bin/env python3
# Push-out case

import sys

# Copy a switching case table with every slow-corner push-out raised to 4 ns, more than any
# output's room under the clock-to-out limit
source, target = sys.argv[1], sys.argv[2]
rows = []
header = None
with open(source) as handle:
    for line in handle:
        words = line.rstrip("\n").split("\t")
        if line.startswith("#"):
            rows.append(line.rstrip("\n"))
        elif header is None:
            header = words
            rows.append(line.rstrip("\n"))
        else:
            values = dict(zip(header, words))
            if values["corner"] == "slow":
                words[header.index("pushout_ns")] = "4.000"
            rows.append("\t".join(words))
with open(target, "w") as handle:
    handle.write("\n".join(rows) + "\n")
print(f"Push-out case: {target} written from {source}")
