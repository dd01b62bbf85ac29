"""Estimated routing congestion (RUDY) round the spare clusters, for the run
records. Reads the centres written by scripts/spare_density.tcl and one heat
map table of scripts/spare_rudy.tcl for each database, and prints, for the
windows of +/- 5 um round each cluster, the mean of the bins inside, for all
clusters, for those in the lanes and the edge file, and the worst ones.

Usage: spare_congestion.py CENTRES DENSITY_TXT LABEL=RUDY_CSV [LABEL=RUDY_CSV]
"""
import csv
import re
import sys

HALF = 5.0


def read_map(path):
    bins = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            x0, y0, x1, y1 = (float(row[key]) for key in ("x0", "y0", "x1", "y1"))
            bins.append(((x0 + x1) / 2, (y0 + y1) / 2, float(row["value (%)"])))
    if not bins:
        sys.exit("spare_congestion: no bins in " + path)
    return bins


def main():
    centres = []
    with open(sys.argv[1]) as handle:
        for line in handle:
            cluster, x, y = line.split()
            centres.append((cluster, int(x) / 1000.0, int(y) / 1000.0))
    units = {}
    with open(sys.argv[2]) as handle:
        for line in handle:
            match = re.search(r"cluster (\d+) .* mostly (\S+)", line)
            if match:
                units[match.group(1)] = match.group(2)
    if len(units) != len(centres):
        sys.exit("spare_congestion: %d units for %d clusters" % (len(units), len(centres)))
    maps = [(item.split("=", 1)[0], read_map(item.split("=", 1)[1])) for item in sys.argv[3:]]
    table = {}
    for label, bins in maps:
        overall = sum(value for x, y, value in bins) / len(bins)
        values = {}
        for cluster, cx, cy in centres:
            inside = [value for x, y, value in bins if abs(x - cx) <= HALF and abs(y - cy) <= HALF]
            if not inside:
                sys.exit("spare_congestion: no bins round cluster " + cluster)
            values[cluster] = sum(inside) / len(inside)
        table[label] = values
        lanes = [values[c] for c, x, y in centres if re.match(r"u_(lane_\d|edge_file)$", units[c])]
        print("spare_congestion: %s: whole die %.1f%%, %d cluster windows %.1f%%, %d of them in the lanes and edge file %.1f%%, worst window %.1f%%" % (
            label, overall, len(values), sum(values.values()) / len(values), len(lanes), sum(lanes) / len(lanes), max(values.values())))
    first = maps[0][0]
    print("spare_congestion: the ten cluster windows of highest %s RUDY:" % first)
    for cluster, cx, cy in sorted(centres, key=lambda c: -table[first][c[0]])[:10]:
        print("spare_congestion:   cluster %s at (%.1f, %.1f) um, %s: %s" % (
            cluster, cx, cy, units[cluster], ", ".join("%s %.1f%%" % (label, table[label][cluster]) for label, bins in maps)))


main()
