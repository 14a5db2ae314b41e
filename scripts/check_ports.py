#!/usr/bin/env python3
# Port lists of hand-off views against the RTL

import argparse
import ast
import gzip
import operator
import re
import sys

DIRECTIONS = {"input", "output", "inout"}
OPERATORS = {
    ast.Add: operator.add,
    ast.Sub: operator.sub,
    ast.Mult: operator.mul,
    ast.Div: operator.floordiv,
    ast.FloorDiv: operator.floordiv,
    ast.Mod: operator.mod,
}
SHOWN = 10


class ViewError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_top_level(text):
    """Split at commas outside brackets and parentheses"""
    items, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:index].strip())
            start = index + 1
    items.append(text[start:].strip())
    return [item for item in items if item]


# RTL

class Parameters:
    """Integer localparams of the packages, evaluated when a range needs them"""

    def __init__(self, texts):
        self.expressions = {}
        for text in texts:
            for package in re.finditer(r"\bpackage\s+\w+\s*;(.*?)\bendpackage\b", text, re.S):
                for match in re.finditer(r"\blocalparam\s+(?:int\s+|integer\s+)?(\w+)\s*=\s*([^;]+);", package.group(1)):
                    self.expressions[match.group(1)] = match.group(2).strip()
        self.values = {}

    def value(self, name, seen=()):
        if name in self.values:
            return self.values[name]
        if name not in self.expressions or name in seen:
            raise ViewError(f"no integer value for {name}")
        self.values[name] = self.evaluate(self.expressions[name], seen + (name,))
        return self.values[name]

    def evaluate(self, text, seen=()):
        try:
            tree = ast.parse(text, mode="eval")
        except SyntaxError as error:
            raise ViewError(f"can't read the expression '{text}'") from error
        return self.node(tree.body, text, seen)

    def node(self, node, text, seen):
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name):
            return self.value(node.id, seen)
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](self.node(node.left, text, seen), self.node(node.right, text, seen))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -self.node(node.operand, text, seen)
        raise ViewError(f"can't evaluate the expression '{text}'")


def bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def rtl_ports(paths, module):
    """{bit name: direction} of the module's ANSI port list"""
    texts = [strip_comments(read_text(path)) for path in paths]
    parameters = Parameters(texts)
    header = None
    for path, text in zip(paths, texts):
        match = re.search(rf"\bmodule\s+{module}\b(.*?)\)\s*;", text, re.S)
        if match:
            header = (path, match.group(1))
            break
    if header is None:
        raise ViewError(f"no module {module} in {', '.join(paths)}")
    path, text = header
    text = re.sub(r"^\s*(import\s+[\w:*,\s]+;\s*)*", "", text)
    if text.lstrip().startswith("#"):
        raise ViewError(f"{module} in {path} has parameters, which this check does not evaluate")
    if not text.lstrip().startswith("("):
        raise ViewError(f"{module} in {path} has no port list")
    ports = {}
    direction = None
    for item in split_top_level(text.lstrip()[1:]):
        match = re.fullmatch(
            r"(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg|var)\s+)?(?:(?:signed|unsigned)\s+)?"
            r"(?:\[([^\]:]+):([^\]]+)\]\s*)?([A-Za-z_]\w*)", item)
        if not match:
            raise ViewError(f"can't read the port declaration '{' '.join(item.split())}' of {module} in {path}")
        if match.group(1):
            direction = match.group(1)
            msb_text, lsb_text = match.group(2), match.group(3)
        elif direction is None:
            raise ViewError(f"{module} in {path} has a port without direction: {item}")
        elif match.group(2):
            msb_text, lsb_text = match.group(2), match.group(3)
        name = match.group(4)
        if msb_text is None:
            ports[name] = direction
        else:
            for bit in bits(name, parameters.evaluate(msb_text), parameters.evaluate(lsb_text)):
                ports[bit] = direction
    return ports


# views

def lef_view(path, module):
    """Signal pins, supply pins with their layers, and obstruction layers"""
    text = read_text(path)
    macro = re.search(rf"^MACRO\s+{module}\s*$(.*?)^END\s+{module}\s*$", text, re.S | re.M)
    if not macro:
        raise ViewError(f"no MACRO {module}")
    body = macro.group(1)
    signals, supplies = {}, {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, block = pin.group(1), pin.group(2)
        direction = re.search(r"\bDIRECTION\s+(\w+)\s*;", block)
        use = re.search(r"\bUSE\s+(\w+)\s*;", block)
        if not direction:
            raise ViewError(f"pin {name} has no DIRECTION")
        if use and use.group(1).upper() in ("POWER", "GROUND"):
            supplies[name] = sorted(set(re.findall(r"\bLAYER\s+(\S+)\s*;", block)))
        else:
            signals[name] = direction.group(1).lower()
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    layers = re.findall(r"\bLAYER\s+(\S+)\s*;", obstruction.group(1)) if obstruction else []
    return signals, supplies, layers


def liberty_view(path, module):
    """{pin: direction} of the cell, with buses read bit by bit"""
    text = strip_comments(read_text(path))
    types = {}
    for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        numbers = dict(re.findall(r"\b(bit_from|bit_to)\s*:\s*(\d+)\s*;", match.group(2)))
        if len(numbers) == 2:
            types[match.group(1)] = (int(numbers["bit_from"]), int(numbers["bit_to"]))
    cell = re.search(rf"\bcell\s*\(\s*\"?{module}\"?\s*\)\s*\{{", text)
    if not cell:
        raise ViewError(f"no cell {module}")

    # walk the cell's groups, giving each pin and bus the direction inside it
    token = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{|\}|\b(direction|bus_type)\s*:\s*\"?(\w+)\"?\s*;")
    stack, pins, buses = [], {}, {}
    for match in token.finditer(text, cell.end()):
        if match.group(1):
            stack.append((match.group(1), match.group(2)))
            if match.group(1) == "bus":
                buses[match.group(2)] = {"bits": [], "direction": None, "type": None}
            elif match.group(1) == "pin":
                pins.setdefault(match.group(2), None)
                if len(stack) > 1 and stack[-2][0] == "bus":
                    buses[stack[-2][1]]["bits"].append(match.group(2))
        elif match.group(0) == "}":
            if not stack:
                break
            stack.pop()
        elif stack and stack[-1][0] in ("pin", "bus"):
            kind, name = stack[-1]
            if kind == "pin" and match.group(3) == "direction":
                pins[name] = match.group(4)
            elif kind == "bus":
                buses[name]["direction" if match.group(3) == "direction" else "type"] = match.group(4)
    for name, bus in buses.items():
        if not bus["bits"]:
            if bus["type"] not in types:
                raise ViewError(f"bus {name} has neither pins nor a known bus_type")
            bus["bits"] = bits(name, *types[bus["type"]])
        for bit in bus["bits"]:
            if pins.get(bit) is None:
                pins[bit] = bus["direction"]
    missing = sorted(name for name, direction in pins.items() if direction is None)
    if missing:
        raise ViewError(f"{len(missing)} pins have no direction, such as {', '.join(missing[:SHOWN])}")
    return pins


def netlist_view(path, module):
    """{bit name: direction} of the module's port declarations"""
    text = strip_comments(read_text(path))
    match = re.search(rf"\bmodule\s+{module}\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ViewError(f"no module {module}")
    listed = [name.strip() for name in match.group(1).split(",") if name.strip()]
    ports = {}
    declared = set()
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(2), re.M):
        direction = declaration.group(1)
        for name in (name.strip() for name in declaration.group(4).split(",")):
            declared.add(name)
            if declaration.group(2) is None:
                ports[name] = direction
            else:
                for bit in bits(name, int(declaration.group(2)), int(declaration.group(3))):
                    ports[bit] = direction
    if set(listed) != declared:
        raise ViewError(f"the port list and the declarations differ: {', '.join(sorted(set(listed) ^ declared)[:SHOWN])}")
    return ports


# comparison

def layer_number(name, kind):
    match = re.fullmatch(rf"{kind}(\d+)", name)
    return int(match.group(1)) if match else None


def compare(expected, found):
    """Lines that tell how found differs from expected"""
    lines = []
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    for title, names in (("missing", missing), ("not in the RTL", extra)):
        if names:
            lines.append(f"{len(names)} ports {title}: {', '.join(names[:SHOWN])}{' ...' if len(names) > SHOWN else ''}")
    if turned:
        shown = ", ".join(f"{name} ({expected[name]} in the RTL, {found[name]} here)" for name in turned[:SHOWN])
        lines.append(f"{len(turned)} ports change direction: {shown}")
    return lines


def check_lef(path, module, expected, args):
    signals, supplies, obstructions = lef_view(path, module)
    faults = compare(expected, signals)
    if not supplies:
        faults.append("no supply pins")
    if args.supply_layer:
        for name, layers in sorted(supplies.items()):
            if layers != [args.supply_layer]:
                faults.append(f"supply pin {name} on {', '.join(layers) or 'no layer'}, not on {args.supply_layer} alone")
    routing = [layer for layer in obstructions if re.fullmatch(r"[MV]\d+", layer)]
    if args.obstruction_top:
        top = layer_number(args.obstruction_top, "M")
        metals = {layer_number(layer, "M") for layer in routing} - {None}
        vias = {layer_number(layer, "V") for layer in routing} - {None}
        if metals != set(range(1, top + 1)) or any(via >= top for via in vias):
            faults.append(f"obstructions on {', '.join(routing) or 'no metal'}, not on M1 to {args.obstruction_top}")
    pins = ", ".join(f"{name} on {'/'.join(layers)}" for name, layers in sorted(supplies.items()))
    summary = f"{len(signals)} signal pins, supply {pins or 'none'}, obstructions on {', '.join(routing) or 'no metal'}"
    return summary, faults


def check_view(path, module, expected, args):
    if path.endswith(".lef"):
        return check_lef(path, module, expected, args)
    if re.search(r"\.lib(\.gz)?$", path):
        found = liberty_view(path, module)
        return f"{len(found)} pins", compare(expected, found)
    if path.endswith(".v"):
        found = netlist_view(path, module)
        return f"{len(found)} port bits", compare(expected, found)
    raise ViewError("is no LEF (.lef), Liberty (.lib) or netlist (.v)")


def main():
    parser = argparse.ArgumentParser(description="Compare the ports of LEF, Liberty and netlist views with the RTL")
    parser.add_argument("--module", required=True, help="module and macro name")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, packages among them, after the views")
    parser.add_argument("--supply-layer", help="the one layer of the LEF's supply pins")
    parser.add_argument("--obstruction-top", help="highest metal of the LEF's obstructions, each metal below it blocked too")
    parser.add_argument("views", nargs="+", help="LEF, Liberty and netlist files")
    args = parser.parse_args()

    print(f"reading the ports of {args.module} from {len(args.rtl)} RTL files")
    try:
        expected = rtl_ports(args.rtl, args.module)
    except (OSError, ViewError) as error:
        print(f"error: RTL: {error}")
        print("PORT CHECK FAIL")
        return 1
    inputs = sum(1 for direction in expected.values() if direction == "input")
    print(f"{args.module}: {len(expected)} port bits in the RTL, {inputs} inputs")

    failed = []
    for path in args.views:
        try:
            summary, faults = check_view(path, args.module, expected, args)
        except OSError as error:
            summary, faults = "unread", [f"can't read: {error.strerror}"]
        except ViewError as error:
            summary, faults = "unread", [str(error)]
        print(f"{path}: {summary}: {'FAIL' if faults else 'pass'}")
        for fault in faults:
            print(f"    {fault}")
        if faults:
            failed.append(path)

    if failed:
        print(f"error: {len(failed)} of {len(args.views)} views differ from the RTL of {args.module} or can't be read")
    print("PORT CHECK FAIL" if failed else "PORT CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
