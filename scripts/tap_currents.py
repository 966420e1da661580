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

    # A tap's current is the sum leaving its TopMetal1 node, along the strap
    # and down the vias below it.
    for net in ("VDD", "VSS"):
        edges = segments(f"{run}/ir/{net}.current.csv")
        top = [node for node in edges if node[0] == "TopMetal1"]
        if not top:
            sys.exit(f"{run}/ir/{net}.current.csv has no TopMetal1 segment")
        total = 0.0
        for _, x, y in power["sources"][net]:
            node = min(top, key=lambda n: math.hypot(n[1] - x, n[2] - y))
            if math.hypot(node[1] - x, node[2] - y) > 5.0:
                sys.exit(f"{net} tap at ({x}, {y}) has no TopMetal1 node within 5 um")
            current = sum(abs(i) for _, i in edges[node]) * 1e3
            total += current
            print(f"{net} {x:9.2f} {y:9.2f} {current:6.2f} mA")
        print(f"{net} total {total:.2f} mA")


main()
