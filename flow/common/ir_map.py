# -----------------------------------------------------------------------------
# ir_map.py : small PNG map of a static IR voltage file
# -----------------------------------------------------------------------------
import argparse
import csv
import struct
import zlib

# Colour ramp from no drop to the limit
RAMP = [(0.0, (40, 40, 150)), (0.25, (40, 120, 220)), (0.5, (60, 190, 90)),
        (0.75, (240, 210, 40)), (1.0, (220, 40, 30))]
EMPTY = (225, 225, 225)
OVER = (255, 0, 255)


def colour(fraction):
    if fraction > 1.0:
        return OVER
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="voltage file of analyze_power_grid")
    parser.add_argument("supply", type=float, help="net voltage, 0 for ground")
    parser.add_argument("limit_mv", type=float, help="drop drawn at the top of the ramp")
    parser.add_argument("png")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--step", type=float, default=2.0, help="um per pixel")
    parser.add_argument("--spread", type=int, default=2, help="pixels that each worst value covers")
    args = parser.parse_args()

    columns = int(args.width / args.step) + 1
    lines = int(args.height / args.step) + 1
    worst = [[None] * columns for _ in range(lines)]
    peak = 0.0
    with open(args.voltages) as handle:
        for row in csv.DictReader(handle):
            drop = abs(args.supply - float(row["Voltage"])) * 1e3
            column = min(columns - 1, int(float(row["X location"]) / args.step))
            line = min(lines - 1, int(float(row["Y location"]) / args.step))
            if worst[line][column] is None or drop > worst[line][column]:
                worst[line][column] = drop
            peak = max(peak, drop)
    if peak == 0.0:
        raise SystemExit(f"no drop read from {args.voltages}")

    # A single hot node stays visible at this scale when it covers its neighbours.
    spread = [[None] * columns for _ in range(lines)]
    for line in range(lines):
        for column in range(columns):
            value = worst[line][column]
            if value is None:
                continue
            for near_line in range(max(0, line - args.spread), min(lines, line + args.spread + 1)):
                for near_column in range(max(0, column - args.spread), min(columns, column + args.spread + 1)):
                    if spread[near_line][near_column] is None or value > spread[near_line][near_column]:
                        spread[near_line][near_column] = value

    # North at the top of the picture
    pixels = [[EMPTY if value is None else colour(value / args.limit_mv) for value in spread[line]]
              for line in reversed(range(lines))]
    write_png(args.png, pixels, columns, lines)
    print(f"{args.png}: worst {peak:.2f} mV, ramp to {args.limit_mv:.2f} mV")


if __name__ == "__main__":
    main()
