#!/usr/bin/env python3
"""Static IR drop maps of ipp from the sign-off's per-net voltage files."""

import argparse
import json
import csv
import math
import pathlib
import struct
import sys
import tomllib
import zlib

import numpy as np

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
MAX_PNG_BYTES = 150_000
MAP_WIDTH = 720
LEVELS = 200

# 5x7 glyphs, five column bytes each, bit 0 at the top
FONT = {
    " ": "0000000000", "!": "00005f0000", "%": "2313086462", "(": "001c224100",
    ")": "0041221c00", "+": "08083e0808", ",": "0050300000", "-": "0808080808",
    ".": "0060600000", "/": "2010080402", ":": "0036360000", "=": "1414141414",
    "?": "0201510906", "_": "4040404040",
    "0": "3e5149453e", "1": "00427f4000", "2": "4261514946", "3": "2141454b31",
    "4": "1814127f10", "5": "2745454539", "6": "3c4a494930", "7": "0171090503",
    "8": "3649494936", "9": "064949291e",
    "A": "7e1111117e", "B": "7f49494936", "C": "3e41414122", "D": "7f4141221c",
    "E": "7f49494941", "F": "7f09090901", "G": "3e4149497a", "H": "7f0808087f",
    "I": "00417f4100", "J": "2040413f01", "K": "7f08142241", "L": "7f40404040",
    "M": "7f020c027f", "N": "7f0408107f", "O": "3e4141413e", "P": "7f09090906",
    "Q": "3e4151215e", "R": "7f09192946", "S": "4649494931", "T": "01017f0101",
    "U": "3f4040403f", "V": "1f2040201f", "W": "3f4038403f", "X": "6314081463",
    "Y": "0708700807", "Z": "6151494543",
    "a": "2054545478", "b": "7f48444438", "c": "3844444420", "d": "384444487f",
    "e": "3854545418", "f": "087e090102", "g": "0c5252523e", "h": "7f08040478",
    "i": "00447d4000", "j": "2040443d00", "k": "007f102844", "l": "00417f4000",
    "m": "7c04180478", "n": "7c08040478", "o": "3844444438", "p": "7c14141408",
    "q": "081414187c", "r": "7c08040408", "s": "4854545420", "t": "043f444020",
    "u": "3c4040207c", "v": "1c2040201c", "w": "3c4030403c", "x": "4428102844",
    "y": "0c5050503c", "z": "4464544c44",
}

# palette: drop levels, then fixed colours
ANCHORS = [(48, 18, 59), (65, 110, 230), (30, 190, 220), (90, 225, 110),
           (240, 225, 50), (245, 120, 30), (150, 15, 5)]
WHITE, BLACK, NO_DATA, FRAME = LEVELS, LEVELS + 1, LEVELS + 2, LEVELS + 3


class MapError(Exception):
    pass


def palette():
    steps = np.linspace(0.0, len(ANCHORS) - 1, LEVELS)
    anchors = np.array(ANCHORS, dtype=float)
    lower = np.floor(steps).astype(int).clip(0, len(ANCHORS) - 2)
    weight = (steps - lower)[:, None]
    levels = anchors[lower] * (1 - weight) + anchors[lower + 1] * weight
    fixed = np.array([(255, 255, 255), (0, 0, 0), (215, 215, 215), (90, 90, 90)], dtype=float)
    return np.vstack([levels, fixed]).round().astype(np.uint8)


def read_table(path, columns, numeric):
    """Rows of the named numeric columns; any other header or an unreadable row stops the map."""
    if not path.is_file():
        raise MapError(f"missing {path}")
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = [name.strip() for name in next(rows, [])]
        if header != columns:
            raise MapError(f"{path}: columns {header} are not {columns}")
        values = []
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != len(columns):
                    raise ValueError
                entry = [float(row[index]) for index in numeric]
            except ValueError:
                raise MapError(f"{path}:{number}: cannot parse '{','.join(row)}'") from None
            if not all(math.isfinite(value) for value in entry):
                raise MapError(f"{path}:{number}: not a finite number")
            values.append(entry)
    if not values:
        raise MapError(f"{path}: no rows")
    return np.array(values)


def read_taps(path, net):
    if not path.is_file():
        raise MapError(f"missing {path}")
    with open(path, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    if net not in sources or not sources[net]:
        raise MapError(f"{path}: no sources for {net}")
    try:
        return np.array([(float(x), float(y)) for _, x, y in sources[net]])
    except (TypeError, ValueError):
        raise MapError(f"{path}: sources of {net} are not [layer, x, y] lists") from None


def draw_text(image, text, left, top, scale, colour):
    for position, character in enumerate(text):
        glyph = bytes.fromhex(FONT.get(character, FONT["?"]))
        for column, bits in enumerate(glyph):
            for row in range(7):
                if bits >> row & 1:
                    y = top + row * scale
                    x = left + (position * 6 + column) * scale
                    image[y:y + scale, x:x + scale] = colour


def fill_gaps(grid, passes):
    """Empty bins take their largest neighbour, a few bins deep."""
    for _ in range(passes):
        padded = np.pad(grid, 1, constant_values=-1.0)
        neighbours = np.max([padded[1 + dy:1 + dy + grid.shape[0], 1 + dx:1 + dx + grid.shape[1]]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = np.where(grid < 0, neighbours, grid)
    return grid


def write_png(path, image, colours, title):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    data = (b"\x89PNG\r\n\x1a\n"
            + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
            + chunk(b"PLTE", colours.tobytes())
            + chunk(b"tEXt", b"Title\x00" + title.encode("latin-1", "replace"))
            + chunk(b"IDAT", zlib.compress(raw, 9))
            + chunk(b"IEND", b""))
    if len(data) > MAX_PNG_BYTES:
        raise MapError(f"{path} would be {len(data)} bytes, over {MAX_PNG_BYTES}")
    path.write_bytes(data)
    return len(data)


def workload_text(power_file, run):
    """The workload, its window and the run's power, from the sign-off's [power] settings"""
    with open(power_file, "rb") as handle:
        power = tomllib.load(handle).get("power")
    if not power or not all(key in power for key in ("workload", "from_ns", "to_ns")):
        raise MapError(f"{power_file}: no [power] workload, from_ns and to_ns")
    try:
        with open(run / "report.json") as handle:
            milliwatts = json.load(handle)["figures"]["power_mw"]
    except (KeyError, TypeError, ValueError) as error:
        raise MapError(f"{run / 'report.json'}: no power_mw figure ({error})")
    return (f"workload {power['workload']}, {power['from_ns'] / 1000:g} to {power['to_ns'] / 1000:g} us, "
            f"{milliwatts:.2f} mW")


def render(net, ir_dir, run, mode, supply, taps_file, out_dir, bin_um, workload):
    points = read_table(ir_dir / f"{net}.voltage.csv", VOLTAGE_COLUMNS, (3, 4, 5))
    segments = read_table(ir_dir / f"{net}.current.csv", CURRENT_COLUMNS, (1, 2, 4, 5))
    taps = read_taps(taps_file, net)

    # The voltage file names no rail, so a net that sits near 0 V is taken as ground.
    rail = supply if np.median(points[:, 2]) > supply / 2 else 0.0
    drop = np.abs(points[:, 2] - rail)
    worst = int(np.argmax(drop))
    worst_mv = 1e3 * drop[worst]
    worst_pct = 100 * drop[worst] / supply

    # die extent from the grid, the cells and the taps
    xs = np.concatenate([segments[:, 0], segments[:, 2], points[:, 0], taps[:, 0]])
    ys = np.concatenate([segments[:, 1], segments[:, 3], points[:, 1], taps[:, 1]])
    x0, x1, y0, y1 = xs.min(), xs.max(), ys.min(), ys.max()
    if x1 <= x0 or y1 <= y0:
        raise MapError(f"{ir_dir / net}: the points span no area")
    width = MAP_WIDTH
    height = max(60, min(2 * MAP_WIDTH, round(width * (y1 - y0) / (x1 - x0))))

    def pixel(x, y):
        column = np.clip(((x - x0) / (x1 - x0) * (width - 1)).round().astype(int), 0, width - 1)
        row = np.clip(((y1 - y) / (y1 - y0) * (height - 1)).round().astype(int), 0, height - 1)
        return row, column

    # worst drop in each bin, spread a few bins into the gaps between cells
    columns = max(1, math.ceil((x1 - x0) / bin_um))
    rows = max(1, math.ceil((y1 - y0) / bin_um))
    grid = np.full((rows, columns), -1.0)
    bin_row = np.clip(((y1 - points[:, 1]) / bin_um).astype(int), 0, rows - 1)
    bin_column = np.clip(((points[:, 0] - x0) / bin_um).astype(int), 0, columns - 1)
    np.maximum.at(grid, (bin_row, bin_column), drop)
    grid = fill_gaps(grid, 4)
    grid = grid[(np.arange(height) * rows // height)[:, None], (np.arange(width) * columns // width)[None, :]]

    scale = drop[worst] if drop[worst] > 0 else 1.0
    levels = (grid / scale * (LEVELS - 1)).round().clip(0, LEVELS - 1).astype(np.uint8)
    drawing = np.where(grid < 0, NO_DATA, levels).astype(np.uint8)

    # worst cell and taps
    worst_row, worst_column = (value[0] for value in pixel(points[worst:worst + 1, 0], points[worst:worst + 1, 1]))
    for offset in range(-5, 6):
        for r, c in ((worst_row + offset, worst_column + offset), (worst_row + offset, worst_column - offset)):
            if 0 <= r < height and 0 <= c < width:
                drawing[r, c] = BLACK
    for r, c in zip(*pixel(taps[:, 0], taps[:, 1])):
        drawing[max(0, r - 6):r + 7, max(0, c - 6):c + 7] = BLACK
        drawing[max(0, r - 4):r + 5, max(0, c - 4):c + 5] = WHITE

    # page: title, map with frame, colour bar with labels in mV and %
    left, top, bar, labels = 12, 74, 20, 130
    image = np.full((top + height + 24, left + width + 16 + bar + labels), WHITE, dtype=np.uint8)
    image[top - 1:top + height + 1, left - 1:left + width + 1] = FRAME
    image[top:top + height, left:left + width] = drawing
    title = f"{mode} {net}: worst drop {worst_mv:.2f} mV ({worst_pct:.3f}% of {supply:g} V)"
    draw_text(image, title, left, 8, 2, BLACK)
    draw_text(image, f"run {run}", left, 30, 2, BLACK)
    draw_text(image, workload, left, 52, 2, BLACK)
    draw_text(image, "squares: taps   x: worst cell   grey: no cell", left, top + height + 8, 1, BLACK)
    bar_left = left + width + 16
    for r in range(height):
        image[top + r, bar_left:bar_left + bar] = round((height - 1 - r) / (height - 1) * (LEVELS - 1))
    for tick in range(5):
        r = top + round((4 - tick) / 4 * (height - 1))
        value = tick / 4 * drop[worst]
        image[r, bar_left + bar:bar_left + bar + 4] = BLACK
        draw_text(image, f"{1e3 * value:.2f} mV", bar_left + bar + 6, max(0, r - 8), 1, BLACK)
        draw_text(image, f"{100 * value / supply:.3f}%", bar_left + bar + 6, r + 1, 1, BLACK)

    out_dir.mkdir(parents=True, exist_ok=True)
    path = out_dir / f"ir_{mode}_{net}.png"
    size = write_png(path, image, palette(), f"{title}, run {run}, {workload}")
    print(f"{mode} {net} worst_drop_mv {worst_mv:.3f} worst_drop_pct {worst_pct:.4f} "
          f"at {points[worst, 0]:g} {points[worst, 1]:g} png {path} bytes {size}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=pathlib.Path, help="sign-off run folder, holding ir/NET.voltage.csv")
    parser.add_argument("--mode", required=True, help="func or shift, for the title and file name")
    parser.add_argument("--taps", required=True, type=pathlib.Path, help="TOML with [power] sources.NET")
    parser.add_argument("--supply", type=float, default=1.2, help="supply in V (default 1.2)")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um (default 10)")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="folder for the PNGs")
    parser.add_argument("--power", type=pathlib.Path,
                        help="sign-off TOML whose [power] gives the workload and its window; "
                             "the run's report.json then gives its power")
    args = parser.parse_args()

    try:
        ir_dir = args.run / "ir"
        nets = sorted(path.name[:-len(".voltage.csv")] for path in ir_dir.glob("*.voltage.csv"))
        if not nets:
            raise MapError(f"no NET.voltage.csv in {ir_dir}")
        workload = workload_text(args.power, args.run) if args.power else "workload not given"
        for net in nets:
            render(net, ir_dir, args.run, args.mode, args.supply, args.taps, args.out, args.bin, workload)
    except (MapError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"ir_map: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
