#!/usr/bin/env python3
# ==============================================================================
# enclosed_area.py    met3 and met4 hole rule in a technology LEF copy
# ==============================================================================
"""Usage: enclosed_area.py TECH_LEF

The kit's technology LEF gives met1 and met2 a minimum enclosed area but not
met3 and met4, whose rule (m3.7, m4.7) is 0.2 um2. Without it the router can
close a small ring of one net's met3 wires, which the sign-off DRC reports.
The rule is written into the run-time copy after the layer's AREA line.
"""

import re
import sys

RULES = {"met3": 0.2, "met4": 0.2}


def main():
    if len(sys.argv) != 2:
        sys.exit("enclosed_area: FAIL usage: enclosed_area.py TECH_LEF")
    path = sys.argv[1]
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"enclosed_area: FAIL {error}")

    for layer, area in RULES.items():
        block = re.search(rf"^LAYER {layer}\n(.*?)^END {layer}\n", text, re.S | re.M)
        if not block:
            sys.exit(f"enclosed_area: FAIL no layer {layer} in {path}")
        body = block.group(1)
        if "MINENCLOSEDAREA" in body:
            sys.exit(f"enclosed_area: FAIL {layer} already has a minimum enclosed area in {path}")
        line = re.search(r"^( *)AREA [0-9.]+ ;.*\n", body, re.M)
        if not line:
            sys.exit(f"enclosed_area: FAIL no AREA line in layer {layer} of {path}")
        new_body = body[:line.end()] + f"{line.group(1)}MINENCLOSEDAREA {area} ;\n" + body[line.end():]
        text = text[:block.start(1)] + new_body + text[block.end(1):]
        print(f"enclosed_area: {layer} MINENCLOSEDAREA {area}")

    open(path, "w").write(text)


if __name__ == "__main__":
    main()
