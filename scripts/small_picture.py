#!/usr/bin/python3
# ==============================================================================
# small_picture.py    reduce a layout picture for run records
# ==============================================================================
import os
import re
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
# Spare groups
# ------------------------------------------------------------------------------
# With MARK_DEF set, the spare groups of that DEF are ringed. The picture
# shows the die centred with an equal margin on each side, at one scale in x
# and y.
SPARE_COLOUR = (255, 255, 255)


def spare_groups(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    groups = {}
    for name, x, y in re.findall(r"- (spare_g\d+)_\S+ \S+ .*?\+ FIXED \( (\d+) (\d+) \)", text):
        groups.setdefault(name, []).append((int(x) / units, int(y) / units))
    if not groups:
        sys.exit(f"small_picture.py: no spare groups in {path}")
    centres = [(sum(x for x, y in cells) / len(cells), sum(y for x, y in cells) / len(cells)) for cells in groups.values()]
    return die, centres


def spare_points(image, path):
    die, centres = spare_groups(path)
    width, height = die[2] - die[0], die[3] - die[1]
    scale = (image.height - image.width) / (height - width)
    margin_x = (image.width - width * scale) / 2
    margin_y = (image.height - height * scale) / 2
    points = [(margin_x + (x - die[0]) * scale, image.height - margin_y - (y - die[1]) * scale) for x, y in centres]
    print(f"{path}: {len(points)} spare groups marked")
    return points


def draw_rings(image, points, factor):
    draw = ImageDraw.Draw(image)
    radius = max(4, image.width // 90)
    for x, y in points:
        px, py = x * factor, y * factor
        draw.ellipse([px - radius, py - radius, px + radius, py + radius], outline=SPARE_COLOUR, width=2)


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

rings = []
if "MARK_DEF" in os.environ:
    rings = spare_points(image, os.environ["MARK_DEF"])
    ROUTED_LEGEND.append(("rings", "spare cell groups", SPARE_COLOUR))
factor = width / image.width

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
    image = image.convert("RGB")
    draw_rings(image, rings, factor)
    image = add_legend(image, ROUTED_LEGEND)
    image = image.quantize(palette=palette_image, dither=Image.Dither.NONE)
else:
    image = image.quantize(colors=32)
image.save(target, optimize=True)
print(f"{target}: {image.width} x {image.height}")
