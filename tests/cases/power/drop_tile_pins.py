#!/usr/bin/env python3
import json
import sys

# Figures of a power-ratios run in which tile 5 of the idle run lost the
# activity of one cell pin, as when a net of the netlist has no name in the
# tile's gate-level run.


def main():
    if len(sys.argv) != 3:
        print("usage: drop_tile_pins.py FIGURES.json BAD.json")
        return 2
    source, target = sys.argv[1:]
    figures = json.load(open(source))
    figures["tile_pins"]["idle"]["g_tile[5].u_tile"][0] -= 1
    json.dump(figures, open(target, "w"), indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
