# Congestion map picture
# Run as: klayout -zz -rd source=CSV -rd target=PNG -r scripts/draw_congestion.py

import csv

import pya

# Read the tiles
tiles = {}
with open(source) as table:
    for record in csv.DictReader(table):
        use = max(float(record["horizontal_use"]), float(record["vertical_use"]))
        tiles[(int(record["column"]), int(record["row"]))] = use
columns = max(column for column, row in tiles) + 1
rows = max(row for column, row in tiles) + 1

# Colour each tile from blue (empty) through green and yellow to red (full), and white above full
def colour(use):
    if use > 1.0:
        return 0xFFFFFFFF
    steps = [(0.0, (20, 30, 90)), (0.4, (30, 160, 60)), (0.7, (230, 210, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(steps, steps[1:]):
        if use <= high:
            share = (use - low) / (high - low)
            red, green, blue = (round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
            return 0xFF000000 | (red << 16) | (green << 8) | blue
    return 0xFFDC1E1E

# Draw the tiles, north up
scale = 8
image = pya.QImage(columns * scale, rows * scale, pya.QImage.Format_RGB32)
for (column, row), use in tiles.items():
    for dx in range(scale):
        for dy in range(scale):
            image.setPixel(column * scale + dx, (rows - 1 - row) * scale + dy, colour(use))
if not image.save(target, "PNG"):
    raise RuntimeError(f"could not write {target}")
print(f"congestion picture: {target}, {columns} x {rows} tiles, peak use {max(tiles.values()):.2f}")
