#!/usr/bin/env python3
"""Hold buffers' share of the standard-cell area of a DEF."""

import argparse
import re
import sys

from def_cells import main_guard, spare_line, split_spares, standard_cells

# HOLD BUFFERS
# The repair names the buffers that it adds for hold hold<N>; the ECO names its own eco_hold<N>
HOLD_NAME = re.compile(r"^(hold|eco_hold)\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=10.0, help="largest share in percent, exclusive")
    arguments = parser.parse_args()

    cells, spares = split_spares(standard_cells(arguments.def_file))
    total = sum(area for _, _, area in cells)
    hold = [(name, area) for name, _, area in cells if HOLD_NAME.match(name.split("/")[-1])]
    hold_area = sum(area for _, area in hold)
    share = 100.0 * hold_area / total
    verdict = "pass" if share < arguments.limit else "FAIL"
    print("hold_share %s: %.2f%% (%d hold buffers, %.1f um2 of %.1f um2 of standard cells), limit under %.0f%%"
          % (verdict, share, len(hold), hold_area, total, arguments.limit))
    print(spare_line(spares, cells))
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main_guard(main))
