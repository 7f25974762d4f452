#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trace_chains.py    Scan chain tracing and flush bench header
# ----------------------------------------------------------------------------
"""Trace the scan chains of a netlist and write the flush bench's header.

Where a DEF is given, its chains are the reference that the netlist must
match. A hardened block's chains count as one member each.
"""

import argparse
import json
import re
import sys
from pathlib import Path


def plain(name):
    """One spelling for Verilog escaped names and DEF escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


def is_constant(net):
    return re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-F]+", net) is not None


# ---------------------------------------------------------------- Netlist reading
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", re.S)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\\\S+\s|\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
SKIPPED = ("module", "wire", "reg", "supply0", "supply1", "tri")


def read_netlist(path):
    """Return (top, ports, instances); instances map name to (cell, {pin: net})."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        raise ValueError(f"{path}: expected one flat module, found {len(modules)}")
    ports, instances = {}, {}
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.split(None, 1)[0] in SKIPPED:
            continue
        match = PORT.match(statement)
        if match:
            direction, high, low, names = match.groups()
            for name in names.split(","):
                ports[plain(name)] = {"direction": direction,
                                      "width": abs(int(high) - int(low)) + 1 if high else 0,
                                      "low": min(int(high), int(low)) if high else 0}
            continue
        match = ASSIGN.match(statement)
        if match:
            target, source = plain(match.group(1)), plain(match.group(2))
            instances[f"assign {target}"] = ("assign", {"Y": target, "A": source})
            continue
        match = INSTANCE.match(statement)
        if match:
            cell, name, body = match.groups()
            pins = {}
            for pin, net in CONNECTION.findall(body):
                pin, net = plain(pin), net.strip()
                if net.startswith("{"):
                    # A bus pin takes its bits most significant first.
                    bits = [plain(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = plain(net)
            instances[plain(name)] = (cell, pins)
    return modules[0], ports, instances


def port_bits(ports):
    """Every bit of every port, with its direction."""
    bits = {}
    for name, info in ports.items():
        if info["width"]:
            for bit in range(info["low"], info["low"] + info["width"]):
                bits[f"{name}[{bit}]"] = info["direction"]
        else:
            bits[name] = info["direction"]
    return bits


# ---------------------------------------------------------------- DEF reading
def read_def(path):
    """Return (ports, instances) in the netlist's form; port nets carry the port's name."""
    instances, connections, ports = {}, {}, {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "PINS") and len(words) >= 2:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            tokens = text.split()
            if tokens[0] != "-":
                continue
            if section == "COMPONENTS":
                instances[plain(tokens[1])] = (tokens[2], {})
            elif section == "PINS":
                if "DIRECTION" in tokens:
                    ports[plain(tokens[1])] = tokens[tokens.index("DIRECTION") + 1].lower()
            else:
                head = re.split(r"\s\+\s", text, maxsplit=1)[0]
                connections[plain(tokens[1])] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    port_nets = {}
    for net, pairs in connections.items():
        for owner, pin in pairs:
            if owner == "PIN":
                port_nets[plain(pin)] = net
            elif plain(owner) in instances:
                instances[plain(owner)][1][plain(pin)] = net
    # The netlist names a port's net after the port: use that spelling here too.
    renamed = {net: port for port, net in port_nets.items()}
    for cell, pins in instances.values():
        for pin, net in pins.items():
            pins[pin] = renamed.get(net, net)
    return ports, instances


# ---------------------------------------------------------------- Tracing
class Design:
    def __init__(self, instances, cells, ports, scan_in, scan_out):
        self.instances = instances
        self.cells = cells
        self.ports = ports
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.driver = {}
        for name, (cell, pins) in instances.items():
            outputs = ["Y"] if cell == "assign" else cells.get(cell, {}).get("outputs", [])
            for pin in outputs:
                if pin in pins:
                    self.driver[pins[pin]] = (name, pin)

    def role(self, name):
        cell = self.instances[name][0]
        if cell == "assign":
            return {"role": "buffer", "inputs": ["A"]}
        return self.cells.get(cell, {"role": "unknown"})

    def members(self):
        """What the chains must cover: scan flops, and each chain of each block."""
        items = []
        for name in self.instances:
            info = self.role(name)
            if info["role"] == "scan_flop":
                items.append(name)
            elif info["role"] == "block":
                items += [f"{name}/{self.scan_out}[{chain}]" for chain in range(len(info["chains"]))]
        return sorted(items)

    def port(self, base, chain):
        return f"{base}[{chain}]" if f"{base}[{chain}]" in self.ports else base

    def trace(self, chain):
        """Follow one chain from its output back to its input."""
        scan_in = self.port(self.scan_in, chain)
        net = self.port(self.scan_out, chain)
        members, length, inverts, between, seen = [], 0, False, 0, set()
        while net != scan_in:
            if self.ports.get(net) == "input":
                return None, f"reaches input {net} instead of {scan_in}"
            if is_constant(net):
                return None, f"reaches constant {net}"
            if net not in self.driver:
                return None, f"net {net} has no driver"
            name, pin = self.driver[net]
            if (name, pin) in seen:
                return None, f"loops at {name}"
            seen.add((name, pin))
            info = self.role(name)
            pins = self.instances[name][1]
            inner = re.fullmatch(rf"{re.escape(self.scan_out)}\[(\d+)\]", pin)
            if info["role"] == "scan_flop" and pin == info["output"]:
                members.append(name)
                length += 1
                inverts ^= info["inverts"]
                net = pins.get("SI", "")
            elif info["role"] in ("buffer", "inverter"):
                inverts ^= info["role"] == "inverter"
                between += 1
                net = pins.get(info["inputs"][0], "")
            elif info["role"] == "block" and inner and info["chains"][int(inner.group(1))]:
                block_chain = info["chains"][int(inner.group(1))]
                members.append(f"{name}/{pin}")
                length += block_chain["length"]
                inverts ^= block_chain["inverts"]
                net = pins.get(f"{self.scan_in}[{inner.group(1)}]", "")
            else:
                return None, f"passes {self.instances[name][0]} {name} ({pin})"
            if not net:
                return None, f"{name} has an open input"
        members.reverse()
        return {"length": length, "inverts": inverts, "members": members, "between": between}, None

    def clock_root(self, net):
        """The port that a clock pin's net comes from."""
        seen = set()
        while net not in self.ports:
            if net not in self.driver or net in seen:
                return None
            seen.add(net)
            name, _ = self.driver[net]
            info = self.role(name)
            pins = self.instances[name][1]
            if info["role"] in ("buffer", "inverter"):
                net = pins.get(info["inputs"][0])
            elif info["role"] == "clock_gate":
                net = pins.get(info["clock"])
            else:
                return None
            if net is None:
                return None
        return net

    def clocks(self):
        """Count the clock pins reached from each port; None marks an untraced one."""
        counts = {}
        for name, (cell, pins) in self.instances.items():
            info = self.role(name)
            if info["role"] == "scan_flop":
                clock_pins = [info["clock"]]
            elif info["role"] == "block":
                clock_pins = info["clocks"]
            else:
                continue
            for pin in clock_pins:
                root = self.clock_root(pins.get(pin, ""))
                counts[root] = counts.get(root, 0) + 1
        return counts


def trace_all(design, chains):
    results, errors = [], []
    for chain in range(chains):
        result, error = design.trace(chain)
        if error:
            errors.append(f"chain {chain}: {error}")
        results.append(result)
    on_chain = {}
    for chain, result in enumerate(results):
        for member in (result or {}).get("members", []):
            on_chain.setdefault(member, []).append(chain)
    members = design.members()
    off = [member for member in members if member not in on_chain]
    twice = [member for member, chains_of in on_chain.items() if len(chains_of) > 1]
    if off:
        errors.append(f"{len(off)} of {len(members)} scan flops and block chains on no chain, first {off[0]}")
    if twice:
        errors.append(f"{len(twice)} scan flops on two chains, first {twice[0]}")
    return results, errors


def chain_count(ports, scan_in, scan_out):
    if scan_in not in ports or scan_out not in ports:
        raise ValueError(f"no port {scan_in} or {scan_out}")
    count = ports[scan_in]["width"] or 1
    if (ports[scan_out]["width"] or 1) != count:
        raise ValueError(f"{scan_in} and {scan_out} differ in width")
    return count


# ---------------------------------------------------------------- Blocks
def read_block(path, cells, args):
    """Trace a hardened block's own netlist, for use as a cell of the top."""
    top, ports, instances = read_netlist(path)
    bits = port_bits(ports)
    design = Design(instances, cells, bits, args.scan_in, args.scan_out)
    results, errors = trace_all(design, chain_count(ports, args.scan_in, args.scan_out))
    clocks = design.clocks()
    if None in clocks:
        errors.append("a clock pin comes from no port")
    info = {"role": "block", "inputs": sorted(bit for bit, way in bits.items() if way == "input"),
            "outputs": sorted(bit for bit, way in bits.items() if way != "input"),
            "chains": results, "clocks": sorted(port for port in clocks if port)}
    return top, info, [f"block {top} {error}" for error in errors]


# ---------------------------------------------------------------- Bench header
def write_header(path, top, ports, expected, clocks, args, holds):
    lines = [f"// Generated for {top}; not for synthesis",
             f"localparam int CHAINS = {len(expected)};",
             f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(e['length']) for e in expected)}}};",
             f"localparam bit INVERTS [CHAINS] = '{{{', '.join(str(int(e['inverts'])) for e in expected)}}};",
             "", "logic [CHAINS-1:0] scan_in;", "wire  [CHAINS-1:0] scan_out;",
             "", f"{top} dut ("]
    connections = []
    for name, info in ports.items():
        if name in clocks:
            value = "test_clock"
        elif name == args.scan_in:
            value = "scan_in"
        elif name == args.scan_out:
            value = "scan_out"
        elif name == args.scan_enable:
            value = "scan_en"
        elif info["direction"] == "output":
            value = ""
        elif name in holds:
            value = f"{max(info['width'], 1)}'d{holds[name]}"
        else:
            value = "'0"
        connections.append(f"  .{name}({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    Path(path).write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------- Main
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", help="reference DEF of the same design")
    parser.add_argument("--block", nargs="*", default=[], help="netlists of hardened blocks")
    parser.add_argument("--cells", required=True, help="cell summary from cell_models.py")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held during the test, NAME=VALUE")
    parser.add_argument("--header", required=True, help="bench header to write")
    parser.add_argument("--report", required=True, help="JSON report to write")
    args = parser.parse_args()

    cells = json.loads(Path(args.cells).read_text())
    holds = dict(item.split("=", 1) for item in args.hold)
    errors = []
    try:
        for path in args.block:
            name, info, block_errors = read_block(path, cells, args)
            cells[name] = info
            errors += block_errors
        top, ports, instances = read_netlist(args.netlist)
        for name in (args.scan_enable, *holds):
            if name not in ports:
                raise ValueError(f"{top} has no port {name}")
        chains = chain_count(ports, args.scan_in, args.scan_out)
    except ValueError as error:
        sys.exit(f"trace_chains: {error}")

    # Netlist, then the layout as reference
    netlist = Design(instances, cells, port_bits(ports), args.scan_in, args.scan_out)
    found, netlist_errors = trace_all(netlist, chains)
    errors += [f"netlist {error}" for error in netlist_errors]
    expected = found
    if args.def_file:
        def_ports, def_instances = read_def(args.def_file)
        layout = Design(def_instances, cells, def_ports, args.scan_in, args.scan_out)
        expected, def_errors = trace_all(layout, chains)
        errors += [f"DEF {error}" for error in def_errors]
        for chain, (mine, theirs) in enumerate(zip(found, expected)):
            if mine and theirs and mine["members"] != theirs["members"]:
                pairs = zip(mine["members"], theirs["members"])
                first = next((index for index, (a, b) in enumerate(pairs) if a != b),
                             min(len(mine["members"]), len(theirs["members"])))
                errors.append(f"chain {chain}: netlist ({mine['length']} flops) and DEF "
                              f"({theirs['length']} flops) part at member {first}")

    clocks = netlist.clocks()
    if None in clocks:
        errors.append(f"{clocks.pop(None)} clock pins come from no port")

    # Chains that could not be traced are still flushed, against a length of -1.
    reference = [result or {"length": -1, "inverts": False, "members": [], "between": 0} for result in expected]
    write_header(args.header, top, ports, reference, clocks, args, holds)
    report = {"top": top, "scan_flops": sum(1 for name in instances if netlist.role(name)["role"] == "scan_flop"),
              "clocks": clocks, "errors": errors,
              "chains": [{key: result[key] for key in ("length", "inverts", "between")}
                         | {"first": result["members"][:1], "last": result["members"][-1:]} for result in reference]}
    Path(args.report).write_text(json.dumps(report, indent=1) + "\n")

    source = "DEF" if args.def_file else "netlist"
    print(f"trace_chains: {top}, {report['scan_flops']} scan flops, clocks "
          + ", ".join(f"{port} ({count} pins)" for port, count in sorted(clocks.items())))
    for chain, result in enumerate(reference):
        print(f"trace_chains: chain {chain} ({source}): {result['length']} flops, "
              f"{result['between']} buffers and inverters, "
              f"{'inverting' if result['inverts'] else 'not inverting'}")
    for error in errors:
        print(f"trace_chains: error: {error}")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
