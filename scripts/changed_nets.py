#!/usr/bin/env python3
# ==============================================================================
# changed_nets.py    nets whose DEF entry differs between two layouts
# ==============================================================================
# Usage: changed_nets.py BASE.def NEW.def OUT.txt
#
# Compares the NETS sections of two DEFs net by net (connections and routing
# as written) and writes the names of the nets that are new or differ, one a
# line, in the new DEF's order. Prints how many are new, changed and removed.
# Fails when either DEF has no NETS section or when nothing differs, since a
# picture or count of a change from an unchanged layout would be empty.
import re
import sys


def nets(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"changed_nets.py: {path} has no NETS section")
    entries = {}
    for entry in text[start:end].split(";\n"):
        match = re.search(r"^\s*- (\S+)", entry, re.M)
        if match:
            entries[match.group(1)] = entry.strip()
    if not entries:
        sys.exit(f"changed_nets.py: no net read from {path}")
    return entries


if len(sys.argv) != 4:
    sys.exit("usage: changed_nets.py BASE.def NEW.def OUT.txt")
base, new = nets(sys.argv[1]), nets(sys.argv[2])
added = [name for name in new if name not in base]
changed = [name for name in new if name in base and base[name] != new[name]]
removed = [name for name in base if name not in new]
print(f"changed_nets: {len(added)} new, {len(changed)} changed, {len(removed)} removed "
      f"of {len(base)} nets in the base")
if not added and not changed and not removed:
    sys.exit("changed_nets.py: no net differs")
with open(sys.argv[3], "w") as out:
    out.writelines(name + "\n" for name in new if name in added or name in changed)
