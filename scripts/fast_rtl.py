#!/usr/bin/env python3
# ==============================================================================
# fast_rtl.py    fast grade's RTL against the released RTL
# ==============================================================================
"""Usage: fast_rtl.py RELEASED_DESIGN FAST_DESIGN

Passes when the fast grade's design file names the released RTL files, in
the same order, with the same top. Any other file needs its proof of
equality with the released RTL before it is laid out, so the check then
fails and names the files that differ.
"""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("fast_rtl: FAIL usage: fast_rtl.py RELEASED_DESIGN FAST_DESIGN")
    try:
        released = json.load(open(sys.argv[1]))
        fast = json.load(open(sys.argv[2]))
        pairs = [(name, released[name], fast[name]) for name in ("top", "files")]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"fast_rtl: FAIL cannot read the design files: {error}")

    problems = []
    for name, old, new in pairs:
        if old != new:
            extra = sorted(set(new) - set(old)) if name == "files" else [new]
            missing = sorted(set(old) - set(new)) if name == "files" else [old]
            problems.append(f"{name} differs (fast grade only: {extra}; released only: {missing})")
    if not released["files"]:
        problems.append("the released design file names no RTL")
    if problems:
        print("fast_rtl: FAIL " + "; ".join(problems))
        print("fast_rtl: a changed unit needs its proof against the released RTL first")
        sys.exit(1)
    print(f"fast_rtl: PASS the fast grade's RTL is the released RTL, {len(fast['files'])} files")


if __name__ == "__main__":
    main()
