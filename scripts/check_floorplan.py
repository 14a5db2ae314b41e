#!/usr/bin/env python3
# Floorplan and scan plan check

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def parse_def(path):
    text = read_text(path)
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = []
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components.append({"name": name.replace("\\", ""), "master": master, "status": status,
                               "x": int(x) / units, "y": int(y) / units, "orient": orient})
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            components.append({"name": name.replace("\\", ""), "master": master, "status": "UNPLACED",
                               "x": None, "y": None, "orient": None})
    pins = []
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        layer = re.search(r"LAYER\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pins.append({"name": name.group(1).replace("\\", ""),
                     "x": int(place.group(2)) / units if place else None,
                     "y": int(place.group(3)) / units if place else None,
                     "layer": layer.group(1) if layer else None,
                     "use": use.group(1) if use else "SIGNAL"})
    return {"die": die, "components": components, "pins": pins}


class Checker:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
            print(f"  ok    {message}")
        else:
            self.failures += 1
            print(f"  FAIL  {message}")


def side_of(pin, die, tolerance):
    x0, y0, x1, y1 = die
    if pin["x"] is None:
        return "unplaced"
    if abs(pin["x"] - x0) <= tolerance:
        return "west"
    if abs(pin["x"] - x1) <= tolerance:
        return "east"
    if abs(pin["y"] - y0) <= tolerance:
        return "south"
    if abs(pin["y"] - y1) <= tolerance:
        return "north"
    return "inside"


def layer_number(layer):
    match = re.match(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else 99


def check_pin_sides(check, layout, plan, tolerance=0.5):
    signal_pins = [pin for pin in layout["pins"] if pin["use"] not in ("POWER", "GROUND")]
    for pattern, side in plan:
        matched = [pin for pin in signal_pins if fnmatch.fnmatchcase(pin["name"], pattern)]
        wrong = [pin["name"] for pin in matched if side_of(pin, layout["die"], tolerance) != side]
        check.expect(matched and not wrong, f"{len(matched)} pins {pattern} on the {side} edge" + (f" (wrong: {wrong[:4]})" if wrong else ""))
    unplanned = [pin["name"] for pin in signal_pins if not any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern, _ in plan)]
    check.expect(not unplanned, "every signal pin has a planned edge" + (f" (not: {unplanned[:4]})" if unplanned else ""))


def check_pin_layers(check, layout, top_layer):
    signal_pins = [pin for pin in layout["pins"] if pin["use"] not in ("POWER", "GROUND")]
    high = [pin["name"] for pin in signal_pins if layer_number(pin["layer"]) > top_layer]
    check.expect(not high, f"signal pins on M{top_layer} or below" + (f" (not: {high[:4]})" if high else ""))


def utilization(layout, sizes, skip_masters):
    x0, y0, x1, y1 = layout["die"]
    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for component in layout["components"]:
        size = sizes.get(component["master"])
        if size is None:
            missing.add(component["master"])
            continue
        area = size[0] * size[1]
        if re.match(r"(FILLER|DECAP|TAPCELL)", component["master"]):
            continue
        if component["master"] in skip_masters:
            macro_area += area
        else:
            cell_area += area
    return cell_area / ((x1 - x0) * (y1 - y0) - macro_area), missing


def check_tile(check, layout, sizes, args):
    x0, y0, x1, y1 = layout["die"]
    width = x1 - x0
    height = y1 - y0
    print(f"tile outline {width:.2f} x {height:.2f} um")
    check.expect(0.9 <= height / width <= 1.1, f"outline about 1:1 (height/width {height / width:.3f})")
    ratio, missing = utilization(layout, sizes, set())
    check.expect(not missing, "every cell master has a LEF size" + (f" (missing: {sorted(missing)[:4]})" if missing else ""))
    check.expect(args.min_util <= ratio <= args.max_util, f"standard-cell utilization {100 * ratio:.1f}% within {100 * args.min_util:.0f} to {100 * args.max_util:.0f}%")
    check_pin_sides(check, layout, [
        ("a_in_*", "west"), ("a_out_*", "east"), ("b_in_*", "north"), ("b_out_*", "south"),
        ("acc_in_*", "north"), ("acc_out_*", "south"), ("tile_*", "north"), ("clk", "north"),
        ("rst_n", "north"), ("scan_*", "north")])
    check_pin_layers(check, layout, 5)
    pins = {pin["name"]: pin for pin in layout["pins"]}
    uneven = [name for name in pins if name.startswith("a_in_") and name.replace("a_in_", "a_out_") in pins
              and abs(pins[name]["y"] - pins[name.replace("a_in_", "a_out_")]["y"]) > 0.01]
    check.expect(not uneven, "a_in_* and a_out_* at equal heights" + (f" (not: {uneven[:4]})" if uneven else ""))
    uneven = [name for name in pins if name.startswith("b_in_") and name.replace("b_in_", "b_out_") in pins
              and abs(pins[name]["x"] - pins[name.replace("b_in_", "b_out_")]["x"]) > 0.01]
    check.expect(not uneven, "b_in_* and b_out_* at equal positions" + (f" (not: {uneven[:4]})" if uneven else ""))
    heights = [pins[f"a_in_data[{bit}]"]["y"] for bit in range(256) if f"a_in_data[{bit}]" in pins]
    rising = all(b > a for a, b in zip(heights, heights[1:]))
    falling = all(b < a for a, b in zip(heights, heights[1:]))
    check.expect(len(heights) == 256 and (rising or falling), "A data bits in natural order along the west edge")
    column_of = {}
    for bit in range(256):
        name = f"b_in_data[{bit}]"
        if name in pins:
            column_of[bit] = pins[name]["x"]
    slice_width = width / 4
    wrong = [bit for bit, x in column_of.items() if int((x - x0) // slice_width) != (bit // 16) % 4]
    check.expect(len(column_of) == 256 and not wrong, "B bits of lane l above slice column l mod 4" + (f" (not: {wrong[:4]})" if wrong else ""))
    registers = [component for component in layout["components"]
                 if re.search(args.slice_pattern, component["name"]) and re.match(r"(DFF|SDF)", component["master"])]
    loose = [component["name"] for component in registers if component["status"] not in ("FIXED", "FIRM")]
    check.expect(registers and not loose, f"{len(registers)} datapath registers fixed on slice sites" + (f" (loose: {loose[:3]})" if loose else ""))


def box_of(component, sizes):
    width, height = sizes.get(component["master"], (0.0, 0.0))
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def check_keepouts(check, layout, sizes, macros, keepout):
    boxes = [box_of(macro, sizes) for macro in macros]
    intruders = []
    for component in layout["components"]:
        if component in macros or component["x"] is None or component["master"] not in sizes:
            continue
        x0, y0, x1, y1 = box_of(component, sizes)
        for bx0, by0, bx1, by1 in boxes:
            if x0 < bx1 + keepout and x1 > bx0 - keepout and y0 < by1 + keepout and y1 > by0 - keepout:
                intruders.append(component["name"])
                break
    check.expect(not intruders, f"no cell within {keepout} um of a macro or tile" + (f" ({len(intruders)}: {intruders[:3]})" if intruders else ""))


def check_top(check, layout, sizes, args):
    x0, y0, x1, y1 = layout["die"]
    width = x1 - x0
    height = y1 - y0
    print(f"top outline {width:.2f} x {height:.2f} um")
    check.expect(1.1 <= height / width <= 1.3, f"outline about 1.2:1, taller than wide (height/width {height / width:.3f})")
    srams = [component for component in layout["components"] if component["master"] == "fakeram7_256x256"]
    tiles = [component for component in layout["components"] if component["master"] == "ktc_tile"]
    check.expect(len(srams) == 20, f"20 SRAM macros ({len(srams)})")
    check.expect(len(tiles) == 16, f"16 tiles ({len(tiles)})")
    check.expect(all(component["status"] == "FIXED" for component in srams + tiles), "macros and tiles fixed")
    turned = [component["name"] for component in srams if component["orient"] not in ("N", "FN", "S", "FS")]
    check.expect(not turned, "SRAM pins on a vertical edge (R0, MY, MX or R180)" + (f" (not: {turned[:3]})" if turned else ""))
    if tiles and "ktc_tile" in sizes:
        tile_width, tile_height = sizes["ktc_tile"]
        xs = sorted({round(component["x"], 3) for component in tiles})
        ys = sorted({round(component["y"], 3) for component in tiles})
        check.expect(len(xs) == 4 and len(ys) == 4, "tiles on a 4x4 grid")
        gaps = [b - a - tile_width for a, b in zip(xs, xs[1:])] + [b - a - tile_height for a, b in zip(ys, ys[1:])]
        check.expect(gaps and max(gaps) <= 12.0 and min(gaps) >= 0, f"channels between tiles {min(gaps):.2f} to {max(gaps):.2f} um, at most 12")
        array_x0, array_x1 = min(xs), max(xs) + tile_width
        array_y0, array_y1 = min(ys), max(ys) + tile_height
        sram_a = [component for component in srams if "sram_a" in component["name"]]
        sram_b = [component for component in srams if "sram_b" in component["name"]]
        sram_r = [component for component in srams if "sram_r" in component["name"]]
        check.expect(len(sram_a) == 8 and all(component["x"] + 33.25 <= array_x0 for component in sram_a), "A SRAMs west of the array")
        check.expect(len(sram_b) == 8 and all(component["y"] >= array_y1 for component in sram_b), "B SRAMs north of the array")
        check.expect(len(sram_r) == 4 and all(component["y"] + 84 <= array_y0 for component in sram_r), "result SRAMs south of the array")
    check_pin_sides(check, layout, [
        ("ld_*", "south"), ("res_*", "south"), ("clk", "south"), ("rst_n", "south"), ("scan_*", "south"),
        ("test_mode", "south"), ("axil_*", "east"), ("irq", "east")])
    check_pin_layers(check, layout, 7)
    check_keepouts(check, layout, sizes, srams + tiles, args.keepout)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["tile", "top"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--min-util", type=float, default=0.60)
    parser.add_argument("--max-util", type=float, default=0.80)
    parser.add_argument("--slice-pattern", default=r"^(g_lane\[\d+\]\.u_lane\.(a_q|a_par_q|b_q|b_par_q|product_q|product_d_q|exp[01]_q|exp[01]_d_q|sign_q|sign_d_q|live_q|live_d_q|u_align[01]\.aligned_q)|u_tree\.(partial_q|sum_q)|u_accum\.(add_sum_q|acc_m_q|add_exp_q|acc_exp_q))\[")
    parser.add_argument("--keepout", type=float, default=0.9)
    args = parser.parse_args()

    print(f"checking the {args.level} floorplan in {args.def_file}")
    if not os.path.exists(args.def_file):
        print(f"  FAIL  {args.def_file} is missing")
        print("FLOORPLAN CHECK FAIL")
        return 1
    lefs = [path for pattern in args.lef for path in sorted(glob.glob(os.path.expandvars(pattern)))]
    sizes = lef_sizes(lefs)
    layout = parse_def(args.def_file)
    check = Checker()
    if args.level == "tile":
        check_tile(check, layout, sizes, args)
    else:
        check_top(check, layout, sizes, args)
    print(f"{check.passes} passed, {check.failures} failed")
    print("FLOORPLAN CHECK " + ("PASS" if check.failures == 0 else "FAIL"))
    return 0 if check.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
