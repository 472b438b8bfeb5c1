# ==============================================================================
# spare_groups.py    spare group table of a DEF
# ==============================================================================
import re
import sys

KINDS = ["nand2", "nor2", "inv", "a21oi", "o21ai", "mux2", "xor2", "buf", "nand4", "nor4"]

if len(sys.argv) != 3:
    sys.exit("usage: spare_groups.py FINAL.def OUT.csv")

text = open(sys.argv[1]).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not units:
    sys.exit(f"spare_groups.py: {sys.argv[1]} has no UNITS line")
units = int(units.group(1))

groups = {}
for name, kind, x, y in re.findall(r"- (spare_g\d+)_([a-z0-9]+)(?:_\d+)? \S+ .*?\+ FIXED \( (\d+) (\d+) \)", text):
    groups.setdefault(name, []).append((kind, int(x) / units, int(y) / units))
if not groups:
    sys.exit(f"spare_groups.py: no spare groups in {sys.argv[1]}")

with open(sys.argv[2], "w") as out:
    out.write(f"# spare groups of the compact spare base, written by scripts/spare_groups.py from its final DEF\n")
    out.write("group,x_um,y_um," + ",".join(KINDS) + ",tie\n")
    for name in sorted(groups):
        cells = groups[name]
        x = sum(cell[1] for cell in cells) / len(cells)
        y = sum(cell[2] for cell in cells) / len(cells)
        counts = [sum(1 for cell in cells if cell[0] == kind) for kind in KINDS + ["tie"]]
        out.write(f"{name},{x:.1f},{y:.1f}," + ",".join(str(count) for count in counts) + "\n")
print(f"spare_groups.py: {len(groups)} groups written to {sys.argv[2]}")
