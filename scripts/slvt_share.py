#!/usr/bin/env python3
"""SLVT cells' share of the standard cells of a DEF, by count."""

import argparse
import sys

from def_cells import main_guard, spare_line, split_spares, standard_cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=32.0, help="largest share in percent")
    arguments = parser.parse_args()

    cells, spares = split_spares(standard_cells(arguments.def_file))
    slvt = [name for name, master, _ in cells if master.endswith("_ASAP7_75t_SL")]
    share = 100.0 * len(slvt) / len(cells)
    verdict = "pass" if share <= arguments.limit else "FAIL"
    print("slvt_share %s: %.2f%% (%d of %d standard cells), limit %.0f%%"
          % (verdict, share, len(slvt), len(cells), arguments.limit))
    print(spare_line(spares, cells))
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main_guard(main))
