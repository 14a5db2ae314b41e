#!/usr/bin/env python3
# Slice register site check

import argparse
import csv
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def plain(name):
    return name.replace("\\", "")


def def_components(path):
    text = read_text(path)
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path} has no COMPONENTS section")
    components = {}
    for entry in section.group(1).split(";"):
        head = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not head:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        components[plain(head.group(1))] = {
            "master": head.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    return components


def lef_widths(paths):
    widths = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                widths[match.group(1)] = float(size.group(1))
    return widths


# DEF writes orientations as N, S, FN, FS; the database as R0, R180, MY, MX.
ORIENTS = {"R0": "N", "R180": "S", "MY": "FN", "MX": "FS", "R90": "W", "R270": "E", "MYR90": "FW", "MXR90": "FE"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sites", help="site list written by the slice placement")
    parser.add_argument("layout", help="DEF of the layout to check")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the widths of changed masters")
    args = parser.parse_args()

    print(f"checking slice registers of {args.sites} in {args.layout}")
    with open(args.sites) as handle:
        planned = list(csv.DictReader(handle, delimiter="\t"))
    if not planned:
        print("  FAIL  the site list is empty")
        print("SLICE CHECK FAIL")
        return 1
    components = def_components(args.layout)
    print(f"  {len(planned)} planned sites, {len(components)} components in the layout")
    widths = lef_widths(args.lef)

    failures = []
    failed = set()
    changed = 0
    for site in planned:
        name = plain(site["instance"])
        count = len(failures)
        found = components.get(name)
        if found is None:
            failures.append(f"{name} is missing")
            failed.add(name)
            continue
        x, y = float(site["x_um"]), float(site["y_um"])
        if found["x"] is None or abs(found["x"] - x) > 0.0005 or abs(found["y"] - y) > 0.0005:
            failures.append(f"{name} stands at ({found['x']}, {found['y']}), planned ({x:.3f}, {y:.3f})")
        elif found["orient"] != ORIENTS.get(site["orient"], site["orient"]):
            failures.append(f"{name} is turned {found['orient']}, planned {site['orient']}")
        if found["status"] != "FIXED":
            failures.append(f"{name} is {found['status']}, not fixed")
        if not found["master"].startswith("SDFH"):
            failures.append(f"{name} is a {found['master']}, not a scan flop")
        if found["master"] != site["master"]:
            changed += 1
            width = widths.get(found["master"])
            if width is None or width > float(site["stack_width_um"]) + 0.0005:
                failures.append(f"{name} became a {found['master']}, which does not fit its stack")
        if len(failures) > count:
            failed.add(name)

    for failure in failures[:20]:
        print(f"  FAIL  {failure}")
    if len(failures) > 20:
        print(f"  ... and {len(failures) - 20} more")
    print(f"  {len(planned) - len(failed)} of {len(planned)} registers on their sites, {changed} with a new master of the same fit")
    if failures:
        print("SLICE CHECK FAIL")
        return 1
    print("SLICE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
