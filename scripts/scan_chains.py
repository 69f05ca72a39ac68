#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced from scan_in to scan_out, for the scan shift simulation."""
import argparse
import re
import sys
from collections import defaultdict


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;:.=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

SCAN_FLOP = re.compile(r"^SDF[HL]")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(CK)?INV")
CLOCK_GATE = re.compile(r"^ICG")


class Instance:
    def __init__(self, master, name, start, end):
        self.master = master
        self.name = name
        self.span = (start, end)
        self.pins = {}  # pin bit -> net bit


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []  # (direction, name, msb, lsb)
        self.ranges = {}
        self.instances = {}
        self.aliases = []

    def port_bits(self, name):
        for direction, port, msb, lsb in self.ports:
            if port == name:
                return [bit_name(port, index) for index in span_indices(msb, lsb)]
        raise NetlistError("%s has no port %s" % (self.name, name))

    def direction(self, bit):
        base = bit.split("[")[0]
        for direction, port, msb, lsb in self.ports:
            if port == base:
                return direction
        return None


def bit_name(name, index):
    return name if index is None else "%s[%d]" % (name, index)


def span_indices(msb, lsb):
    if msb is None:
        return [None]
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def bit_index(bit):
    return int(bit.split("[")[1][:-1]) if "[" in bit else 0


def display(name):
    return name[1:] if name.startswith("\\") else name


# Parsing

class Tokens:
    def __init__(self, text):
        # Comments become blanks, so offsets still point into the original text
        text = COMMENT.sub(lambda match: " " * len(match.group(0)), text)
        self.items = [(match.group(0), match.start()) for match in TOKEN.finditer(text)]
        self.position = 0

    def peek(self):
        return self.items[self.position][0] if self.position < len(self.items) else None

    def offset(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("netlist ends early")
        word = self.items[self.position][0]
        if expected is not None and word != expected:
            raise NetlistError("expected %s, found %s near offset %d" % (expected, word, self.items[self.position][1]))
        self.position += 1
        return word

    def number(self):
        word = self.take()
        if not word.isdigit():
            raise NetlistError("expected a number, found %s" % word)
        return int(word)


def parse_range(tokens):
    if tokens.peek() != "[":
        return None, None
    tokens.take("[")
    msb = tokens.number()
    tokens.take(":")
    lsb = tokens.number()
    tokens.take("]")
    return msb, lsb


def parse_expression(tokens, module):
    """Bits of an expression, most significant first."""
    word = tokens.peek()
    if word == "{":
        tokens.take("{")
        bits = []
        while True:
            bits.extend(parse_expression(tokens, module))
            if tokens.peek() == ",":
                tokens.take(",")
                continue
            tokens.take("}")
            return bits
    if word == ")":
        return []
    tokens.take()
    if "'" in word:
        return constant_bits(word)
    if tokens.peek() == "[":
        tokens.take("[")
        msb = tokens.number()
        if tokens.peek() == ":":
            tokens.take(":")
            lsb = tokens.number()
            tokens.take("]")
            return [bit_name(word, index) for index in span_indices(msb, lsb)]
        tokens.take("]")
        return [bit_name(word, msb)]
    msb, lsb = module.ranges.get(word, (None, None))
    return [bit_name(word, index) for index in span_indices(msb, lsb)]


def constant_bits(word):
    width, value = word.split("'")
    value = value.lstrip("sS")
    radix, digits = value[0].lower(), value[1:].replace("_", "").lower()
    size = {"b": 1, "o": 3, "h": 4}.get(radix)
    if size is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * size if digit in "xz" else format(int(digit, 16), "0%db" % size) for digit in digits)
    width = int(width) if width else 32
    return ["1'b%s" % bit for bit in bits.rjust(width, "0")[-width:]]


def parse_module(tokens):
    tokens.take("module")
    module = Module(tokens.take())
    tokens.take("(")
    while tokens.peek() != ")":
        tokens.take()
    tokens.take(")")
    tokens.take(";")
    pending = []
    while True:
        start = tokens.offset()
        word = tokens.take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            msb, lsb = parse_range(tokens)
            while True:
                name = tokens.take()
                module.ranges[name] = (msb, lsb)
                if word != "wire":
                    module.ports.append((word, name, msb, lsb))
                if tokens.take() == ";":
                    break
        elif word == "assign":
            left = parse_expression(tokens, module)
            tokens.take("=")
            right = parse_expression(tokens, module)
            tokens.take(";")
            if len(left) != len(right):
                raise NetlistError("assign of %d bits from %d in %s" % (len(left), len(right), module.name))
            module.aliases.extend(zip(left, right))
        else:
            master = word
            if tokens.peek() == "#":
                raise NetlistError("parameters on instance of %s are not read" % master)
            name = tokens.take()
            tokens.take("(")
            connections = []
            while tokens.peek() != ")":
                tokens.take(".")
                pin = tokens.take()
                tokens.take("(")
                connections.append((pin, parse_expression(tokens, module)))
                tokens.take(")")
                if tokens.peek() == ",":
                    tokens.take(",")
            tokens.take(")")
            end = tokens.offset()
            tokens.take(";")
            instance = Instance(master, name, start, end)
            pending.append((instance, connections))
            module.instances[name] = instance
    return module, pending


def read_netlists(paths):
    modules = {}
    texts = {}
    waiting = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        tokens = Tokens(text)
        while tokens.peek() is not None:
            module, pending = parse_module(tokens)
            if module.name in modules:
                raise NetlistError("module %s defined twice" % module.name)
            modules[module.name] = module
            texts[module.name] = (path, text)
            waiting.append((module, pending))

    # Pins of a block instance are bits of the block's ports
    for module, pending in waiting:
        for instance, connections in pending:
            block = modules.get(instance.master)
            for pin, bits in connections:
                if block is not None:
                    names = block.port_bits(pin)
                elif len(bits) == 1:
                    names = [pin]
                else:
                    # A macro's bus is taken as [width-1:0]
                    names = [bit_name(pin, index) for index in range(len(bits) - 1, -1, -1)]
                if len(names) != len(bits):
                    raise NetlistError("%s pin %s: %d bits for %d" % (
                        display(instance.name), pin, len(bits), len(names)))
                for name, bit in zip(names, bits):
                    instance.pins[name] = bit
    return modules, texts


# Connectivity

class Connectivity:
    def __init__(self, module, modules):
        self.modules = modules
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for instance in module.instances.values():
            block = modules.get(instance.master)
            for pin, net in instance.pins.items():
                net = self.find(net)
                if block is not None:
                    output = block.direction(pin) == "output"
                else:
                    output = pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")
                (self.drivers if output else self.loads)[net].append((instance, pin))
        self.ports = defaultdict(list)
        for direction, name, msb, lsb in module.ports:
            for index in span_indices(msb, lsb):
                self.ports[self.find(bit_name(name, index))].append((direction, bit_name(name, index)))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def net(self, instance, pin):
        net = instance.pins.get(pin)
        return None if net is None else self.find(net)

    def reach(self, net, scan_in, scan_out):
        """Chain ends reached from a net through buffers and inverters, with the cells passed."""
        found = []
        todo = [(self.find(net), 0, 0)]
        seen = set()
        while todo:
            current, buffers, inverters = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for direction, name in self.ports[current]:
                if direction == "output" and name.split("[")[0] == scan_out:
                    found.append(("port", name, buffers, inverters))
            for instance, pin in self.loads[current]:
                master = instance.master
                if master in self.modules:
                    if pin.split("[")[0] == scan_in:
                        found.append(("block", (instance, pin), buffers, inverters))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, buffers, inverters))
                elif pin == "A" and self.net(instance, "Y") is not None:
                    if BUFFER.match(master):
                        todo.append((self.net(instance, "Y"), buffers + 1, inverters))
                    elif INVERTER.match(master):
                        todo.append((self.net(instance, "Y"), buffers, inverters + 1))
        return found

    def clock_of(self, instance):
        """The port that clocks a flip-flop, back through buffers, inverters and clock gates."""
        net = self.net(instance, "CLK")
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            inputs = [name for direction, name in self.ports[net] if direction == "input"]
            if inputs:
                return inputs[0]
            drivers = self.drivers[net]
            if len(drivers) != 1:
                return "?"
            driver, pin = drivers[0]
            if CLOCK_GATE.match(driver.master) and pin == "GCLK":
                net = self.net(driver, "CLK")
            elif (BUFFER.match(driver.master) or INVERTER.match(driver.master)) and pin == "Y":
                net = self.net(driver, "A")
            else:
                return "?"
        return "?"


class Chain:
    def __init__(self):
        self.length = 0
        self.inverted = 0
        self.flops = []  # own scan flip-flops in shift order
        self.blocks = []  # (instance name, block chain index)
        self.clocks = set()
        self.buffers = 0
        self.inverters = 0


class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.traced = {}
        self.problems = []

    def trace_module(self, name):
        if name in self.traced:
            return self.traced[name]
        module = self.modules.get(name)
        if module is None:
            raise NetlistError("no module %s in the netlists" % name)
        connectivity = Connectivity(module, self.modules)
        inputs = module.port_bits(self.scan_in)
        outputs = module.port_bits(self.scan_out)
        if len(inputs) != len(outputs):
            raise NetlistError("%s has %d scan inputs and %d scan outputs" % (name, len(inputs), len(outputs)))
        chains = {}
        on_chain = {}
        for bit in sorted(inputs, key=bit_index):
            index = bit_index(bit)
            chain = self.trace_chain(name, connectivity, bit, index, on_chain)
            if chain is not None:
                chains[index] = chain

        # Every scan flip-flop on a chain, no flip-flop without scan
        instances = module.instances.values()
        off_chain = [display(i.name) for i in instances if SCAN_FLOP.match(i.master) and i.name not in on_chain]
        plain = [display(i.name) for i in instances if PLAIN_FLOP.match(i.master)]
        if off_chain:
            self.problems.append("%s: %d scan flip-flops on no chain, such as %s" % (
                name, len(off_chain), ", ".join(off_chain[:3])))
        if plain:
            self.problems.append("%s: %d flip-flops without scan, such as %s" % (
                name, len(plain), ", ".join(plain[:3])))
        self.traced[name] = (chains, connectivity)
        return self.traced[name]

    def trace_chain(self, name, connectivity, port, index, on_chain):
        chain = Chain()
        label = "%s %s" % (name, port)
        net = connectivity.find(port)
        while True:
            ends = connectivity.reach(net, self.scan_in, self.scan_out)
            if len(ends) != 1:
                where = "after %d flip-flops" % chain.length
                if not ends:
                    self.problems.append("%s: chain breaks %s" % (label, where))
                else:
                    shown = ", ".join(describe(end) for end in ends[:4])
                    self.problems.append("%s: chain branches %s to %s" % (label, where, shown))
                return None
            kind, target, buffers, inverters = ends[0]
            chain.buffers += buffers
            chain.inverters += inverters
            chain.inverted ^= inverters & 1
            if kind == "port":
                if target != bit_name(self.scan_out, index):
                    self.problems.append("%s: chain ends at %s" % (label, target))
                    return None
                return chain
            if kind == "flop":
                if target.name in on_chain:
                    self.problems.append("%s: %s is also on chain %d" % (
                        label, display(target.name), on_chain[target.name]))
                    return None
                on_chain[target.name] = index
                chain.flops.append(target.name)
                chain.length += 1
                chain.inverted ^= 1
                chain.clocks.add(connectivity.clock_of(target))
                net = connectivity.net(target, "QN")
                if net is None:
                    self.problems.append("%s: %s drives no net" % (label, display(target.name)))
                    return None
                continue
            instance, pin = target
            block_index = bit_index(pin)
            block_chains, _ = self.trace_module(instance.master)
            inner = block_chains.get(block_index)
            if inner is None:
                self.problems.append("%s: chain %d of %s is broken" % (label, block_index, display(instance.name)))
                return None
            chain.blocks.append((instance.name, block_index))
            chain.length += inner.length
            chain.inverted ^= inner.inverted
            chain.buffers += inner.buffers
            chain.inverters += inner.inverters
            chain.clocks.update("%s in %s" % (clock, instance.master) for clock in inner.clocks)
            net = connectivity.net(instance, bit_name(self.scan_out, block_index))
            if net is None:
                self.problems.append("%s: %s %s is open" % (label, display(instance.name), self.scan_out))
                return None


def describe(end):
    kind, target = end[:2]
    if kind == "port":
        return target
    if kind == "flop":
        return display(target.name)
    return "%s.%s" % (display(target[0].name), target[1])


# Outputs

def write_report(path, top, netlists, chains, problems):
    lines = ["Scan chains of %s" % top, "Netlists: %s" % " ".join(netlists), ""]
    lines.append("%-6s %-7s %-9s %-8s %-10s %-16s %s" % ("Chain", "Length", "Polarity", "Buffers", "Inverters",
                                                        "Clock", "Through"))
    for index in sorted(chains):
        chain = chains[index]
        through = ", ".join("%s chain %d" % (display(name), block) for name, block in chain.blocks) or "-"
        lines.append("%-6d %-7d %-9s %-8d %-10d %-16s %s" % (
            index, chain.length, "inverted" if chain.inverted else "direct", chain.buffers, chain.inverters,
            ", ".join(sorted(chain.clocks)), through))
    lines.append("")
    for index in sorted(chains):
        chain = chains[index]
        if chain.flops:
            lines.append("Chain %d own flip-flops: first %s, last %s" % (
                index, display(chain.flops[0]), display(chain.flops[-1])))
    for problem in problems:
        lines.append("Problem: %s" % problem)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_bench(folder, top, module, chains, netlists, clocks, releases, scan_enable, scan_in, scan_out):
    count = len(chains)
    lengths = ", ".join(str(chains[index].length) for index in range(count))
    inverted = ", ".join("1'b%d" % chains[index].inverted for index in range(count))
    header = "// Generated by scripts/scan_chains.py from %s\n" % " ".join(netlists)
    with open("%s/scan_shift_chains.svh" % folder, "w") as handle:
        handle.write(header)
        handle.write('localparam string LEVEL = "%s";\n' % top)
        handle.write("localparam int CHAINS = %d;\n" % count)
        handle.write("localparam int LENGTH [CHAINS] = '{%s};\n" % lengths)
        handle.write("localparam bit INVERTED [CHAINS] = '{%s};\n" % inverted)

    connections = []
    for direction, name, msb, lsb in module.ports:
        if name in clocks or name in (scan_in, scan_out, scan_enable):
            value = name
        elif name in releases:
            value = "1'b1"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append("    .%s(%s)" % (name, value))
    with open("%s/scan_shift_dut.svh" % folder, "w") as handle:
        handle.write(header)
        handle.write("%s dut (\n%s\n);\n" % (top, ",\n".join(connections)))


# Broken copies for the simulation's own test

def break_netlist(args):
    modules, texts = read_netlists([args.netlist])
    tracer = Tracer(modules, args.scan_in, args.scan_out)
    chains, _ = tracer.trace_module(args.top)
    if tracer.problems:
        raise NetlistError("the netlist to break is broken already: %s" % tracer.problems[0])
    text = texts[args.top][1]
    module = modules[args.top]
    edits = []
    flops = [module.instances[chains[index].flops[position]] for index, position in zip(args.chains, args.positions)]
    if args.fault == "swap":
        # Hops at different places trade scan inputs, so one chain gets shorter and the other longer
        first, second = flops[:2]
        edits.append((first, "SI", second.pins["SI"]))
        edits.append((second, "SI", first.pins["SI"]))
        note = "%s (chain %d) and %s (chain %d) trade scan inputs" % (
            display(first.name), args.chains[0], display(second.name), args.chains[1])
    else:
        edits.append((flops[0], "SE", "1'b0"))
        note = "%s (chain %d) has its scan enable tied low" % (display(flops[0].name), args.chains[0])

    pieces = []
    cursor = 0
    for instance, pin, net in sorted(edits, key=lambda edit: edit[0].span[0]):
        start, end = instance.span
        statement = text[start:end]
        changed, count = re.subn(r"\.%s\s*\([^()]*\)" % pin, ".%s(%s)" % (pin, net), statement)
        if count != 1:
            raise NetlistError("no single %s pin on %s" % (pin, display(instance.name)))
        pieces.append(text[cursor:start])
        pieces.append(changed)
        cursor = end
    pieces.append(text[cursor:])
    with open(args.out, "w") as handle:
        handle.write("".join(pieces))
    print("scan_chains: %s in %s" % (note, args.out))


def trace(args):
    modules, _ = read_netlists(args.netlist)
    tracer = Tracer(modules, args.scan_in, args.scan_out)
    chains, _ = tracer.trace_module(args.top)
    write_report(args.report, args.top, args.netlist, chains, tracer.problems)
    if tracer.problems:
        for problem in tracer.problems[:20]:
            print("scan_chains: %s" % problem)
        print("scan_chains: FAIL %s, %d problems" % (args.top, len(tracer.problems)))
        return 1
    width = len(modules[args.top].port_bits(args.scan_in))
    if sorted(chains) != list(range(width)):
        print("scan_chains: FAIL %s, chains %s of %d" % (args.top, sorted(chains), width))
        return 1
    write_bench(args.bench, args.top, modules[args.top], chains, args.netlist, args.clock, args.release,
                args.scan_enable, args.scan_in, args.scan_out)
    print("scan_chains: PASS %s, %d chains, %d to %d flip-flops" % (
        args.top, len(chains), min(c.length for c in chains.values()), max(c.length for c in chains.values())))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("netlist", nargs="+")
    trace_parser.add_argument("--top", required=True)
    trace_parser.add_argument("--report", required=True)
    trace_parser.add_argument("--bench", required=True, help="folder of the bench's include files")
    trace_parser.add_argument("--clock", action="append", default=[])
    trace_parser.add_argument("--release", action="append", default=[], help="reset input held inactive (high)")
    trace_parser.add_argument("--scan-enable", default="scan_en")

    break_parser = commands.add_parser("break")
    break_parser.add_argument("netlist")
    break_parser.add_argument("--top", required=True)
    break_parser.add_argument("--out", required=True)
    break_parser.add_argument("--fault", choices=("swap", "enable"), required=True)
    break_parser.add_argument("--chains", type=int, nargs="+", required=True)
    break_parser.add_argument("--positions", type=int, nargs="+", required=True, help="flip-flop in each chain, from 0")

    for sub in (trace_parser, break_parser):
        sub.add_argument("--scan-in", default="scan_in")
        sub.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args()

    try:
        if args.command == "trace":
            return trace(args)
        break_netlist(args)
        return 0
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print("scan_chains: FAIL cannot run: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
