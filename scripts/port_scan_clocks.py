"""Scan clock that times each port in the test-mode SDC files of the views."""

import collections
import re
import sys

DELAY = re.compile(r'set_(?:input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].*\[get_ports \{([^}]+)\}\]\s*$')


def port_clocks(path):
    clocks = collections.defaultdict(set)
    with open(path) as handle:
        for line in handle:
            match = DELAY.match(line)
            if match:
                clocks[match.group(2)].add(match.group(1))
    return clocks


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: port_scan_clocks.py SDC...")
    first = port_clocks(sys.argv[1])
    if not first:
        sys.exit(f"{sys.argv[1]}: no port delay found")

    # Every mode and corner must time each port against the same clocks
    for path in sys.argv[2:]:
        other = port_clocks(path)
        differ = sorted(port for port in set(first) | set(other) if first.get(port) != other.get(port))
        if differ:
            sys.exit(f"{path} times {len(differ)} ports against other clocks than {sys.argv[1]}, first {differ[0]}")

    groups = collections.defaultdict(set)
    for port, clocks in first.items():
        groups[tuple(sorted(clocks))].add(re.sub(r'\[\d+\]', '', port))
    for clocks, ports in sorted(groups.items()):
        print(", ".join(clocks), ":", " ".join(sorted(ports)))


main()
