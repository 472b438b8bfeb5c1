#!/usr/bin/python3
# ==============================================================================
# small_picture.py    reduce a layout picture for run records
# ==============================================================================
import sys

from PIL import Image, ImageDraw, ImageFont

# ------------------------------------------------------------------------------
# Legend of the routed view
# ------------------------------------------------------------------------------
# These are the viewer's default layer colours for sky130hd, as drawn at full
# size. Macros are drawn as outlines, so they show black under the met5 straps.
ROUTED_LEGEND = [
    ("met1", "cell rails and wires", (243, 19, 19)),
    ("met2", "wires and ECC pins", (9, 221, 1)),
    ("met3", "wires and side pins", (187, 235, 89)),
    ("met4", "straps and wires", (212, 53, 107)),
    ("met5", "supply straps", (26, 170, 200)),
    ("outlines", "of cells and macros", (160, 160, 164)),
]

# A legend colour counts as drawn when this share of the pixels lies within
# the distance of it.
COLOUR_DISTANCE = 20
COLOUR_SHARE = 0.001


def colour_share(image, colour):
    counts = image.getcolors(maxcolors=image.width * image.height)
    near = sum(count for count, pixel in counts
               if sum((a - b) ** 2 for a, b in zip(pixel, colour)) <= COLOUR_DISTANCE ** 2)
    return near / (image.width * image.height)


def add_legend(image, entries):
    font = ImageFont.load_default(size=11)
    swatch = 10
    line = 15
    columns = 2
    rows = (len(entries) + columns - 1) // columns
    strip = Image.new("RGB", (image.width, rows * line + 8), (0, 0, 0))
    draw = ImageDraw.Draw(strip)
    column_width = image.width // columns
    for index, (name, label, colour) in enumerate(entries):
        x = 8 + (index // rows) * column_width
        y = 4 + (index % rows) * line
        draw.rectangle([x, y + 2, x + swatch, y + 2 + swatch], fill=colour)
        draw.text((x + swatch + 5, y), f"{name}  {label}", fill=(230, 230, 230), font=font)
    result = Image.new("RGB", (image.width, image.height + strip.height))
    result.paste(image, (0, 0))
    result.paste(strip, (0, image.height))
    return result


# ------------------------------------------------------------------------------
# Reduction
# ------------------------------------------------------------------------------
if len(sys.argv) not in (4, 5) or (len(sys.argv) == 5 and sys.argv[4] != "routed"):
    sys.exit("usage: small_picture.py IN.png OUT.png WIDTH [routed]")

source, target, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
legend = len(sys.argv) == 5

image = Image.open(source).convert("RGB")

# A legend is drawn only when every colour in it is seen in the full-size
# picture, so that a changed palette or a wrong view cannot pass unnoticed.
if legend:
    missing = [name for name, label, colour in ROUTED_LEGEND if colour_share(image, colour) < COLOUR_SHARE]
    if missing:
        sys.exit(f"small_picture.py: {source} lacks the legend colours of: {', '.join(missing)}")

height = round(image.height * width / image.width)
image = image.resize((width, height), Image.LANCZOS)

# A 32-colour palette keeps a picture of thin lines small enough to commit.
# The legend's colours are added to the picture's own palette, so that each
# swatch keeps its exact colour.
if legend:
    image = image.quantize(colors=32 - len(ROUTED_LEGEND) - 1)
    palette = image.getpalette()[:3 * (32 - len(ROUTED_LEGEND) - 1)]
    for name, label, colour in ROUTED_LEGEND:
        palette += list(colour)
    palette += [230, 230, 230]
    palette_image = Image.new("P", (1, 1))
    palette_image.putpalette(palette)
    image = add_legend(image.convert("RGB"), ROUTED_LEGEND)
    image = image.quantize(palette=palette_image, dither=Image.Dither.NONE)
else:
    image = image.quantize(colors=32)
image.save(target, optimize=True)
print(f"{target}: {image.width} x {image.height}")
