"""Scan port setup, hold and clock-to-output in a test-mode Liberty view of the block."""

import re
import sys

LOAD_PF = 0.010


def arcs_of(text):
    found = {}
    for pin in re.finditer(r'pin\("(scan_(?:in|out)\[\d\])"\)\s*\{(.*?)\n    \}', text, re.S):
        name, body = pin.groups()
        arcs = []
        for timing in re.finditer(r'timing\(\)\s*\{(.*?)\n      \}', body, re.S):
            block = timing.group(1)
            kind = re.search(r'timing_type : (\w+)', block).group(1)
            tables = {}
            for table in re.finditer(r'(\w+)\((\w+)\)\s*\{(.*?)\}', block, re.S):
                group, _, table_body = table.groups()
                index = re.search(r'index_1\("([^"]+)"\)', table_body)
                values = [float(v) for v in re.search(r'values\("([^"]+)"\)', table_body).group(1).split(',')]
                tables[group] = ([float(v) for v in index.group(1).split(',')] if index else None, values)
            arcs.append((kind, tables))
        found[name] = arcs
    return found


# Clock-to-output at the given load, from a table indexed by load only
def at_load(index, values, load):
    for left in range(len(index) - 1):
        if index[left] <= load <= index[left + 1]:
            share = (load - index[left]) / (index[left + 1] - index[left])
            return values[left] + share * (values[left + 1] - values[left])
    raise ValueError(f"load {load} pF outside the table {index}")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: scan_port_timing.py LIBERTY...")
    for path in sys.argv[1:]:
        with open(path) as handle:
            arcs = arcs_of(handle.read())
        setup, hold, delay = [], [], []
        for name in sorted(arcs):
            for kind, tables in arcs[name]:
                if kind == "setup_rising":
                    setup.append(max(tables[g][1][0] for g in ("rise_constraint", "fall_constraint")))
                elif kind == "hold_rising":
                    hold.append(max(tables[g][1][0] for g in ("rise_constraint", "fall_constraint")))
                elif kind == "rising_edge":
                    delay += [at_load(*tables[g], LOAD_PF) for g in ("cell_rise", "cell_fall")]
        if len(arcs) != 16 or not setup or not hold or not delay:
            sys.exit(f"{path}: expected eight scan_in and eight scan_out pins with timing, found {sorted(arcs)}")
        print(f"{path}: scan_in setup {max(setup):.2f} hold {max(hold):.2f}, "
              f"scan_out clock-to-output {min(delay):.2f} to {max(delay):.2f} ns at {LOAD_PF * 1e3:.0f} fF")


main()
