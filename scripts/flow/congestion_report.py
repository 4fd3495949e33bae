#!/usr/bin/env python3
# ==============================================================================
# congestion_report.py     Summary of router2 congestion heatmaps
# ==============================================================================

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description="congestion of a router2 pass, by device band")
    parser.add_argument("heatmap", help="<prefix>_congestion_by_coordinate_<pass>.csv from --router2-heatmap")
    parser.add_argument("--band", type=int, default=8, help="band size in tiles")
    arguments = parser.parse_args()

    with open(arguments.heatmap) as handle:
        columns = [[int(value) for value in row if value != ""] for row in csv.reader(handle)]
    if not columns or not columns[0] or any(len(column) != len(columns[0]) for column in columns):
        print("congestion_report: %s is not a rectangular heatmap" % arguments.heatmap, file=sys.stderr)
        return 1

    # The file holds one line per column of tiles, one value per row
    width, height, band = len(columns), len(columns[0]), arguments.band
    total = sum(sum(column) for column in columns)
    print("congestion %d in all; rows down, columns across, per %d x %d band" % (total, band, band))
    print("rows   " + "".join("%6d" % x for x in range(0, width, band)))
    for y in range(0, height, band):
        cells = []
        for x in range(0, width, band):
            cells.append(sum(columns[i][j] for i in range(x, min(x + band, width))
                             for j in range(y, min(y + band, height))))
        print("%-6d " % y + "".join("%6d" % value for value in cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
