import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SIM_LINE = re.compile(
    r"^CHAIN (\d+) clock (\d+) length (-?\d+) inverting ([01x]) pattern_bits (\d+) "
    r"mismatches (\d+) unknown (\d+)$")
MARGIN = 64


class NetlistError(Exception):
    pass


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(identifier(self.take()))
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(identifier(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, identifier(token))

    def declaration(self, module, kind):
        bits = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bits = (high, low)
        while True:
            name = identifier(self.take())
            if bits is not None:
                module.ranges[name] = bits
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.skip_group()
        name = identifier(self.take())
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = identifier(self.take())
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]
        name = identifier(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def read_cell_directions(model_files):
    directions = {}
    module_pattern = re.compile(r"^\s*module\s+([A-Za-z0-9_]+)\s*[(;]", re.M)
    for path in model_files:
        text = strip_comments(Path(path).read_text())
        starts = [(match.start(), match.group(1)) for match in module_pattern.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            for kind, names in re.findall(r"\b(input|output)\b(?:\s+reg)?(?:\s*\[[^\]]*\])?\s*([^;]*);", body):
                for pin in names.split(","):
                    pins[pin.strip()] = kind
            directions[CELL_SUFFIX.sub("", name)] = pins
    return directions


# LEVEL VIEW
class Level:
    def __init__(self, module, blocks, cell_directions):
        self.module = module
        self.blocks = blocks
        self.drivers = {}
        self.loads = {}
        self.pin_nets = {}
        for port, kind in module.directions.items():
            for net in self.port_bits(port):
                if kind == "input":
                    self.drivers[net] = ("port", port, None)
                else:
                    self.loads.setdefault(net, []).append(("port", net, None))
        for left, right in module.assigns:
            self.drivers[left] = ("assign", right, None)
            self.loads.setdefault(right, []).append(("assign", left, None))
        for name, (cell, pins) in module.instances.items():
            if cell in blocks:
                directions = blocks[cell].module.directions
            else:
                directions = cell_directions.get(CELL_SUFFIX.sub("", cell))
                if directions is None:
                    raise NetlistError(f"no model for cell {cell} of {name}")
            for pin, nets in pins.items():
                keys = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - i}]" for i in range(len(nets))]
                kind = directions.get(pin)
                if kind is None:
                    raise NetlistError(f"{cell} has no pin {pin} ({name})")
                for key, net in zip(keys, nets):
                    self.pin_nets[(name, key)] = net
                    if net.startswith("1'b"):
                        continue
                    if kind == "output":
                        self.drivers[net] = ("pin", name, key)
                    else:
                        self.loads.setdefault(net, []).append(("pin", name, key))

    def port_bits(self, port):
        if port in self.module.ranges:
            high, low = self.module.ranges[port]
            step = -1 if high >= low else 1
            return [f"{port}[{i}]" for i in range(high, low + step, step)]
        return [port]

    def cell(self, name):
        return self.module.instances[name][0]

    def kind(self, name):
        cell = self.cell(name)
        if cell in self.blocks:
            return "block"
        base = CELL_SUFFIX.sub("", cell)
        for prefix, kind in (("SDFH", "scan_flop"), ("BUF", "buffer"), ("HB", "buffer"),
                             ("INV", "inverter"), ("ICG", "clock_gate"), ("DFF", "flop")):
            if base.startswith(prefix):
                return kind
        return "logic"

    def net(self, name, pin):
        return self.pin_nets.get((name, pin))

    # Chain elements reachable from a net through buffers, inverters and assigns.
    def forward(self, net, inverted):
        found = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for kind, name, pin in self.loads.get(current, []):
                if kind == "assign":
                    pending.append((name, parity))
                elif kind == "port":
                    if name.startswith("scan_out["):
                        found.append(("port", name, None, parity))
                elif self.kind(name) == "buffer":
                    pending.append((self.net(name, "Y"), parity))
                elif self.kind(name) == "inverter":
                    pending.append((self.net(name, "Y"), parity ^ 1))
                elif self.kind(name) == "scan_flop" and pin == "SI":
                    found.append(("flop", name, None, parity))
                elif self.kind(name) == "block" and pin.startswith("scan_in["):
                    found.append(("block", name, pin, parity))
        return found

    # The port that a clock pin's net comes from, and the clock gates on the way.
    def clock_source(self, net):
        gates = []
        inverted = 0
        for _ in range(1000):
            kind, name, pin = self.drivers.get(net, (None, None, None))
            if kind is None:
                return None, inverted, gates
            if kind == "port":
                return name, inverted, gates
            if kind == "assign":
                net = name
                continue
            role = self.kind(name)
            if role == "buffer":
                net = self.net(name, "A")
            elif role == "inverter":
                inverted ^= 1
                net = self.net(name, "A")
            elif role == "clock_gate":
                gates.append(name)
                net = self.net(name, "CLK")
            else:
                return f"logic:{name}", inverted, gates
        return None, inverted, gates

    def source_port(self, net):
        source, inverted, gates = self.clock_source(net)
        return source if not gates and not inverted else None


class Trace:
    def __init__(self, index):
        self.index = index
        self.elements = []
        self.flops = 0
        self.own_flops = 0
        self.blocks = 0
        self.inverting = 0
        self.clocks = set()
        self.gated_flops = 0
        self.gates = set()
        self.open_faults = set()
        self.fault = None


# CHAIN TRACE
def trace_chain(level, index, outer_port=None, prefix=""):
    trace = Trace(index)
    net = f"scan_in[{index}]"
    parity = 0
    visited = set()
    while True:
        found = level.forward(net, parity)
        if not found:
            trace.fault = f"the chain stops at net {prefix}{net}: it reaches no scan input or scan_out[{index}]"
            break
        if len(found) > 1:
            names = ", ".join(f"{prefix}{item[1]}" for item in found[:4])
            trace.fault = f"net {prefix}{net} reaches {len(found)} chain elements ({names})"
            break
        kind, name, pin, parity = found[0]
        if kind == "port":
            if name != f"scan_out[{index}]":
                trace.fault = f"the chain ends on {name}, not on scan_out[{index}]"
            break
        if name in visited:
            trace.fault = f"the chain loops back to {prefix}{name}"
            break
        visited.add(name)
        if kind == "flop":
            trace.elements.append(name)
            trace.flops += 1
            trace.own_flops += 1
            parity ^= 1
            source, inverted, gates = level.clock_source(level.net(name, "CLK"))
            clock = outer_port(source) if outer_port else source
            trace.clocks.add((clock, inverted))
            if gates:
                trace.gated_flops += 1
                trace.gates.update(prefix + gate for gate in gates)
                for gate in gates:
                    enable = level.source_port(level.net(gate, "SE"))
                    enable = outer_port(enable) if outer_port and enable else enable
                    if enable != "scan_en":
                        trace.open_faults.add(f"clock gate {prefix}{gate} takes its test enable from "
                                              f"{level.net(gate, 'SE')}, not from scan_en")
            net = level.net(name, "QN")
            continue
        block = level.blocks[level.cell(name)]
        inner_index = int(pin[len("scan_in["):-1])
        outer = outer_port or (lambda source: source)

        def block_port(source, name=name):
            return outer(level.source_port(level.net(name, source))) if source else None
        inner = trace_chain(block, inner_index, block_port, f"{prefix}{name}/")
        trace.elements.append(f"{name}/{pin}")
        trace.blocks += 1
        trace.flops += inner.flops
        trace.clocks.update(inner.clocks)
        trace.gated_flops += inner.gated_flops
        trace.gates.update(inner.gates)
        trace.open_faults.update(inner.open_faults)
        if inner.fault:
            trace.fault = inner.fault
            break
        parity ^= inner.inverting
        net = level.net(name, f"scan_out[{inner_index}]")
    trace.inverting = parity
    return trace


def flop_count(level, kind):
    count = 0
    for name, (cell, _) in level.module.instances.items():
        if level.kind(name) == kind:
            count += 1
        elif level.kind(name) == "block":
            count += flop_count(level.blocks[cell], kind)
    return count


def scan_clock_ports(level, outer_port=None):
    found = set()
    for name, (cell, _) in level.module.instances.items():
        if level.kind(name) == "scan_flop":
            source, inverted, _ = level.clock_source(level.net(name, "CLK"))
            source = outer_port(source) if outer_port and source else source
            if source and not inverted and not source.startswith("logic:"):
                found.add(source)
        elif level.kind(name) == "block":
            def block_port(source, name=name):
                inner = level.source_port(level.net(name, source))
                return outer_port(inner) if outer_port and inner else inner
            found |= scan_clock_ports(level.blocks[cell], block_port)
    return found


def read_chain_report(path):
    chains = {}
    pattern = re.compile(r"^chain (\d+) length (\d+) first (\S+) last (\S+)$")
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = pattern.match(line.strip())
        if not match:
            raise NetlistError(f"unparsed line in {path}: {line}")
        index, length, first, last = match.groups()
        chains[int(index)] = (int(length), first.replace("\\", ""), last.replace("\\", ""))
    if not chains:
        raise NetlistError(f"{path} lists no chain")
    return chains


def load_level(netlist, top, block_netlists, cell_directions, gap_models):
    modules = {}
    for path in block_netlists + [netlist]:
        modules.update(Parser(Path(path).read_text()).modules())
    if top not in modules:
        raise NetlistError(f"{netlist} has no module {top}")
    write_gap_models(modules, cell_directions, gap_models)
    blocks = {}
    for name, module in modules.items():
        if name != top:
            blocks[name] = Level(module, {}, cell_directions)
    return Level(modules[top], blocks, cell_directions)


# Models from Liberty leave out the clock gates, whose function is a state table, and the
# cells without a function. The clock gate's latch opens while the clock is low.
def write_gap_models(modules, cell_directions, path):
    used = {cell for module in modules.values() for cell, _ in module.instances.values()}
    lines = []
    # Each threshold voltage of a gap cell needs a model of its own.
    modelled = set(cell_directions)
    for cell in sorted(used - set(modules)):
        base = CELL_SUFFIX.sub("", cell)
        if base in modelled:
            continue
        if base.startswith("ICG"):
            lines += [f"module {cell} (GCLK, ENA, SE, CLK);", "  output GCLK;", "  input ENA, SE, CLK;",
                      "  reg enable;", "  always @* if (!CLK) enable = ENA | SE;",
                      "  assign GCLK = CLK & enable;", "endmodule", ""]
            cell_directions[base] = {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}
        elif re.match(r"(TAPCELL|FILLER|DECAP)", base):
            lines += [f"module {cell};", "endmodule", ""]
            cell_directions[base] = {}
        else:
            raise NetlistError(f"no model for cell {cell}")
    Path(path).write_text("\n".join(lines))


# BENCH SETUP
def input_value(port):
    if port == "scan_en":
        return "1'b1"
    if port.endswith("rst_n") or port.endswith("resetn"):
        return "1'b1"
    return "'0"


def write_setup(level, chain_count, chain_clocks, clocks, longest, path):
    module = level.module
    lines = [
        f"localparam integer CHAINS = {chain_count};",
        f"localparam integer CLOCKS = {len(clocks)};",
        f"localparam integer LONGEST = {longest};",
        f"localparam integer MARGIN = {MARGIN};",
        "",
        "function integer chain_clock(input integer chain);",
        "  case (chain)",
    ]
    lines += [f"    {index}: chain_clock = {clocks.index(clock)};" for index, clock in enumerate(chain_clocks)]
    lines += [
        "    default: chain_clock = -1;",
        "  endcase",
        "endfunction",
        "",
        "reg [CLOCKS-1:0] clock = '0;",
        "reg [CHAINS-1:0] scan_in_bits = '0;",
        "wire [CHAINS-1:0] scan_out_bits;",
    ]
    connections = []
    for port in module.ports:
        kind = module.directions[port]
        bits = module.ranges.get(port)
        width = f"[{bits[0]}:{bits[1]}] " if bits else ""
        if port == "scan_in":
            connections.append(f".{port}(scan_in_bits)")
        elif port == "scan_out":
            connections.append(f".{port}(scan_out_bits)")
        elif port in clocks:
            connections.append(f".{port}(clock[{clocks.index(port)}])")
        elif kind == "input":
            lines.append(f"reg {width}{port}_value = {input_value(port)};")
            connections.append(f".{port}({port}_value)")
        else:
            lines.append(f"wire {width}{port}_value;")
            connections.append(f".{port}({port}_value)")
    lines.append("")
    lines.append(f"{module.name} dut (")
    lines.append(",\n".join(f"  {connection}" for connection in connections))
    lines.append(");")
    Path(path).write_text("\n".join(lines) + "\n")


def prepare(arguments):
    cell_directions = read_cell_directions(arguments.models)
    level = load_level(arguments.netlist, arguments.top, arguments.block, cell_directions, arguments.gap_models)
    report = read_chain_report(arguments.report)
    module = level.module
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        raise NetlistError(f"{module.name} has no scan_in and scan_out buses")
    chain_count = module.ranges["scan_in"][0] + 1
    traces = [trace_chain(level, index) for index in range(chain_count)]

    # Every clock of a scan flop runs. A chain whose flops disagree, or that the trace could
    # not follow, is shifted on the clock of the first flop that the flow reports for it.
    clocks = []
    chain_clocks = []
    all_clocks = scan_clock_ports(level)
    for trace in traces:
        sources = [source for source, inverted in trace.clocks if source in all_clocks]
        clock = sources[0] if len(set(sources)) == 1 else None
        if clock is None and trace.index in report:
            first = report[trace.index][1].split("/")[0]
            if first in module.instances and level.kind(first) == "scan_flop":
                clock = level.clock_source(level.net(first, "CLK"))[0]
            elif first in module.instances:
                clock = level.source_port(level.net(first, "clk"))
        chain_clocks.append(clock)
        if clock in all_clocks and clock not in clocks:
            clocks.append(clock)
    clocks += sorted(all_clocks - set(clocks))
    if not clocks:
        raise NetlistError("no scan flop takes its clock from a port")
    chain_clocks = [clock if clock in clocks else clocks[0] for clock in chain_clocks]

    # The shift is sized for the longest chain that the netlist gives, or that the flow's
    # reports allow if every block joined the chain.
    block_count = sum(1 for name in module.instances if level.kind(name) == "block")
    block_reports = [read_chain_report(path) for path in arguments.block_report]
    longest = max(trace.flops for trace in traces)
    for index, (length, _, _) in report.items():
        if block_reports:
            length += block_count * (max(block_reports[0].get(index, (1,))[0], 1) - 1)
        longest = max(longest, length)
    write_setup(level, chain_count, chain_clocks, clocks, longest, arguments.setup)

    lines = [f"chains {chain_count}", f"clocks {' '.join(clocks)}",
             f"scan_flops {flop_count(level, 'scan_flop')}", f"plain_flops {flop_count(level, 'flop')}"]
    for trace, clock in zip(traces, chain_clocks):
        sources = " ".join(sorted(f"{source or 'unknown'}{'~' if inverted else ''}"
                                  for source, inverted in trace.clocks)) or "none"
        lines.append(
            f"trace {trace.index} clock {clock} sources {sources} flops {trace.flops} "
            f"own_flops {trace.own_flops} blocks {trace.blocks} elements {len(trace.elements)} "
            f"inverting {trace.inverting} gated_flops {trace.gated_flops} gates {len(trace.gates)} "
            f"first {trace.elements[0] if trace.elements else '-'} "
            f"last {trace.elements[-1] if trace.elements else '-'}")
        if trace.fault:
            lines.append(f"fault {trace.index} {trace.fault}")
        for fault in sorted(trace.open_faults):
            lines.append(f"fault {trace.index} {fault}")
    Path(arguments.trace).write_text("\n".join(lines) + "\n")


# JUDGEMENT
def read_trace(path):
    traces = {}
    faults = {}
    facts = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "trace":
            values = dict(zip(words[2::2], words[3::2]))
            traces[int(words[1])] = values
        elif words[0] == "fault":
            faults.setdefault(int(words[1]), []).append(" ".join(words[2:]))
        else:
            facts[words[0]] = words[1:]
    return traces, faults, facts


def read_simulation(path):
    results = {}
    pattern_bits = None
    for line in Path(path).read_text().splitlines():
        match = SIM_LINE.match(line.strip())
        if match:
            index, clock, length, inverting, bits, mismatches, unknown = match.groups()
            results[int(index)] = {
                "length": int(length), "inverting": inverting, "bits": int(bits),
                "mismatches": int(mismatches), "unknown": int(unknown)}
        elif line.startswith("SHIFT DONE pattern "):
            pattern_bits = int(line.split()[-1])
    return results, pattern_bits


def judge(arguments):
    traces, faults, facts = read_trace(arguments.trace)
    report = read_chain_report(arguments.report)
    block_reports = [read_chain_report(path) for path in arguments.block_report]
    results, pattern_bits = read_simulation(arguments.log)
    failures = []

    def fail(chain, message):
        failures.append(f"FAIL chain {chain}: {message}" if chain is not None else f"FAIL {message}")

    if pattern_bits is None:
        fail(None, "the simulation did not finish its shift")
        pattern_bits = 1
    chain_count = int(facts["chains"][0])
    if sorted(report) != list(range(chain_count)):
        fail(None, f"the flow reports chains {sorted(report)}, the netlist has {chain_count} scan ports")

    # The flow reports a block's chain as one element.
    flow_flops = {}
    for index, (length, _, _) in report.items():
        blocks = int(traces[index]["blocks"]) if index in traces else 0
        block_length = block_reports[0].get(index, (1,))[0] if block_reports else 1
        flow_flops[index] = length + blocks * (block_length - 1)

    checked = []
    for index in range(chain_count):
        trace = traces[index]
        result = results.get(index)
        for fault in faults.get(index, []):
            fail(index, fault)
        sources = trace["sources"].split()
        if len(sources) != 1 or sources[0] not in facts["clocks"]:
            fail(index, f"its flops take clocks {trace['sources']}")
        if result is None:
            fail(index, "the simulation gave no result")
            continue
        if result["length"] < 0:
            unknown = f", and it was unknown in {result['unknown']} cycles" if result["unknown"] else ""
            fail(index, f"no marker came out of scan_out[{index}] within the shift{unknown}")
            continue
        if result["length"] != int(trace["flops"]):
            fail(index, f"the simulation measures {result['length']} flops, the netlist holds {trace['flops']}")
        if result["inverting"] != trace["inverting"]:
            fail(index, f"scan_out[{index}] is {'inverted' if result['inverting'] == '1' else 'true'}, "
                        f"the netlist gives {'inverted' if trace['inverting'] == '1' else 'true'}")
        if result["unknown"]:
            fail(index, f"scan_out[{index}] was unknown in {result['unknown']} cycles")
        if result["mismatches"]:
            fail(index, f"{result['mismatches']} bits of the pattern came back wrong")
        if result["bits"] < pattern_bits:
            fail(index, f"only {result['bits']} of {pattern_bits} pattern bits came back")
        if index in report:
            length, first, last = report[index]
            if length != int(trace["elements"]):
                fail(index, f"the flow reports {length} elements, the netlist chain has {trace['elements']}")
            if first != trace["first"] or last != trace["last"]:
                fail(index, f"the flow reports {first} to {last}, the netlist chain runs {trace['first']} "
                            f"to {trace['last']}")
            if flow_flops[index] != result["length"]:
                fail(index, f"the flow's reports give {flow_flops[index]} flops, the simulation {result['length']}")
        checked.append(index)

    # BALANCE
    # The flow splits the flops of one clock into chains that differ by one flop at most, at
    # each level, so a chain through n blocks may differ from its neighbours by n + 1.
    by_clock = {}
    for index in checked:
        by_clock.setdefault(traces[index]["clock"], []).append(index)
    for clock, indices in by_clock.items():
        own = [int(traces[index]["own_flops"]) for index in indices]
        lengths = [results[index]["length"] for index in indices]
        allowed = 1 + max(int(traces[index]["blocks"]) for index in indices)
        if max(own) - min(own) > 1:
            fail(None, f"the {clock} chains hold {min(own)} to {max(own)} of the level's own flops")
        if max(lengths) - min(lengths) > allowed:
            fail(None, f"the {clock} chains measure {min(lengths)} to {max(lengths)} flops, "
                       f"more than {allowed} apart")

    total = sum(int(traces[index]["flops"]) for index in range(chain_count))
    scan_flops = int(facts["scan_flops"][0])
    if total != scan_flops:
        fail(None, f"the chains hold {total} of the netlist's {scan_flops} scan flops")
    if int(facts["plain_flops"][0]):
        fail(None, f"{facts['plain_flops'][0]} flops have no scan input")

    print(f"{'chain':>5} {'clock':>6} {'length':>7} {'flow':>7} {'output':>9} {'gated':>6} {'gates':>6}  result")
    for index in range(chain_count):
        trace = traces[index]
        result = results.get(index, {"length": -1, "inverting": "x"})
        polarity = {"1": "inverted", "0": "true"}.get(result["inverting"], "unknown")
        flow_length = flow_flops.get(index, "-")
        verdict = "fail" if any(line.startswith(f"FAIL chain {index}:") for line in failures) else "pass"
        print(f"{index:>5} {trace['clock']:>6} {result['length']:>7} {flow_length:>7} {polarity:>9} "
              f"{trace['gated_flops']:>6} {trace['gates']:>6}  {verdict}")
    print(f"scan flops {scan_flops}, in chains {total}, pattern of {pattern_bits} bits a chain")
    if not checked:
        fail(None, "no chain was checked")
    for line in failures:
        print(line)
    if failures:
        return 1
    print(f"SCAN SHIFT PASS: {len(checked)} chains")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--top", required=True)
    setup.add_argument("--block", action="append", default=[])
    setup.add_argument("--report", required=True)
    setup.add_argument("--block-report", action="append", default=[])
    setup.add_argument("--models", nargs="+", required=True)
    setup.add_argument("--gap-models", required=True)
    setup.add_argument("--setup", required=True)
    setup.add_argument("--trace", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--trace", required=True)
    verdict.add_argument("--report", required=True)
    verdict.add_argument("--block-report", action="append", default=[])
    verdict.add_argument("--log", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return judge(arguments)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
