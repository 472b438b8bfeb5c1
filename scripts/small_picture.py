#!/usr/bin/python3
# ==============================================================================
# small_picture.py    reduce a layout picture for run records
# ==============================================================================
import sys

from PIL import Image

if len(sys.argv) != 4:
    sys.exit("usage: small_picture.py IN.png OUT.png WIDTH")

source, target, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

image = Image.open(source).convert("RGB")
height = round(image.height * width / image.width)
image = image.resize((width, height), Image.LANCZOS)

# A 32-colour palette keeps a picture of thin lines small enough to commit.
image = image.quantize(colors=32)
image.save(target, optimize=True)
print(f"{target}: {width} x {height}")
