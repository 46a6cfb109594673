#!/usr/bin/env python3
"""Map the windows that sign-off DRC runs judged onto the die's grid of windows.

Usage: drc_windows.py DIE_WIDTH DIE_HEIGHT COLUMNS ROWS RUN_FOLDER...

Each RUN_FOLDER is the --out folder of one 'signoff run --only drc'. A window is
placed by the extent of the markers in its report, which the stock rules fill in
every window. Prints each run's windows, then a grid of how often each window
was judged (. for never, + for ten or more) and the number judged at least once.
"""
import glob
import re
import sys

MARKER = re.compile(r'<value>(?:box|edge-pair|polygon|edge): ?\(?([-\d.]+),([-\d.]+)')


def windows_of(folder, width, height):
    found = []
    reports = glob.glob(folder + '/drc/window*.lyrdb')
    if not reports:
        sys.exit(f'drc_windows: no window reports in {folder}/drc')
    for path in sorted(reports, key=lambda p: int(re.findall(r'window(\d+)', p)[-1])):
        points = [(float(x), float(y)) for x, y in MARKER.findall(open(path).read())]
        if not points:
            sys.exit(f'drc_windows: {path} has no marker to place its window by')
        x = (min(p[0] for p in points) + max(p[0] for p in points)) / 2
        y = (min(p[1] for p in points) + max(p[1] for p in points)) / 2
        found.append((int(x // width), int(y // height)))
    return found


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    die_width, die_height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = int(sys.argv[3]), int(sys.argv[4])
    width, height = die_width / columns, die_height / rows
    counts = {}
    for folder in sys.argv[5:]:
        found = windows_of(folder, width, height)
        print(f'{folder}: {len(found)} windows, {len(set(found))} distinct')
        for window in found:
            counts[window] = counts.get(window, 0) + 1
    for row in range(rows - 1, -1, -1):
        line = ''
        for column in range(columns):
            count = counts.get((column, row), 0)
            line += '.' if count == 0 else ('+' if count >= 10 else str(count))
        print(f'{row:3d} {line}')
    print(f'judged at least once: {len(counts)} of {columns * rows} windows')


main()
