"""Current through each supply tap, from a sign-off run's per-segment IR currents."""

import collections
import csv
import math
import sys
import tomllib


def segments(path):
    edges = collections.defaultdict(list)
    with open(path) as handle:
        rows = csv.reader(handle)
        next(rows)
        for layer_a, x_a, y_a, layer_b, x_b, y_b, current in rows:
            a = (layer_a, round(float(x_a), 3), round(float(y_a), 3))
            b = (layer_b, round(float(x_b), 3), round(float(y_b), 3))
            edges[a].append((b, float(current)))
            edges[b].append((a, float(current)))
    return edges


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: tap_currents.py SIGNOFF_RUN_FOLDER TAPS_TOML")
    run, taps_file = sys.argv[1], sys.argv[2]
    with open(taps_file, "rb") as handle:
        power = tomllib.load(handle)["power"]

    # A tap is a TopMetal1 pad of 8 by 8 um on its strap, and the IR solver
    # gives it a node at each edge that the strap crosses. A tap's current is
    # the sum leaving those nodes, along the strap and down the vias below
    # them; a segment between two nodes of the same pad carries none.
    half = 4.0 + 0.01
    for net in ("VDD", "VSS"):
        edges = segments(f"{run}/ir/{net}.current.csv")
        top = [node for node in edges if node[0] == "TopMetal1"]
        if not top:
            sys.exit(f"{run}/ir/{net}.current.csv has no TopMetal1 segment")
        total = 0.0
        for _, x, y in power["sources"][net]:
            pad = {n for n in top if abs(n[1] - x) <= half and abs(n[2] - y) <= half}
            if not pad:
                sys.exit(f"{net} tap at ({x}, {y}) has no TopMetal1 node on its pad")
            current = sum(abs(i) for node in pad for other, i in edges[node] if other not in pad) * 1e3
            total += current
            print(f"{net} {x:9.2f} {y:9.2f} {current:6.2f} mA")
        print(f"{net} total {total:.2f} mA")


main()
