#!/usr/bin/env python3
"""Writes a DEF whose components take the masters of a list of threshold swaps.

usage: scripts/apply_swaps.py SWAPS IN_DEF OUT_DEF
"""

import re
import sys


def main():
    swaps_path, in_path, out_path = sys.argv[1:4]
    swaps = {}
    for line in open(swaps_path):
        words = line.split()
        if len(words) != 3:
            sys.exit("apply_swaps: unparsed line in %s: %r" % (swaps_path, line))
        swaps[words[0]] = (words[1], words[2])

    done = set()
    inside = False
    with open(in_path) as source, open(out_path, "w") as target:
        for line in source:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                match = re.match(r"(\s*- )(\S+)( )(\S+)(.*)", line, re.S)
                if match and match.group(2).replace("\\", "") in swaps or match and match.group(2) in swaps:
                    name = match.group(2) if match.group(2) in swaps else match.group(2).replace("\\", "")
                    old, new = swaps[name]
                    if match.group(4) != old:
                        sys.exit("apply_swaps: %s is %s in the DEF, not %s" % (name, match.group(4), old))
                    line = match.group(1) + match.group(2) + match.group(3) + new + match.group(5)
                    done.add(name)
            target.write(line)

    missing = sorted(set(swaps) - done)
    if missing:
        sys.exit("apply_swaps: %d swapped instances not found in the DEF, e.g. %s" % (len(missing), missing[0]))
    print("apply_swaps: %d masters swapped" % len(done))


if __name__ == "__main__":
    main()
