#!/usr/bin/env python3
"""Trace every scan chain of a flat gate-level netlist from its scan_in port to its scan_out port."""

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{},;.:=#]")
PASSING = re.compile(r"^(BUF|HB|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")
# Lock-up latches where a chain changes clock tree: D passes to Q
LOCKUP = re.compile(r"^DLL")
GATE = re.compile(r"^AND[0-9]x")
SCAN_FLOP = re.compile(r"^SDF[HL]x")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_pins(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                raise NetlistError(f"{path}: unparsed line: {line.strip()}")
            master, pin, direction = fields
            pins.setdefault(master, {})[pin] = direction
    return pins


class Netlist:
    def __init__(self, path, top, pins):
        self.pins = pins
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.alias = {}
        self.read(path, top)
        self.index()

    # Parsing
    def read(self, path, top):
        with open(path) as handle:
            words = tokens(handle.read())
        position = 0
        found = False
        while position < len(words):
            if words[position] == "module":
                name = words[position + 1].lstrip("\\")
                end = words.index("endmodule", position)
                if name == top:
                    self.statements(words[position:end])
                    found = True
                position = end + 1
            else:
                position += 1
        if not found:
            raise NetlistError(f"module {top} not found in {path}")

    def statements(self, words):
        statement = []
        for word in words:
            if word == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(word)

    def statement(self, words):
        if not words or words[0] == "module":
            return
        kind = words[0]
        if kind in ("input", "output", "inout", "wire"):
            rest = words[1:]
            width = None
            if rest and rest[0] == "[":
                high, low = int(rest[1]), int(rest[3])
                width = (high, low)
                rest = rest[5:]
            for name in [word.lstrip("\\") for word in rest if word != ","]:
                if width:
                    self.buses[name] = width
                if kind != "wire":
                    self.ports[name] = kind
            return
        if kind == "assign":
            equal = words.index("=")
            left = self.expression(words[1:equal])
            right = self.expression(words[equal + 1:])
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths: {' '.join(words)}")
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    self.alias[target] = source
            return
        master = kind
        position = 1
        if words[position] == "#":
            depth = 0
            position += 1
            while True:
                if words[position] == "(":
                    depth += 1
                elif words[position] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            position += 1
        name = words[position].lstrip("\\")
        if words[position + 1] != "(" or words[-1] != ")":
            raise NetlistError(f"unparsed statement: {' '.join(words[:8])}")
        connections = {}
        body = words[position + 2:-1]
        start = 0
        while start < len(body):
            if body[start] != ".":
                raise NetlistError(f"{name}: positional connection is not supported")
            pin = body[start + 1].lstrip("\\")
            depth = 0
            finish = start + 2
            while True:
                if body[finish] == "(":
                    depth += 1
                elif body[finish] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                finish += 1
            expression = body[start + 3:finish]
            for bit_pin, net in self.bind(master, name, pin, self.expression(expression)):
                connections[bit_pin] = net
            start = finish + 1
            if start < len(body) and body[start] == ",":
                start += 1
        self.instances[name] = (master, connections)

    def expression(self, words):
        """Net names of an expression, most significant bit first; None for a constant."""
        if not words:
            return []
        if words[0] == "{":
            nets = []
            part = []
            depth = 0
            for word in words[1:-1]:
                if word == "{":
                    depth += 1
                elif word == "}":
                    depth -= 1
                if word == "," and depth == 0:
                    nets += self.expression(part)
                    part = []
                else:
                    part.append(word)
            return nets + self.expression(part)
        if "'" in words[0]:
            size = int(words[0].split("'")[0])
            return [None] * size
        name = words[0].lstrip("\\")
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return [f"{name}[{words[2]}]"]
        if len(words) != 1:
            raise NetlistError(f"unparsed expression: {' '.join(words)}")
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def bind(self, master, name, pin, nets):
        if master not in self.pins:
            raise NetlistError(f"{name}: no pin directions for master {master}")
        known = self.pins[master]
        if len(nets) == 1 and pin in known:
            return [(pin, nets[0])]
        bits = sorted((int(match.group(1)) for other in known
                       for match in [re.fullmatch(re.escape(pin) + r"\[(\d+)\]", other)] if match), reverse=True)
        if len(bits) != len(nets):
            raise NetlistError(f"{name}: {len(nets)} nets on pin {pin} of {master}, which has {len(bits) or 1} bits")
        return [(f"{pin}[{bit}]", net) for bit, net in zip(bits, nets)]

    # Connectivity
    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def index(self):
        self.loads = {}
        self.driver = {}
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if net is None:
                    continue
                net = self.root(net)
                connections[pin] = net
                direction = self.pins[master].get(pin)
                if direction is None:
                    raise NetlistError(f"{name}: master {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_bits = {}
        for port, direction in self.ports.items():
            if port in self.buses:
                high, low = self.buses[port]
                bits = [f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [port]
            for bit in bits:
                self.port_bits[bit] = direction
        self.output_ports = {}
        for bit, direction in self.port_bits.items():
            if direction == "output":
                self.output_ports.setdefault(self.root(bit), []).append(bit)

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    def output_pin(self, name):
        master = self.instances[name][0]
        outputs = [pin for pin, direction in self.pins[master].items() if direction == "OUTPUT"]
        if len(outputs) != 1:
            raise NetlistError(f"{name}: {master} has {len(outputs)} outputs")
        return outputs[0]

    def from_port(self, net, port):
        """True where net is port, through buffers and an even number of inverters."""
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            if net == self.root(port):
                return not inverted
            if net not in self.driver:
                return False
            name, _ = self.driver[net]
            master = self.instances[name][0]
            if PASSING.match(master):
                net = self.net(name, "A")
            elif INVERTING.match(master):
                net = self.net(name, "A")
                inverted = not inverted
            else:
                return False
        return False


def scan_pin(pin, port):
    match = re.fullmatch(port + r"\[(\d+)\]", pin)
    return int(match.group(1)) if match else None


def next_links(netlist, start, blocks):
    """Scan elements that a chain net reaches through buffers, inverters and test-mode gates."""
    found = []
    pending = [(start, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.output_ports.get(net, []):
            index = scan_pin(port, "scan_out")
            if index is not None:
                found.append(("out", index, inverted))
        for name, pin in netlist.loads.get(net, []):
            master = netlist.instances[name][0]
            if PASSING.match(master) and pin == "A":
                pending.append((netlist.net(name, "Y"), inverted))
            elif INVERTING.match(master) and pin == "A":
                pending.append((netlist.net(name, "Y"), not inverted))
            elif LOCKUP.match(master) and pin == "D":
                pending.append((netlist.net(name, "Q"), inverted))
            elif SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inverted))
            elif master in blocks and scan_pin(pin, "scan_in") is not None:
                found.append(("block", (name, scan_pin(pin, "scan_in")), inverted))
            elif GATE.match(master):
                others = [other for other in netlist.instances[name][1] if other != pin and other != "Y"]
                if all(netlist.from_port(netlist.net(name, other), "test_mode") for other in others):
                    pending.append((netlist.net(name, "Y"), inverted))
    return found


def trace(netlist, blocks):
    chains = []
    errors = []
    visited = {}
    outputs = {}
    inputs = sorted(scan_pin(bit, "scan_in") for bit in netlist.port_bits if scan_pin(bit, "scan_in") is not None)
    if not inputs:
        raise NetlistError("no scan_in port")
    for index in inputs:
        net = netlist.root(f"scan_in[{index}]")
        length = 0
        inverted = False
        first = last = None
        while True:
            links = next_links(netlist, net, blocks)
            if len(links) != 1:
                where = f"after {last}" if last else "at its input"
                if not links:
                    errors.append(f"chain from scan_in[{index}] is broken {where}: net {net} reaches no scan input or scan_out port")
                else:
                    shown = ", ".join(f"{kind} {target}" for kind, target, _ in links[:4])
                    errors.append(f"chain from scan_in[{index}] forks {where}: net {net} reaches {shown}")
                break
            kind, target, link_inverted = links[0]
            inverted ^= link_inverted
            if kind == "out":
                if target in outputs:
                    errors.append(f"scan_out[{target}] ends the chains from scan_in[{outputs[target]}] and scan_in[{index}]")
                outputs[target] = index
                chains.append({"in": index, "out": target, "length": length, "inverts": inverted,
                               "first": first, "last": last})
                break
            if kind == "flop":
                if target in visited:
                    errors.append(f"chain from scan_in[{index}] meets {target} again, first seen on the chain from scan_in[{visited[target]}]")
                    break
                visited[target] = index
                first = first or target
                last = target
                length += 1
                inverted = not inverted
                net = netlist.net(target, "QN")
                if net is None:
                    errors.append(f"chain from scan_in[{index}] ends at {target}, whose QN is open")
                    break
                continue
            name, block_in = target
            master = netlist.instances[name][0]
            inner = [chain for chain in blocks[master] if chain["in"] == block_in]
            if len(inner) != 1:
                errors.append(f"chain from scan_in[{index}] enters {name} on scan_in[{block_in}], which starts no chain of {master}")
                break
            inner = inner[0]
            first = first or f"{name}/{inner['first']}"
            last = f"{name}/{inner['last']}"
            length += inner["length"]
            inverted ^= inner["inverts"]
            net = netlist.net(name, f"scan_out[{inner['out']}]")
            if net is None:
                errors.append(f"chain from scan_in[{index}] leaves {name} on scan_out[{inner['out']}], which is open")
                break

    for bit in netlist.port_bits:
        index = scan_pin(bit, "scan_out")
        if index is not None and index not in outputs:
            errors.append(f"scan_out[{index}] ends no chain")
    flops = [name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)]
    unchained = [name for name in flops if name not in visited]
    if unchained:
        errors.append(f"{len(unchained)} scan flops lie on no chain, such as {', '.join(unchained[:3])}")
    return chains, errors, len(flops)


def bench_include(netlist, top, chains, clocks):
    width_in = sum(1 for bit in netlist.port_bits if scan_pin(bit, "scan_in") is not None)
    width_out = sum(1 for bit in netlist.port_bits if scan_pin(bit, "scan_out") is not None)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int SCAN_INPUTS = {width_in};",
        f"localparam int SCAN_OUTPUTS = {width_out};",
        "localparam int CHAIN_IN [CHAINS] = '{" + ", ".join(str(chain["in"]) for chain in chains) + "};",
        "localparam int CHAIN_OUT [CHAINS] = '{" + ", ".join(str(chain["out"]) for chain in chains) + "};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in chains) + "};",
        "localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(str(int(chain["inverts"])) for chain in chains) + "};",
        "logic [SCAN_INPUTS-1:0] scan_in;",
        "logic [SCAN_OUTPUTS-1:0] scan_out;",
        "",
        f"{top} dut (",
    ]
    connections = []
    for port in sorted(netlist.ports):
        direction = netlist.ports[port]
        if port in ("scan_in", "scan_out"):
            connections.append(f"  .{port}({port})")
        elif port in ("scan_en", "test_mode"):
            connections.append(f"  .{port}(1'b1)")
        elif port in clocks:
            connections.append(f"  .{port}(shift_clock)")
        elif direction == "input":
            connections.append(f"  .{port}('0)")
        else:
            connections.append(f"  .{port}()")
    missing = [clock for clock in clocks if clock not in netlist.ports]
    if missing:
        raise NetlistError(f"no clock port {', '.join(missing)}")
    return "\n".join(lines + [",\n".join(connections), ");", ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=CHAINS.json",
                        help="chains of a hardened block instantiated in the netlist")
    parser.add_argument("--clock", action="append", default=[], help="input port that the shift clock drives")
    parser.add_argument("--json", required=True, help="chains found")
    parser.add_argument("--bench", required=True, help="SystemVerilog include with the instance and the chains")
    options = parser.parse_args()

    try:
        blocks = {}
        for item in options.block:
            master, path = item.split("=", 1)
            with open(path) as handle:
                blocks[master] = json.load(handle)["chains"]
        netlist = Netlist(options.netlist, options.top, read_pins(options.pins))
        chains, errors, flops = trace(netlist, blocks)
        bench = bench_include(netlist, options.top, chains, options.clock)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"ERROR {error}")
        return 1

    for chain in chains:
        print(f"chain scan_in[{chain['in']}] -> scan_out[{chain['out']}] length {chain['length']} "
              f"{'inverting' if chain['inverts'] else 'non-inverting'} first {chain['first']} last {chain['last']}")
    print(f"{options.top}: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flops on chains, "
          f"{flops} scan flops in this netlist")
    for error in errors:
        print(f"ERROR {error}")
    if errors:
        return 1

    with open(options.json, "w") as handle:
        json.dump({"top": options.top, "chains": chains}, handle, indent=1)
    with open(options.bench, "w") as handle:
        handle.write(bench)
    return 0


if __name__ == "__main__":
    sys.exit(main())
