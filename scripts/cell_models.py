#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    return re.sub(r"\\\n", " ", text)


def find_groups(text, kind):
    """Yield the name and body of every group 'kind (name) { ... }' in text"""
    for match in re.finditer(r"\b%s\s*\(\s*([^)]*?)\s*\)\s*\{" % kind, text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1).strip('"'), text[match.end():index - 1]


def top_level(body):
    """A group's text without its nested groups"""
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def attribute(body, name):
    match = re.search(r"\b%s\s*:\s*(\"[^\"]*\"|[^;]*);" % name, top_level(body))
    return match.group(1).strip().strip('"') if match else None


class Expression:
    """A Liberty function as a Verilog expression"""

    def __init__(self, text, names):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[()!*&+|^']", text)
        self.names = names
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.or_term()
        if self.peek() is not None:
            raise ValueError("unexpected %r" % self.peek())
        return result

    def or_term(self):
        terms = [self.and_term()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.and_term())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def and_term(self):
        terms = [self.xor_term()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.xor_term())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def xor_term(self):
        terms = [self.unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary(self):
        if self.peek() == "!":
            self.take()
            return "(~" + self.unary() + ")"
        result = self.primary()
        while self.peek() == "'":
            self.take()
            result = "(~" + result + ")"
        return result

    def primary(self):
        token = self.take()
        if token == "(":
            result = self.or_term()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return result
        if token in ("0", "1"):
            return "1'b" + token
        if token is None or token not in self.names:
            raise ValueError("unknown name %r" % token)
        return token


def signal_edge(text, names):
    """The edge and name of a control such as 'CLK' or '!RESETN'"""
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*", text or "")
    if not match or match.group(2) not in names:
        raise ValueError("unsupported control %r" % text)
    return ("negedge" if match.group(1) else "posedge"), match.group(2)


def cell_model(name, body):
    pins = dict(find_groups(body, "pin"))
    inputs = [pin for pin, pin_body in pins.items() if attribute(pin_body, "direction") == "input"]
    outputs = [pin for pin, pin_body in pins.items() if attribute(pin_body, "direction") == "output"]
    if not outputs:
        return None
    lines = ["module %s (%s);" % (name, ", ".join(outputs + inputs))]
    lines += ["  input %s;" % pin for pin in inputs]
    lines += ["  output %s;" % pin for pin in outputs]
    names = set(inputs)

    # Flops update through nonblocking assignments, so that a clock edge that passes
    # the tree in zero time never races the data of the flop before.
    for state, group in find_groups(body, "ff"):
        true_name, false_name = [part.strip() for part in state.split(",")]
        names |= {true_name, false_name}
        edge, clock = signal_edge(attribute(group, "clocked_on"), names)
        next_state = Expression(attribute(group, "next_state"), names).parse()
        events = ["%s %s" % (edge, clock)]
        clear = attribute(group, "clear")
        preset = attribute(group, "preset")
        lines.append("  reg %s;" % true_name)
        lines.append("  wire %s = ~%s;" % (false_name, true_name))
        if clear or preset:
            clear_active = "(%s)" % Expression(clear, names).parse() if clear else "1'b0"
            preset_active = "(%s)" % Expression(preset, names).parse() if preset else "1'b0"
            for control in (clear, preset):
                if control:
                    events.append("%s %s" % signal_edge(control, names))
            both = {"L": "1'b0", "H": "1'b1"}.get(attribute(group, "clear_preset_var1"), "1'b0")
            lines.append("  always @(%s)" % " or ".join(events))
            lines.append("    if (%s && %s) %s <= %s;" % (clear_active, preset_active, true_name, both))
            lines.append("    else if %s %s <= 1'b0;" % (clear_active, true_name))
            lines.append("    else if %s %s <= 1'b1;" % (preset_active, true_name))
            lines.append("    else %s <= %s;" % (true_name, next_state))
        else:
            lines.append("  always @(%s) %s <= %s;" % (events[0], true_name, next_state))

    # latches
    for state, group in find_groups(body, "latch"):
        true_name, false_name = [part.strip() for part in state.split(",")]
        names |= {true_name, false_name}
        enable = Expression(attribute(group, "enable"), names).parse()
        data = Expression(attribute(group, "data_in"), names).parse()
        lines.append("  reg %s;" % true_name)
        lines.append("  wire %s = ~%s;" % (false_name, true_name))
        lines.append("  always_latch if (%s) %s = %s;" % (enable, true_name, data))

    # clock gates: a latch that is open while the clock is low
    style = attribute(body, "clock_gating_integrated_cell")
    if style:
        if style != "latch_posedge_precontrol":
            raise ValueError("clock gate style %s is not modelled" % style)
        clock = [pin for pin, pin_body in pins.items() if attribute(pin_body, "clock_gate_clock_pin") == "true"]
        enables = [pin for pin, pin_body in pins.items()
                   if attribute(pin_body, "clock_gate_enable_pin") == "true"
                   or attribute(pin_body, "clock_gate_test_pin") == "true"]
        internal = [pin for pin, pin_body in pins.items() if attribute(pin_body, "direction") == "internal"]
        if len(clock) != 1 or not enables or len(internal) != 1:
            raise ValueError("clock gate pins not found")
        names.add(internal[0])
        lines.append("  reg %s;" % internal[0])
        lines.append("  always_latch if (!%s) %s = %s;" % (clock[0], internal[0], " | ".join(enables)))
    elif any(True for _ in find_groups(body, "statetable")):
        raise ValueError("state table is not modelled")

    for pin in outputs:
        function = attribute(pins[pin], "function") or attribute(pins[pin], "state_function")
        if function is None:
            raise ValueError("output %s has no function" % pin)
        lines.append("  assign %s = %s;" % (pin, Expression(function, names).parse()))
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Zero-delay Verilog models of standard cells from their Liberty functions")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", help="file of the names of the cells to model; default: every cell")
    args = parser.parse_args()

    wanted = None
    if args.cells:
        with open(args.cells) as handle:
            wanted = set(handle.read().split())

    models = {}
    for path in args.liberty:
        print("reading %s" % path, flush=True)
        for name, body in find_groups(read_text(path), "cell"):
            if name in models or (wanted is not None and name not in wanted):
                continue
            try:
                model = cell_model(name, body)
            except ValueError as error:
                print("error: %s: %s" % (name, error))
                return 1
            if model:
                models[name] = model

    missing = sorted(wanted - set(models)) if wanted is not None else []
    if missing:
        print("error: no model for %s" % " ".join(missing))
        return 1
    with open(args.out, "w") as handle:
        handle.write("// generated by scripts/cell_models.py from Liberty\n\n")
        handle.write("\n\n".join(models[name] for name in sorted(models)) + "\n")
    print("%d cell models in %s" % (len(models), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
