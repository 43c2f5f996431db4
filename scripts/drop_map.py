#!/usr/bin/env python3
"""Drop map of one rail from sign-off's instance voltages (ir/RAIL.voltage.csv).

Each instance's drop from the supply (or rise above ground for VSS) is binned on a
2 um grid; a bin shows its worst instance, from blue (no drop) to red (the rail's
worst). The picture is written with zlib alone.
"""

import argparse
import csv
import struct
import sys
import zlib

BIN_UM = 2.0


def colour(fraction):
    fraction = max(0.0, min(1.0, fraction))
    if fraction < 0.5:
        step = fraction / 0.5
        return (int(40 + 40 * step), int(80 + 175 * step), int(220 - 120 * step))
    step = (fraction - 0.5) / 0.5
    return (int(80 + 175 * step), int(255 - 215 * step), int(100 - 70 * step))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("csv", help="sign-off's ir/RAIL.voltage.csv")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="nominal volts of the rail, 0 for ground")
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    args = parser.parse_args()

    columns = int(args.width / BIN_UM) + 1
    rows = int(args.height / BIN_UM) + 1
    worst = [[None] * columns for _ in range(rows)]
    count = 0
    with open(args.csv, newline="") as handle:
        for record in csv.DictReader(handle):
            try:
                x = float(record["X location"])
                y = float(record["Y location"])
                volts = float(record["Voltage"])
            except (KeyError, ValueError) as error:
                sys.exit(f"drop map: unreadable line {record}: {error}")
            drop = abs(args.supply - volts)
            column = min(columns - 1, max(0, int(x / BIN_UM)))
            row = min(rows - 1, max(0, int(y / BIN_UM)))
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
            count += 1
    if count == 0:
        sys.exit(f"drop map: no instance in {args.csv}")
    peak = max(value for line in worst for value in line if value is not None)
    if peak <= 0:
        peak = 1e-9

    raw = bytearray()
    for row in reversed(range(rows)):
        raw.append(0)
        for column in range(columns):
            value = worst[row][column]
            raw.extend((255, 255, 255) if value is None else colour(value / peak))
    header = struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)
    with open(args.png, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw), 9))
                     + chunk(b"IEND", b""))
    print(f"drop map: {count} instances, worst {peak * 1000:.2f} mV ({100 * peak / 0.7:.2f}% of 0.7 V)")


if __name__ == "__main__":
    main()
