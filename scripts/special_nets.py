# ==============================================================================
# special_nets.py    supply grid of a change against its base
# ==============================================================================
import re
import sys
from collections import Counter


def fail(text):
    print(f"special_nets: FAIL {text}")
    sys.exit(1)


def grid_shapes(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not found:
        fail(f"{path} has no SPECIALNETS section")
    count, body = int(found.group(1)), found.group(2)

    # One entry per net, each wire segment or via a shape of its layer
    nets = {}
    for entry in re.split(r"\s;\s*\n", body):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            fail(f"{path}: unparsed SPECIALNETS entry '{entry[:60]}'")
        name = entry.split()[1]
        routed = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD)\s", entry, maxsplit=1)
        if len(routed) != 2:
            fail(f"{path}: special net {name} has no wiring")
        shapes = []
        for segment in re.split(r"\sNEW\s", routed[1]):
            words = segment.split()
            if len(words) < 3:
                fail(f"{path}: unparsed wiring of {name}: '{segment[:60]}'")
            shapes.append((words[0], words[1], " ".join(words[2:])))
        nets[name] = Counter(shapes)
    if len(nets) != count:
        fail(f"{path}: {len(nets)} special nets read, the section declares {count}")
    return nets


if len(sys.argv) != 3:
    sys.exit("usage: special_nets.py BASE.def CHANGED.def")

base = grid_shapes(sys.argv[1])
changed = grid_shapes(sys.argv[2])

status = 0
for name in sorted(set(base) | set(changed)):
    before = base.get(name, Counter())
    after = changed.get(name, Counter())
    layers = Counter(layer for layer, width, shape in before.elements())
    summary = ", ".join(f"{layer} {layers[layer]}" for layer in sorted(layers))
    if before == after:
        print(f"special_nets: {name} unchanged ({summary})")
        continue
    status = 1
    lost = before - after
    gained = after - before
    print(f"special_nets: {name} CHANGED, {sum(lost.values())} shapes lost and {sum(gained.values())} gained")
    for layer, width, shape in list(lost)[:5]:
        print(f"  lost   {layer} {width} {shape}")
    for layer, width, shape in list(gained)[:5]:
        print(f"  gained {layer} {width} {shape}")

print("special_nets: " + ("PASS, the supply grid is the base's on every layer" if status == 0 else "FAIL"))
sys.exit(status)
