#!/usr/bin/env python3
# SLVT share of the netlists

import argparse
import re
import sys

FLAVOURS = (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT"))
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\S")


def statements(text):
    """Yield the tokens of each statement, with escaped names kept whole"""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for token in TOKEN.findall(text):
        if token == ";":
            yield tokens
            tokens = []
        elif token == "endmodule":
            tokens = []
        else:
            tokens.append(token)


def read_netlist(path):
    """Module names and the master of every instance"""
    with open(path) as handle:
        text = handle.read()
    modules = []
    masters = []
    for tokens in statements(text):
        if not tokens:
            continue
        if tokens[0] == "module" and len(tokens) > 1:
            modules.append(tokens[1])
        elif tokens[0] not in KEYWORDS and len(tokens) > 2 and tokens[2] == "(":
            masters.append(tokens[0])
    return modules, masters


def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return dict(FLAVOURS)[match.group(1)] if match else None


def count(masters):
    """Counts of logic cells by flavour, physical-only cells by flavour, other masters"""
    logic = {name: 0 for _, name in FLAVOURS}
    physical = {name: 0 for _, name in FLAVOURS}
    other = {}
    for master in masters:
        kind = flavour(master)
        if kind is None:
            other[master] = other.get(master, 0) + 1
        elif master.startswith(PHYSICAL):
            physical[kind] += 1
        else:
            logic[kind] += 1
    return logic, physical, other


def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SLVT"] / total if total else 0.0


def print_counts(title, logic, physical):
    total = sum(logic.values())
    print(f"{title}: {total} logic cells")
    print(f"    {'flavour':<8} {'cells':>8} {'share':>7}")
    for _, name in FLAVOURS:
        print(f"    {name:<8} {logic[name]:>8} {100.0 * logic[name] / total if total else 0.0:>6.1f}%")
    if sum(physical.values()):
        both = {name: logic[name] + physical[name] for name in logic}
        print(f"    physical-only cells {sum(physical.values())} "
              f"({', '.join(f'{name} {physical[name]}' for name in physical)}), "
              f"SLVT with them {share(both):.1f}%")
    else:
        print("    physical-only cells: none in the netlist")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the tile, the top and the whole partition")
    parser.add_argument("tile", help="final netlist of the tile")
    parser.add_argument("top", help="final netlist of the top")
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    try:
        print(f"reading {args.tile}")
        tile_modules, tile_masters = read_netlist(args.tile)
        print(f"reading {args.top}")
        top_modules, top_masters = read_netlist(args.top)
    except OSError as error:
        print(f"error: can't read {error.filename}: {error.strerror}")
        print("SLVT SHARE FAIL")
        return 1
    if len(tile_modules) != 1 or len(top_modules) != 1:
        print(f"error: each netlist must define one module ({args.tile}: {len(tile_modules)}, "
              f"{args.top}: {len(top_modules)})")
        print("SLVT SHARE FAIL")
        return 1
    tile_name = tile_modules[0]

    tile_logic, tile_physical, tile_other = count(tile_masters)
    top_logic, top_physical, top_other = count(top_masters)
    copies = top_other.get(tile_name, 0)
    failed = []
    for path, logic in ((args.tile, tile_logic), (args.top, top_logic)):
        if not sum(logic.values()):
            failed.append(f"{path} holds no standard cells")
    if copies == 0:
        failed.append(f"{args.top} holds no instance of {tile_name}")
    if tile_other:
        failed.append(f"the tile holds instances that are no kit cells: {', '.join(sorted(tile_other))}")

    # count the tile's own cells, the top's and the sum over the partition
    print_counts(f"tile {tile_name}", tile_logic, tile_physical)
    print_counts(f"top {top_modules[0]}", top_logic, top_physical)
    print("    other instances: " + (", ".join(f"{name} {number}" for name, number in sorted(top_other.items())) or "none"))
    total_logic = {name: copies * tile_logic[name] + top_logic[name] for name in tile_logic}
    total_physical = {name: copies * tile_physical[name] + top_physical[name] for name in tile_physical}
    print_counts(f"total ({copies} x tile + top)", total_logic, total_physical)

    # judge the logic cells of each level and of the total
    print(f"SLVT share of logic cells, limit {args.limit:.1f}%:")
    for title, logic in (("tile", tile_logic), ("top", top_logic), ("total", total_logic)):
        value = share(logic)
        verdict = "pass" if value <= args.limit else "FAIL"
        print(f"    {title:<6} {value:6.2f}%  {verdict}")
        if value > args.limit:
            failed.append(f"{title} has {value:.2f}% SLVT cells")

    for reason in failed:
        print(f"error: {reason}")
    print("SLVT SHARE FAIL" if failed else "SLVT SHARE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
