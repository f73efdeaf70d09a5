#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py  --  sign-off power table summed by group and flavour
# ==============================================================================

import argparse
import collections
import re
import sys

FLAVOURS = ("SL", "L", "R")


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_groups(path):
    groups = {}
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header[:7] != ["instance", "master", "group", "area_um2", "setup_ps", "hold_ps", "status"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(channel, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                fail(f"{path}:{number}: {len(fields)} fields")
            name, master, group, area, setup, hold, status = fields
            groups[name] = {"group": group, "area": float(area), "setup": float(setup),
                            "hold": float(hold), "status": status, "start": master}
    if not groups:
        fail(f"{path}: no cells")
    return groups


def read_power(path, groups):
    cells = {}
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(channel, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            name, master = fields[0], fields[1]
            internal, switching, leakage = (float(value) for value in fields[2:5])
            cells[name] = (master, internal, switching, leakage)
    # The power table writes names without escapes
    plain = {name.replace("\\", ""): name for name in groups}
    missing = [name for name in plain if name not in cells]
    if missing:
        fail(f"{path}: {len(missing)} cells of the group list are not in the power table, such as {missing[0]}")
    return {plain[name]: values for name, values in cells.items() if name in plain}


def flavour(master):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    return match.group(1) if match else "macro"


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", required=True)
    parser.add_argument("--run", action="append", required=True, help="CORNER=instances.tsv")
    parser.add_argument("--limit", type=float, required=True, help="setup floor plus band, ps")
    args = parser.parse_args()

    groups = read_groups(args.groups)
    runs = []
    for item in args.run:
        corner, _, path = item.partition("=")
        if not path:
            fail(f"--run {item}: expected CORNER=FILE")
        runs.append((corner, read_power(path, groups)))

    # Power by group and kind
    rows = []
    for corner, cells in runs:
        sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, (master, internal, switching, leakage) in cells.items():
            entry = sums[groups[name]["group"]]
            entry[0] += 1
            entry[1] += leakage
            entry[2] += internal
            entry[3] += switching
        for group in ("clock", "register", "logic", "macro"):
            count, leakage, internal, switching = sums[group]
            rows.append([corner, group, count, f"{leakage * 1e3:.4f}", f"{internal * 1e3:.3f}",
                         f"{switching * 1e3:.3f}", f"{(leakage + internal + switching) * 1e3:.3f}"])
    table("Power by group, mW", ["corner", "group", "cells", "leakage", "internal", "switching", "total"], rows)

    # Cells by flavour, clock network apart
    rows = []
    for network in ("clock", "other"):
        for vt in FLAVOURS:
            names = [name for name in runs[0][1]
                     if flavour(runs[0][1][name][0]) == vt
                     and (groups[name]["group"] == "clock") == (network == "clock")]
            area = sum(groups[name]["area"] for name in names)
            row = [network, vt, len(names), f"{area:.1f}"]
            for corner, cells in runs:
                row.append(f"{sum(cells[name][3] for name in names) * 1e6:.2f}")
            rows.append(row)
    table("Cells by threshold flavour, leakage in uW",
          ["network", "flavour", "cells", "area_um2"] + [f"leakage_{corner}" for corner, _ in runs], rows)

    # Slack of the cells that a swap or a smaller size could take
    bins = [0, 10, 25, 50, 100, 200, float("inf")]
    last = runs[-1]
    rows = []
    for low, high in zip(bins, bins[1:]):
        band = {name for name, cell in groups.items()
                if cell["status"] in ("candidate", "highest") and low <= cell["setup"] - args.limit < high}
        swaps = [name for name in band if groups[name]["status"] == "candidate"]
        smaller = [name for name in band if drive(last[1][name][0]) > 1]
        label = f"+{low} to +{high}" if high != float("inf") else f"+{low} and more"
        rows.append([label, len(swaps), f"{sum(last[1][name][3] for name in swaps) * 1e6:.2f}",
                     len(smaller), f"{sum(last[1][name][3] for name in smaller) * 1e6:.2f}"])
    table(f"Cells that could change, by setup slack above {args.limit:.3f} ps (leakage at {last[0]}, uW)",
          ["setup_above_limit_ps", "below_RVT", "their_leakage", "above_x1", "their_leakage"], rows)


def drive(master):
    match = re.match(r"[A-Za-z0-9]*?x(\d+)", master)
    return int(match.group(1)) if match else 1


if __name__ == "__main__":
    main()
