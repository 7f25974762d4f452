#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py    Behavioral cell models from Liberty functions
# ----------------------------------------------------------------------------
"""Write behavioral models of a netlist's cells from their Liberty functions.

A JSON summary of each cell's pins, and of how a scan chain passes it, goes
to the chain tracer.
"""

import argparse
import gzip
import json
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------- Liberty reading
GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?(.*?)"?\s*;')
KEPT_GROUPS = {"cell", "pin", "ff", "latch", "bus", "bundle", "statetable"}


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def read_liberty(paths, wanted):
    """Return {cell: record} for the wanted cells found in the files."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            read_one(handle, wanted, cells)
    return cells


def read_one(handle, wanted, cells):
    stack = []
    cell = None
    in_comment = False
    for line in handle:
        if in_comment or "/*" in line:
            line, in_comment = strip_comment(line, in_comment)
        if "{" in line:
            match = GROUP.search(line)
            kind, name = (match.group(1), match.group(2).strip()) if match else ("", "")
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = {"pins": {}, "ff": [], "latch": [], "attributes": {}} if name in wanted else None
                if cell is not None:
                    cells[name] = cell
            elif cell is not None and kind in ("pin", "bus", "bundle") and len(stack) == 3:
                cell["pins"].setdefault(name, {"kind": kind})
            elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                cell[kind].append({"variables": [v.strip() for v in name.split(",")]})
            elif cell is not None and kind == "statetable" and len(stack) == 3:
                cell["attributes"]["statetable"] = name
            closers = line.count("}") - (line.count("{") - 1)
            for _ in range(max(closers, 0)):
                stack.pop()
            continue
        if "}" in line:
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
            continue
        if cell is None or ":" not in line:
            continue
        match = ATTRIBUTE.search(line)
        if not match:
            continue
        key, value = match.group(1), match.group(2).strip()
        depth = len(stack)
        kind, name = stack[-1]
        if depth == 2:
            cell["attributes"][key] = value
        elif depth == 3 and kind in ("pin", "bus", "bundle"):
            cell["pins"][name][key] = value
        elif depth == 3 and kind in ("ff", "latch"):
            cell[kind][-1][key] = value


def strip_comment(line, in_comment):
    text = ""
    while line:
        if in_comment:
            end = line.find("*/")
            if end < 0:
                return text, True
            line, in_comment = line[end + 2:], False
        else:
            start = line.find("/*")
            if start < 0:
                return text + line, False
            text += line[:start]
            line, in_comment = line[start + 2:], True
    return text, in_comment


# ---------------------------------------------------------------- Boolean functions
# Liberty precedence, tightest first: ' and !, then ^, then * & and a blank,
# then + |.
TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])\b|(.))")


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol and not symbol.isspace():
            tokens.append(("op", symbol))
    return tokens


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read function '{self.text}'")
        return tree

    def parse_or(self):
        tree = self.parse_and()
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            tree = ("or", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_xor()
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
            elif not (kind in ("name", "const") or (kind == "op" and value in "(!")):
                return tree
            tree = ("and", tree, self.parse_xor())

    def parse_xor(self):
        tree = self.parse_unary()
        while self.peek() == ("op", "^"):
            self.take()
            tree = ("xor", tree, self.parse_unary())
        return tree

    def parse_unary(self):
        if self.peek() == ("op", "!"):
            self.take()
            return ("not", self.parse_unary())
        tree = self.parse_primary()
        while self.peek() == ("op", "'"):
            self.take()
            tree = ("not", tree)
        return tree

    def parse_primary(self):
        kind, value = self.take()
        if kind == "name":
            return ("name", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            tree = self.parse_or()
            if self.take() != ("op", ")"):
                raise ValueError(f"unbalanced parentheses in '{self.text}'")
            return tree
        raise ValueError(f"cannot read function '{self.text}'")


def parse_function(text):
    return Parser(text).parse()


def to_verilog(tree):
    kind = tree[0]
    if kind == "name":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{to_verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1])} {operator} {to_verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "name":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def names_in(tree):
    if tree[0] == "name":
        return {tree[1]}
    return set().union(*(names_in(branch) for branch in tree[1:] if isinstance(branch, tuple)))


# ---------------------------------------------------------------- Roles on a chain
def classify(name, cell):
    """Describe the cell for the tracer: pins, and how a chain passes it."""
    pins = {pin: info for pin, info in cell["pins"].items() if info.get("direction") in ("input", "output", "inout")}
    inputs = sorted(pin for pin, info in pins.items() if info["direction"] == "input")
    outputs = sorted(pin for pin, info in pins.items() if info["direction"] != "input")
    summary = {"inputs": inputs, "outputs": outputs, "role": "logic"}

    if cell["attributes"].get("clock_gating_integrated_cell"):
        clock = [pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true"]
        summary.update(role="clock_gate", clock=clock[0] if clock else "CLK")
        return summary

    if len(inputs) == 1 and len(outputs) == 1 and not cell["ff"] and not cell["latch"]:
        function = pins[outputs[0]].get("function")
        if function:
            tree = parse_function(function)
            table = [evaluate(tree, {inputs[0]: value}) for value in (0, 1)]
            if table == [0, 1]:
                summary["role"] = "buffer"
            elif table == [1, 0]:
                summary["role"] = "inverter"
        return summary

    if len(cell["ff"]) == 1 and "SI" in inputs and "SE" in inputs:
        flop = cell["ff"][0]
        variables = flop["variables"]
        next_state = parse_function(flop["next_state"])
        clock = sorted(names_in(parse_function(flop["clocked_on"])))
        output = outputs[0]
        output_tree = parse_function(pins[output]["function"])
        shifted = []
        for scan_in in (0, 1):
            values = {pin: 0 for pin in inputs}
            values.update(SE=1, SI=scan_in)
            state = evaluate(next_state, values)
            values.update({variables[0]: state})
            if len(variables) > 1:
                values[variables[1]] = 1 - state
            shifted.append(evaluate(output_tree, values))
        if shifted in ([0, 1], [1, 0]):
            summary.update(role="scan_flop", output=output, clock=clock[0],
                           inverts=shifted == [1, 0])
    return summary


# ---------------------------------------------------------------- Model writing
def write_model(name, cell):
    pins = {pin: info for pin, info in cell["pins"].items() if info.get("direction") in ("input", "output", "inout")}
    if any(info["kind"] != "pin" for info in pins.values()):
        raise ValueError(f"{name}: bus pins are not modelled")
    inputs = [pin for pin, info in pins.items() if info["direction"] == "input"]
    outputs = [pin for pin, info in pins.items() if info["direction"] != "input"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input  {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    gating = cell["attributes"].get("clock_gating_integrated_cell")
    if gating:
        lines += clock_gate_body(name, gating, pins, inputs, outputs)
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    for flop in cell["ff"]:
        lines += flop_body(name, flop)
    for latch in cell["latch"]:
        lines += latch_body(latch)
    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(parse_function(function))};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def state_variables(variables):
    lines = [f"  reg {variables[0]};"]
    if len(variables) > 1 and variables[1]:
        lines.append(f"  wire {variables[1]} = ~{variables[0]};")
    return lines


def flop_body(name, flop):
    variables = flop["variables"]
    lines = state_variables(variables)
    clock = parse_function(flop["clocked_on"])
    if clock[0] == "name":
        events = [f"posedge {clock[1]}"]
    else:
        lines.append(f"  wire {variables[0]}_clock = {to_verilog(clock)};")
        events = [f"posedge {variables[0]}_clock"]
    actions = []
    clear_first = flop.get("clear_preset_var1", "L") != "H"
    for key, value in (("clear", 0), ("preset", 1)) if clear_first else (("preset", 1), ("clear", 0)):
        if key in flop:
            lines.append(f"  wire {variables[0]}_{key} = {to_verilog(parse_function(flop[key]))};")
            events.append(f"posedge {variables[0]}_{key}")
            actions.append(f"if ({variables[0]}_{key}) {variables[0]} <= 1'b{value};")
    if "next_state" not in flop:
        raise ValueError(f"{name}: flop without next_state")
    next_state = to_verilog(parse_function(flop["next_state"]))
    body = " else ".join(actions + [f"{variables[0]} <= {next_state};"])
    lines.append(f"  always @({' or '.join(events)}) {body}")
    return lines


def latch_body(latch):
    variables = latch["variables"]
    lines = state_variables(variables)
    enable = to_verilog(parse_function(latch["enable"]))
    data = to_verilog(parse_function(latch["data_in"]))
    lines.append(f"  always @* if ({enable}) {variables[0]} = {data};")
    return lines


def clock_gate_body(name, gating, pins, inputs, outputs):
    def marked(attribute):
        return [pin for pin in inputs if pins[pin].get(attribute) == "true"]

    clock, enable, test = marked("clock_gate_clock_pin"), marked("clock_gate_enable_pin"), marked("clock_gate_test_pin")
    if gating not in ("latch_posedge", "latch_posedge_precontrol", "latch_posedge_postcontrol") \
            or len(clock) != 1 or len(enable) != 1 or len(outputs) != 1:
        raise ValueError(f"{name}: clock gate '{gating}' is not modelled")
    opened = " | ".join(enable + test)
    # The enable latch is open while the clock is low, so a change of the
    # enable can never chop a high phase.
    return [
        "  reg enable_latch;",
        f"  always @* if (!{clock[0]}) enable_latch = {opened};",
        f"  assign {outputs[0]} = {clock[0]} & enable_latch;",
    ]


# ---------------------------------------------------------------- Netlist cells
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1", "tri"}


def netlist_cells(path):
    text = Path(path).read_text()
    return {match.group(1) for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS}


def defined_modules(paths):
    modules = set()
    for path in paths:
        modules |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return modules


# ---------------------------------------------------------------- Main
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", nargs="+", required=True, help="gate-level Verilog")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files (.lib or .lib.gz)")
    parser.add_argument("--model", nargs="*", default=[], help="Verilog files whose modules are not generated")
    parser.add_argument("--out", required=True, help="Verilog models to write")
    parser.add_argument("--summary", required=True, help="JSON cell summary to write")
    args = parser.parse_args()

    used = set().union(*(netlist_cells(path) for path in args.netlist))
    given = defined_modules(args.model)
    cells = read_liberty(args.liberty, used)
    missing = sorted(used - set(cells) - given)
    if missing:
        sys.exit(f"cell_models: no Liberty cell and no model for {', '.join(missing)}")

    models = ["// Generated from Liberty functions; not for synthesis", "`timescale 1ns/1ps",
              "// verilator lint_off DECLFILENAME", "// verilator lint_off LATCH",
              "// verilator lint_off UNUSEDSIGNAL", ""]
    summary = {}
    for name in sorted(cells):
        try:
            summary[name] = classify(name, cells[name])
            if name not in given:
                models.append(write_model(name, cells[name]))
        except (ValueError, KeyError) as error:
            sys.exit(f"cell_models: {name}: {error}")
    for name in sorted(given & used - set(cells)):
        summary[name] = {"inputs": [], "outputs": [], "role": "model"}

    Path(args.out).write_text("\n".join(models))
    Path(args.summary).write_text(json.dumps(summary, indent=1, sort_keys=True) + "\n")
    roles = {}
    for info in summary.values():
        roles[info["role"]] = roles.get(info["role"], 0) + 1
    print(f"cell_models: {len(used)} cell types, {len(used - given)} generated, "
          + ", ".join(f"{count} {role}" for role, count in sorted(roles.items())))


if __name__ == "__main__":
    main()
