#!/usr/bin/env python3
"""Compare two abstracts of one macro, taking its PIN blocks in any order.

Usage: same_abstract.py BUILT_LEF RELEASED_LEF

A layout read back from DEF lists its supply pins first, so an abstract written from it holds the released pins
in another order. Every other line must be the same, and so must each pin's block. Exit code 1 if they differ.
"""
import re
import sys


def blocks(path):
    with open(path) as handle:
        text = handle.read()
    pins = re.findall(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S)
    bodies = sorted(match.group(0) for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S))
    rest = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", text, flags=re.M | re.S)
    return len(pins), bodies, rest


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    built = blocks(sys.argv[1])
    released = blocks(sys.argv[2])
    if not built[0]:
        print(f"same_abstract: no PIN block in {sys.argv[1]}")
        sys.exit(1)
    if built != released:
        print(f"same_abstract: {sys.argv[1]} differs from {sys.argv[2]} ({built[0]} and {released[0]} pins)")
        sys.exit(1)
    print(f"same_abstract: {built[0]} pins and the rest as released")


if __name__ == "__main__":
    main()
