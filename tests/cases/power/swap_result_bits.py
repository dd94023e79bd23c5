#!/usr/bin/env python3
import re
import sys

# The drivers of result_data[0] and result_data[1] trade places, so the tile
# gives its two low result bits the wrong way round, and its gate-level run
# must differ from the RTL run.


def main():
    if len(sys.argv) != 3:
        print("usage: swap_result_bits.py TILE.v BAD.v")
        return 2
    source, target = sys.argv[1:]
    text = open(source).read()
    swapped, count = re.subn(r"\(result_data\[([01])\]\)",
                             lambda match: f"(result_data[{1 - int(match.group(1))}])", text)
    if count != 2:
        print(f"expected one driver of each of result_data[0] and result_data[1] in {source}, found {count}")
        return 2
    open(target, "w").write(swapped)
    return 0


if __name__ == "__main__":
    sys.exit(main())
