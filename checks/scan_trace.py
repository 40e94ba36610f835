# ============================================================================
# scan_trace.py  Scan chain lengths traced through a flat netlist
# ============================================================================

import argparse
import math
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
CHAINS = 4


# ----------------------------------------------------------------------------
# Cell libraries
# ----------------------------------------------------------------------------

def output_pins(paths):
    """Output pin names of every module in the given Verilog models."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", match.group(2)):
                body = re.sub(r"\b(wire|reg|logic|signed)\b|\[[^\]]*\]", " ", declaration.group(1))
                names.update(name for name in re.split(r"[\s,]+", body) if name)
            outputs[match.group(1)] = names
    return outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def statements(path, top):
    """Token lists of the statements of module top."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(text)
    inside = False
    current = []
    for token in tokens:
        if not inside:
            if current == ["module"] and token == top:
                inside = True
                current = []
                continue
            current = ["module"] if token == "module" else []
            continue
        if token == "endmodule":
            return
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    raise ValueError(f"module {top} not found or not closed in {path}")


def net_name(tokens):
    """One net from tokens such as ['\\a.b', '[', '3', ']'] or ['x']."""
    if not tokens:
        return None
    name = tokens[0].lstrip("\\")
    rest = "".join(tokens[1:])
    if rest and not re.fullmatch(r"\[\d+\]", rest):
        return None
    return name + rest


def read_netlist(path, top):
    instances = {}
    aliases = {}
    for statement in statements(path, top):
        if not statement or statement[0] == "(" or statement[0] in KEYWORDS:
            if statement and statement[0] == "assign" and "=" in statement:
                split = statement.index("=")
                target = net_name(statement[1:split])
                source = net_name(statement[split + 1:])
                if target and source:
                    aliases[target] = source
            continue
        cell, name = statement[0], statement[1].lstrip("\\")
        if statement[2] != "(":
            raise ValueError(f"cannot read instance statement of {name} ({cell})")
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == "." and index + 2 < len(statement) and statement[index + 2] == "(":
                pin = statement[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = net_name(statement[index + 3:end])
                index = end + 1
            else:
                index += 1
        instances[name] = (cell, pins)
    return instances, aliases


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

class Netlist:

    def __init__(self, path, top, outputs):
        self.instances, self.aliases = read_netlist(path, top)
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net and pin in outputs.get(cell, ()):
                    self.drivers[net] = (name, pin)
        self.clocks = {}

    def driver(self, net):
        seen = set()
        while net not in self.drivers and net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return self.drivers.get(net)

    def pin(self, instance, pin):
        if instance not in self.instances:
            raise ValueError(f"instance {instance} not found")
        return self.instances[instance][1].get(pin)

    def source(self, net, stop):
        """Follow buffers and inverters back from net to stop or to another cell."""
        inverted = 0
        while True:
            if net is None or re.fullmatch(r"\d*'[bB][01]", net):
                return None, inverted, f"tied to {net}" if net else "unconnected"
            found = self.driver(net)
            if found is None:
                return None, inverted, f"net {net} has no driver"
            name, pin = found
            if pin == "Q_N":
                inverted ^= 1
            if name == stop:
                return name, inverted, None
            cell = self.instances[name][0]
            if re.match(r"sg13g2_(buf|dlygate)", cell):
                net = self.pin(name, "A")
            elif cell.startswith("sg13g2_inv"):
                net = self.pin(name, "A")
                inverted ^= 1
            else:
                return name, inverted, None

    def clock_edge(self, net, depth=0):
        """0 for a rising, 1 for a falling edge of the clk_core pad, None if
        the clock does not come from that pad. At a multiplexer the input
        that reaches the pad is taken, which is the one test mode selects,
        and so at an OR of gated clocks, whose other gate test mode holds
        off."""
        if net in self.clocks:
            return self.clocks[net]
        self.clocks[net] = None
        edge = None
        name, inverted, problem = self.source(net, CLOCK_PAD)
        if problem is None and depth < 64:
            cell = self.instances[name][0]
            if name == CLOCK_PAD:
                edge = inverted
            elif re.match(r"sg13g2_s?lgcp", cell):
                upstream = self.clock_edge(self.pin(name, "CLK"), depth + 1)
                edge = None if upstream is None else upstream ^ inverted
            elif cell.startswith("sg13g2_mux2") or cell.startswith("sg13g2_or2"):
                inputs = ("A0", "A1") if cell.startswith("sg13g2_mux2") else ("A", "B")
                edges = {self.clock_edge(self.pin(name, pin), depth + 1) for pin in inputs} - {None}
                if len(edges) == 1:
                    edge = edges.pop() ^ inverted
        self.clocks[net] = edge
        return edge


CLOCK_PAD = "u_pad_clk_core"
ENABLE_PAD = "u_pad_scan_en"


def trace_chain(netlist, chain):
    """Elements of one chain from scan_in to scan_out, or a reason it is broken."""
    start = f"u_pad_scan_in{chain}"
    net = netlist.pin(f"u_pad_scan_out{chain}", "c2p")
    elements = []
    inverted = 0
    seen = set()
    while True:
        name, flips, problem = netlist.source(net, start)
        inverted ^= flips
        if problem:
            return elements[::-1], inverted, problem
        if name == start:
            return elements[::-1], inverted, None
        if name in seen:
            return elements[::-1], inverted, f"{name} is reached twice"
        seen.add(name)
        cell, pins = netlist.instances[name]
        if cell.startswith("sg13g2_sdf"):
            enable, enable_flips, problem = netlist.source(pins.get("SCE"), ENABLE_PAD)
            if problem or enable != ENABLE_PAD or enable_flips:
                return elements[::-1], inverted, f"scan enable of {name} does not come from scan_en"
            edge = netlist.clock_edge(pins.get("CLK"))
            if edge is None:
                return elements[::-1], inverted, f"{name} is not clocked from clk_core in test mode"
            elements.append(("flop", name, edge))
            net = pins.get("SCD")
        elif cell.startswith("sg13g2_dl"):
            elements.append(("latch", name, None))
            net = pins.get("D")
        else:
            return elements[::-1], inverted, f"chain passes through {name} ({cell})"


def shift_count(elements):
    """Shifts from scan_in to scan_out. A bit applied after a rising edge is
    taken by the next edge of each flop's own polarity, and is seen at
    scan_out before the rising edge that follows its last capture."""
    time = 0.0
    for kind, _, edge in elements:
        if kind == "flop":
            time = math.floor(time) + 1.0 if edge == 0 else math.floor(time - 0.5) + 1.5
    return math.ceil(time - 0.5)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="hearthstone")
    parser.add_argument("--models", nargs="+", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top, output_pins(args.models))
    faults = 0
    chained = set()

    for chain in range(CHAINS):
        elements, inverted, broken = trace_chain(netlist, chain)
        flops = [element for element in elements if element[0] == "flop"]
        chained.update(name for _, name, _ in flops)
        if broken:
            faults += 1
            print(f"chain {chain} broken {len(flops)} flops before scan_out[{chain}]: {broken}")
            continue

        # A lockup latch opens on the edge that clocks a flop of the other
        # polarity, so that flop races the latch
        for index, (kind, name, _) in enumerate(elements):
            if kind != "latch" or index == 0 or index == len(elements) - 1:
                continue
            before = next((e[2] for e in reversed(elements[:index]) if e[0] == "flop"), None)
            after = next((e[2] for e in elements[index + 1:] if e[0] == "flop"), None)
            if before is not None and after is not None and before != after:
                faults += 1
                print(f"chain {chain} lockup {name} sits between a rising-edge and a falling-edge flop")

        falling = sum(edge for _, _, edge in flops)
        latches = len(elements) - len(flops)
        print(f"chain {chain} shifts {shift_count(elements)} invert {inverted} flops {len(flops)} "
              f"falling {falling} lockups {latches} first {flops[0][1]} last {flops[-1][1]}")

    scan_flops = {name for name, (cell, _) in netlist.instances.items() if cell.startswith("sg13g2_sdf")}
    plain_flops = [name for name, (cell, _) in netlist.instances.items() if re.match(r"sg13g2_df", cell)]
    loose = sorted(scan_flops - chained)
    print(f"scan flops {len(scan_flops)} chained {len(chained)} plain flops {len(plain_flops)}")
    if loose and faults == 0:
        faults += 1
        print(f"scan flops on no chain: {len(loose)}, for example {', '.join(loose[:3])}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"scan trace failed: {error}")
        sys.exit(2)
