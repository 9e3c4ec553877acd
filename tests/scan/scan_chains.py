#!/usr/bin/env python3
"""Scan chains of a flat gate netlist, traced pin by pin, and the cell models that it needs."""

import argparse
import re
import sys

KIT_PREFIX = "sky130_fd_sc_hd__"
BUFFERS = re.compile(r"^(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)$")
INVERTERS = re.compile(r"^(inv|clkinv|clkinvlp|bufinv)$")
CHAINS = 8
CLOCKS = ("clk", "hclk")
RESET_PORTS = ("rst_n", "hrst_n")

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},;.:=]))")


class NetlistError(Exception):
    pass


def tokenize(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        escaped, name, constant, number, symbol = match.groups()
        if escaped:
            tokens.append(("name", escaped[1:]))
        elif name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("constant", constant))
        elif number:
            tokens.append(("number", int(number)))
        else:
            tokens.append(("symbol", symbol))
        position = match.end()
    return tokens


class Netlist:
    """One flat module: instances with their pin connections, bit by bit."""

    def __init__(self, path):
        self.ports = {}          # bit -> direction
        self.widths = {}         # bus name -> (msb, lsb)
        self.instances = {}      # name -> (cell, {pin: [bits]})
        self.tokens = tokenize(open(path).read())
        self.index = 0
        self.parse()

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if (kind and token[0] != kind) or (value is not None and token[1] != value):
            raise NetlistError(f"token {self.index}: expected {value or kind}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def accept(self, value):
        if self.peek() == ("symbol", value):
            self.index += 1
            return True
        return False

    def parse(self):
        self.take("name", "module")
        self.top = self.take("name")
        self.take("symbol", "(")
        while not self.accept(")"):
            self.take("name")
            self.accept(",")
        self.take("symbol", ";")
        while True:
            keyword = self.take("name")
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(keyword)
            elif keyword == "assign":
                raise NetlistError(f"token {self.index}: assign statements are not read")
            else:
                self.instance(keyword)
        if self.peek()[0] != "end":
            raise NetlistError("text after endmodule")

    def declaration(self, keyword):
        span = None
        if self.accept("["):
            msb = self.take("number")
            self.take("symbol", ":")
            lsb = self.take("number")
            self.take("symbol", "]")
            span = (msb, lsb)
        while True:
            name = self.take("name")
            if span:
                self.widths[name] = span
            if keyword != "wire":
                for bit in self.expand(name, span):
                    self.ports[bit] = keyword
            if self.accept(";"):
                break
            self.take("symbol", ",")

    @staticmethod
    def expand(name, span):
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def reference(self):
        token = self.peek()
        if token[0] == "constant":
            self.index += 1
            value = token[1].split("'")[1][1:].replace("_", "")
            return [f"'{bit}" for bit in value]
        name = self.take("name")
        if self.accept("["):
            first = self.take("number")
            if self.accept(":"):
                last = self.take("number")
                self.take("symbol", "]")
                return self.expand(name, (first, last))
            self.take("symbol", "]")
            return [f"{name}[{first}]"]
        return self.expand(name, self.widths.get(name))

    def instance(self, cell):
        name = self.take("name")
        pins = {}
        self.take("symbol", "(")
        while not self.accept(")"):
            self.take("symbol", ".")
            pin = self.take("name")
            self.take("symbol", "(")
            bits = []
            if self.accept("{"):
                while not self.accept("}"):
                    bits += self.reference()
                    self.accept(",")
            elif self.peek() != ("symbol", ")"):
                bits = self.reference()
            self.take("symbol", ")")
            pins[pin] = bits
            self.accept(",")
        self.take("symbol", ";")
        if name in self.instances:
            raise NetlistError(f"instance {name} twice")
        self.instances[name] = (cell, pins)


def model_outputs(paths):
    """Output pins of every module in the models."""
    outputs = {}
    for path in paths:
        text = open(path).read()
        for module in re.finditer(r"^\s*module\s+(\S+)\s*\((.*?)^\s*endmodule", text, re.S | re.M):
            names = outputs.setdefault(module.group(1), set())
            for line in re.finditer(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", module.group(2), re.M):
                names.update(part.strip() for part in line.group(1).split(","))
    return outputs


def base_name(cell):
    if not cell.startswith(KIT_PREFIX):
        return cell
    return re.sub(r"_\d+$", "", cell[len(KIT_PREFIX):])


class Design:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.drivers = {}        # bit -> (instance, pin) or ("port", bit)
        self.loads = {}          # bit -> [(instance, pin)]
        self.load_pins = set()
        self.cone_memo = {}
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[bit] = ("port", bit)
            else:
                self.loads.setdefault(bit, []).append(("port", bit))
        for name, (cell, pins) in netlist.instances.items():
            if cell not in outputs:
                raise NetlistError(f"no model for {cell} ({name})")
            for pin, bits in pins.items():
                for bit in bits:
                    if bit.startswith("'"):
                        continue
                    if pin in outputs[cell]:
                        if bit in self.drivers:
                            raise NetlistError(f"{bit} has two drivers")
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
                        self.load_pins.add((name, pin))

    def cell(self, name):
        return self.netlist.instances[name][0]

    def pin(self, name, pin):
        bits = self.netlist.instances[name][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def kind(self, name):
        cell, pins = self.netlist.instances[name]
        base = base_name(cell)
        if "SCD" in pins:
            return "scan"
        if "GCLK" in pins:
            return "gate"
        if BUFFERS.match(base):
            return "buffer"
        if INVERTERS.match(base):
            return "inverter"
        return "other"

    def source(self, bit, through_gates=False):
        """The port or pin behind a net, through buffers and inverters, with the number of inversions."""
        inversions = 0
        seen = set()
        while True:
            if bit.startswith("'"):
                return ("constant", bit[1:]), inversions
            if bit in seen or bit not in self.drivers:
                return None, inversions
            seen.add(bit)
            name, pin = self.drivers[bit]
            if name == "port":
                return ("port", pin), inversions
            if base_name(self.cell(name)) == "conb":
                return ("constant", "1" if pin == "HI" else "0"), inversions
            kind = self.kind(name)
            if kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                bit = self.pin(name, "A")
            elif kind == "gate" and through_gates:
                bit = self.pin(name, "CLK")
            else:
                return (name, pin), inversions
            if bit is None:
                return None, inversions

    def test_mode_source(self, bit):
        """The source of a net with scan_mode high, through buffers and the muxes that scan_mode selects."""
        while True:
            source, inversions = self.source(bit)
            if source is None or source[0] in ("port", "constant") or inversions:
                return source, inversions
            name = source[0]
            if not re.match(r"mux2$", base_name(self.cell(name))) \
                    or self.source(self.pin(name, "S") or "") != (("port", "scan_mode"), 0):
                return source, inversions
            bit = self.pin(name, "A1")
            if bit is None:
                return None, 0

    def cone(self, bit, clock_of):
        """Clocks and input ports in the combinational fan-in of a net."""
        memo = self.cone_memo
        pending = [(bit, False)]
        visiting = set()
        while pending:
            net, expanded = pending.pop()
            if net in memo:
                continue
            driver = self.drivers.get(net)
            if net.startswith("'") or driver is None:
                memo[net] = frozenset()
            elif driver[0] == "port":
                memo[net] = frozenset([("port", driver[1])])
            elif self.kind(driver[0]) == "scan":
                memo[net] = frozenset([("clock", clock_of.get(driver[0]))])
            elif not self.cell(driver[0]).startswith(KIT_PREFIX):
                clock_pin = "clk1" if driver[1].endswith("1") else "clk0"
                source, _ = self.source(self.pin(driver[0], clock_pin) or "", through_gates=True)
                memo[net] = frozenset([("clock", source[1] if source else None)])
            elif base_name(self.cell(driver[0])) == "conb":
                memo[net] = frozenset()
            else:
                inputs = [input_bit for pin, bits in self.netlist.instances[driver[0]][1].items()
                          if (driver[0], pin) in self.load_pins for input_bit in bits]
                if expanded:
                    visiting.discard(net)
                    memo[net] = frozenset().union(*(memo[input_bit] for input_bit in inputs))
                else:
                    if net in visiting:
                        raise NetlistError(f"combinational loop through {driver[0]}")
                    visiting.add(net)
                    pending.append((net, True))
                    pending += [(input_bit, False) for input_bit in inputs if input_bit not in memo]
        return memo[bit]

    def follow(self, index):
        """The flip-flops from scan_in[index] on, the inversions on the way, where it ends, and what stopped it."""
        chain = []
        inversions = 0
        bit = f"scan_in[{index}]"
        members = set()
        while True:
            sinks = self.scan_sinks(bit)
            if len(sinks) != 1:
                return chain, inversions, None, f"{len(sinks)} scan inputs after {chain[-1] if chain else bit}"
            name, _, count = sinks[0]
            inversions += count
            if name == "port":
                return chain, inversions, sinks[0][1], None
            if name in members:
                return chain, inversions, None, f"loop back to {name}"
            members.add(name)
            chain.append(name)
            bit = self.pin(name, "Q")
            if bit is None:
                return chain, inversions, None, f"{name} has no Q net"

    def scan_sinks(self, bit):
        """Scan inputs and scan_out ports that a net reaches through buffers and inverters."""
        sinks = []
        pending = [(bit, 0)]
        seen = set()
        while pending:
            bit, inversions = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for name, pin in self.loads.get(bit, []):
                if name == "port":
                    if pin.startswith("scan_out["):
                        sinks.append(("port", pin, inversions))
                    continue
                kind = self.kind(name)
                if kind in ("buffer", "inverter") and pin == "A":
                    output = self.pin(name, "X" if kind == "buffer" else "Y")
                    if output:
                        pending.append((output, inversions + (kind == "inverter")))
                elif kind == "scan" and pin == "SCD":
                    sinks.append((name, pin, inversions))
        return sinks


def cut_models(netlist_path, kit_path, out_path):
    cells = set(re.findall(r"^\s*(" + KIT_PREFIX + r"\w+)\s", open(netlist_path).read(), re.M))
    text = open(kit_path).read()
    blocks = []
    for cell in sorted(cells):
        guard = cell.upper() + "_V"
        match = re.search(r"^`ifndef " + guard + r"\n.*?^`endif  // " + guard + r"\n", text, re.S | re.M)
        if not match:
            print(f"FAIL models: {cell} not found in {kit_path}")
            return 1
        blocks.append(match.group(0))
    with open(out_path, "w") as handle:
        handle.write("".join(blocks))
    print(f"models: {len(blocks)} cells")
    return 0


def read_report(path):
    chains = {}
    for line in open(path):
        if not line.strip():
            continue
        match = re.match(r"^chain (\d+) clock (\S+) length (\d+) from (\S+) to (\S+)\s*$", line)
        if not match:
            raise NetlistError(f"{path}: cannot read {line.strip()!r}")
        index, clock, length, first, last = match.groups()
        chains[int(index)] = (clock, int(length), first.replace("\\", ""), last.replace("\\", ""))
    return chains


def trace(arguments):
    results = []

    def verdict(ok, item, detail):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")

    netlist = Netlist(arguments.netlist)
    design = Design(netlist, model_outputs(arguments.models))
    report = read_report(arguments.report)
    scan_flops = [name for name in netlist.instances if design.kind(name) == "scan"]
    gates = [name for name in netlist.instances if design.kind(name) == "gate"]

    # free spare flops, their clock tied off, stay off the chains until a
    # fix uses them
    free_spares = []
    for name in scan_flops:
        if name.startswith("spare_"):
            source, _ = design.source(design.pin(name, "CLK") or "", through_gates=True)
            if not source or source[0] != "port":
                free_spares.append(name)
    if free_spares:
        scan_flops = [name for name in scan_flops if name not in free_spares]
        print(f"note spares: {len(free_spares)} free spare flip-flops left out")
    print(f"netlist: {len(netlist.instances)} instances, {len(scan_flops)} scan flip-flops, {len(gates)} clock gates")

    # clock of every scan flip-flop
    clock_of = {}
    for name in scan_flops:
        source, inversions = design.source(design.pin(name, "CLK") or "", through_gates=True)
        clock_of[name] = source[1] if source and source[0] == "port" and inversions == 0 else None
    stray = [name for name, clock in clock_of.items() if clock not in CLOCKS]
    verdict(not stray, "clocks", f"{len(scan_flops) - len(stray)} flip-flops on clk or hclk without inversion"
            + (f", not so: {' '.join(stray[:5])}" if stray else ""))

    # scan enable at every flip-flop and clock gate
    bad_enable = []
    for name in scan_flops + gates:
        source, inversions = design.source(design.pin(name, "SCE") or "")
        if source != ("port", "scan_en") or inversions % 2:
            bad_enable.append(name)
    verdict(not bad_enable, "enable", f"{len(scan_flops) + len(gates) - len(bad_enable)} of "
            f"{len(scan_flops) + len(gates)} SCE pins on scan_en"
            + (f", not so: {' '.join(bad_enable[:5])}" if bad_enable else ""))

    # asynchronous set and reset in test mode
    total = 0
    uncontrolled = {}
    for name in scan_flops:
        for pin in ("RESET_B", "SET_B"):
            bit = design.pin(name, pin)
            if bit is None:
                continue
            total += 1
            source, inversions = design.test_mode_source(bit)
            if inversions or source not in [("port", port) for port in RESET_PORTS] + [("constant", "1")]:
                uncontrolled.setdefault(source[0] if source else "nothing", []).append(name)
    count = sum(len(names) for names in uncontrolled.values())
    verdict(not uncontrolled, "resets", f"{total - count} of {total} set and reset pins on rst_n or hrst_n"
            " with scan_mode high" + "".join(f", {len(names)} driven by {driver} ({names[0]} and others)"
                                             for driver, names in uncontrolled.items()))

    # first stages of synchronizers, by name and by structure
    named_first = {name for name in scan_flops if re.search(r"\.stage1(\[\d+\])?\$", name)}
    structural_first = set()
    for name in scan_flops:
        cone = set()
        for pin in ("D", "DE"):
            if design.pin(name, pin):
                cone |= design.cone(design.pin(name, pin), clock_of)
        reset_pin = design.pin(name, "RESET_B") or design.pin(name, "SET_B")
        reset, _ = design.source(reset_pin) if reset_pin else (None, 0)
        if cone:
            crossing = any(source in (("port", port) for port in RESET_PORTS)
                           or (source[0] == "clock" and source[1] != clock_of[name]) for source in cone)
        else:
            crossing = reset is not None and reset[0] == "port" and reset[1] in RESET_PORTS
        # a buffer or inverter that only leads to scan inputs (a hold buffer
        # of the chain) is no follower
        # the loads behind buffers count as the flop's own, since hold
        # repair may put a buffer between two stages
        followers = []
        pending = list(design.loads.get(design.pin(name, "Q"), []))
        while pending:
            load = pending.pop()
            if load[1] == "SCD":
                continue
            if load[0] != "port" and design.kind(load[0]) == "buffer" and load[1] == "A":
                pending.extend(design.loads.get(design.pin(load[0], "X"), []))
                continue
            followers.append(load)
        if crossing and len(followers) == 1 and followers[0][0] != "port" and followers[0][1] == "D" \
                and design.kind(followers[0][0]) == "scan" and clock_of[followers[0][0]] == clock_of[name]:
            structural_first.add(name)
    verdict(named_first and named_first == structural_first, "synchronizers",
            f"{len(named_first)} first stages by name, {len(structural_first)} by structure"
            + (f", differing: {' '.join(sorted(named_first ^ structural_first)[:5])}"
               if named_first != structural_first else ""))

    # chains, scan_in to scan_out
    placed = {}
    plusargs = []
    for index in range(CHAINS):
        chain, inversions, end, problem = design.follow(index)
        for name in chain:
            if name in placed and problem is None:
                problem = f"{name} already in chain {placed[name]}"
            placed.setdefault(name, index)
        clocks = sorted({str(clock_of[name]) for name in chain})
        expected = report.get(index)
        detail = f"length {len(chain)}, clock {','.join(clocks) or 'none'}, {inversions % 2 and 'inverting' or 'true'}"
        if problem:
            verdict(False, f"chain {index}", f"{detail}: {problem}")
            continue
        problems = []
        if end != f"scan_out[{index}]":
            problems.append(f"ends at {end}")
        if expected is None:
            problems.append("not in the report")
        elif (expected[0], expected[1], expected[2], expected[3]) != (clocks[0] if len(clocks) == 1 else None,
                                                                     len(chain), chain[0], chain[-1]):
            problems.append(f"report gives {expected[0]}, length {expected[1]}, {expected[2]} to {expected[3]}")
        if len(clocks) != 1:
            problems.append("mixes clocks")
        if chain[-1] in named_first | structural_first:
            problems.append(f"ends on synchronizer first stage {chain[-1]}")
        verdict(not problems, f"chain {index}", f"{detail}, last {chain[-1]}"
                + (": " + "; ".join(problems) if problems else ", as reported"))
        plusargs.append(f"+length{index}={len(chain)} +invert{index}={inversions % 2}"
                        f" +head{index}={int(clocks == ['hclk'])}")

    left_out = [name for name in scan_flops if name not in placed]
    verdict(not left_out, "coverage", f"{len(placed)} of {len(scan_flops)} scan flip-flops in a chain"
            + (f", left out: {' '.join(left_out[:5])}" if left_out else ""))
    plain = [name for name in netlist.instances
             if design.kind(name) == "other" and re.search(r"__e?df|__dl[xr]", design.cell(name))]
    verdict(not plain, "full scan", f"{len(plain)} flip-flops or latches without scan")

    with open(arguments.plusargs, "w") as handle:
        handle.write(" ".join(plusargs) + "\n")
    return 0 if all(results) and len(plusargs) == CHAINS else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("netlist")
    models.add_argument("kit")
    models.add_argument("out")
    chains = commands.add_parser("trace")
    chains.add_argument("netlist")
    chains.add_argument("models", nargs="+")
    chains.add_argument("--report", required=True)
    chains.add_argument("--plusargs", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "models":
            return cut_models(arguments.netlist, arguments.kit, arguments.out)
        return trace(arguments)
    except (NetlistError, OSError) as error:
        print(f"FAIL netlist: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
