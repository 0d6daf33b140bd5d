import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="NET.voltage.csv from sign-off's ir check")
parser.add_argument("image", help="PNG to write")
parser.add_argument("--width", type=int, default=800, help="image width in pixels")
parser.add_argument("--scale-mv", type=float, help="drop at full red; default: the worst drop")
args = parser.parse_args()

# NODES
points = []
with open(args.voltages) as stream:
    for row in csv.DictReader(stream):
        points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
if not points:
    sys.exit(f"ir_map.py: no nodes in {args.voltages}")

# The feed points are ideal, so the node nearest its supply stands for it. A VSS file rises from 0 V.
voltages = [voltage for _, _, voltage in points]
ground = sum(voltages) / len(voltages) < 0.5 * max(voltages) if max(voltages) > 0 else True
reference = min(voltages) if ground else max(voltages)
drops = [abs(voltage - reference) * 1e3 for voltage in voltages]
worst = max(drops)
scale = args.scale_mv or worst or 1.0

# GRID
# Each cell of a coarse grid shows the worst drop of the nodes inside it. Empty cells take the worst of
# their filled neighbours, pass by pass, and every cell is drawn as a square of pixels.
CELL = 4
left = min(x for x, _, _ in points)
right = max(x for x, _, _ in points)
bottom = min(y for _, y, _ in points)
top = max(y for _, y, _ in points)
columns = max(1, args.width // CELL)
rows = max(1, round(columns * (top - bottom) / max(right - left, 1e-9)))
grid = [[None] * columns for _ in range(rows)]
for (x, y, _), drop in zip(points, drops):
    column = min(columns - 1, int((x - left) / max(right - left, 1e-9) * columns))
    row = min(rows - 1, int((top - y) / max(top - bottom, 1e-9) * rows))
    if grid[row][column] is None or drop > grid[row][column]:
        grid[row][column] = drop
while any(value is None for line in grid for value in line):
    filled = [line[:] for line in grid]
    for row in range(rows):
        for column in range(columns):
            if grid[row][column] is None:
                around = [grid[r][c] for r in (row - 1, row, row + 1) for c in (column - 1, column, column + 1)
                          if 0 <= r < rows and 0 <= c < columns and grid[r][c] is not None]
                filled[row][column] = max(around) if around else None
    grid = filled


def colour(drop):
    # blue at no drop, through green and yellow, to red at the scale
    share = max(0.0, min(1.0, drop / scale))
    stops = [(0.0, (20, 40, 160)), (0.33, (20, 170, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return bytes(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return bytes(stops[-1][1])


# PNG
width, height = columns * CELL, rows * CELL
lines = []
for line in grid:
    pixels = b"".join(colour(drop) * CELL for drop in line)
    lines += [b"\x00" + pixels] * CELL


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(args.image, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
    image.write(chunk(b"IEND", b""))
print(f"ir_map.py: {len(points)} nodes, worst drop {worst:.2f} mV, red at {scale:.2f} mV, {width} x {height} pixels")
