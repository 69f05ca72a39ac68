#!/usr/bin/env python3
"""Scan chains: every flip-flop a scan flip-flop on exactly one chain, one clock a chain, no chain across a lane."""
import argparse
import fnmatch
import re
from collections import defaultdict

from layout_db import LayoutError, bus_base, bus_index, fail, load, passed, run

CHECK = "check_scan"
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
BALANCE = 1.1


class Netlist:
    def __init__(self, layout):
        self.layout = layout
        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for name, net in layout.nets.items():
            for owner, pin in net["terms"]:
                if owner == "PIN":
                    port = layout.pins.get(pin)
                    if port is None:
                        raise LayoutError("net %s names no port %s" % (name, pin))
                    if port.direction == "INPUT":
                        self.driver[name] = ("PIN", pin)
                    else:
                        self.loads[name].append(("PIN", pin))
                    continue
                component = layout.components.get(owner)
                if component is None:
                    raise LayoutError("net %s names no component %s" % (name, owner))
                self.net_of[(owner, pin)] = name
                direction = layout.masters[component.master].pins[pin]["direction"]
                if direction == "OUTPUT":
                    self.driver[name] = (owner, pin)
                else:
                    self.loads[name].append((owner, pin))

    def master(self, owner):
        return self.layout.masters[self.layout.components[owner].master]

    def passes(self, owner):
        """A buffer or inverter: one signal input, one output, no state."""
        master = self.master(owner)
        if SEQUENTIAL.match(master.name) or master.cls == "BLOCK":
            return None
        signals = [(name, pin["direction"]) for name, pin in master.pins.items() if pin["use"] not in ("POWER", "GROUND")]
        inputs = [name for name, direction in signals if direction == "INPUT"]
        outputs = [name for name, direction in signals if direction == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0], outputs[0]
        return None

    def reach(self, net):
        """Loads reached from a net through buffers and inverters."""
        found = []
        todo = [net]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.loads.get(current, []):
                through = None if owner == "PIN" else self.passes(owner)
                if through and through[0] == pin:
                    output = self.net_of.get((owner, through[1]))
                    if output:
                        todo.append(output)
                else:
                    found.append((owner, pin))
        return found

    def source(self, net):
        """The driver of a net, back through buffers, inverters and clock gates."""
        seen = set()
        while net and net not in seen:
            seen.add(net)
            owner, pin = self.driver.get(net, (None, None))
            if owner is None or owner == "PIN":
                return owner, pin
            master = self.master(owner)
            if master.name.startswith("ICG"):
                net = self.net_of.get((owner, "CLK"))
                continue
            through = self.passes(owner)
            if not through:
                return owner, pin
            net = self.net_of.get((owner, through[0]))
        return None, None


def check(level, def_path):
    settings, layout = load(level, def_path)
    netlist = Netlist(layout)
    avoid_last = settings.text("SCAN_AVOID_LAST")
    problems = []

    plain = [c.name for c in layout.components.values() if re.match(r"^DFF", c.master)]
    if plain:
        problems.append("%d flip-flops without scan, such as %s" % (len(plain), plain[:3]))
    scan_flops = {c.name for c in layout.components.values() if c.master.startswith("SDF")}
    if not scan_flops:
        fail(CHECK, "%s has no scan flip-flop" % level)

    scan_in = sorted((name for name in layout.pins if bus_base(name) == "scan_in"), key=bus_index)
    lanes = {}
    for component in layout.components.values():
        if component.master == "rp_lane":
            lanes[component.name] = int(re.search(r"\[(\d+)\\?\]", component.name).group(1))

    on_chain = {}
    chains = []
    for port in scan_in:
        index = bus_index(port)
        out_port = "scan_out[%d]" % index
        if out_port not in layout.pins:
            problems.append("no %s for %s" % (out_port, port))
            continue
        net = layout.pins[port].net
        targets = netlist.reach(net) if net else []

        # A bit that goes to a lane passes straight through it: scan_in[8j+i] to lane j's chain i.
        block_targets = [(o, p) for o, p in targets if o in lanes]
        if block_targets:
            owner, pin = block_targets[0]
            wanted = (8 * lanes[owner] + bus_index(pin), "scan_in")
            if len(targets) != 1 or (index, "scan_in") != wanted:
                problems.append("%s reaches %s" % (port, targets[:3]))
            back = netlist.source(layout.pins[out_port].net)
            if back != (owner, "scan_out[%d]" % bus_index(pin)):
                problems.append("%s comes from %s, not %s" % (out_port, back, owner))
            continue

        length = 0
        clocks = set()
        last = None
        while True:
            flops = [(o, p) for o, p in targets if o in scan_flops and p == "SI"]
            ends = [(o, p) for o, p in targets if o == "PIN" and p == out_port]
            if ends and not flops:
                break
            if len(flops) != 1:
                problems.append("%s branches or breaks after %d flip-flops (%d next)" % (port, length, len(flops)))
                break
            flop = flops[0][0]
            if flop in on_chain:
                problems.append("%s on chains %s and %s" % (flop, on_chain[flop], port))
                break
            on_chain[flop] = port
            length += 1
            clocks.add(netlist.source(netlist.net_of.get((flop, "CLK"))))
            last = flop
            net = netlist.net_of.get((flop, "QN"))
            targets = netlist.reach(net) if net else []
        if length == 0:
            problems.append("%s holds no flip-flop" % port)
            continue
        if len(clocks) != 1:
            problems.append("%s mixes clocks %s" % (port, sorted(str(c) for c in clocks)))
        if fnmatch.fnmatchcase(last.replace("\\", ""), avoid_last):
            problems.append("%s ends on %s" % (port, last))
        chains.append((port, length, sorted(clocks)[0][1]))

    missed = scan_flops - set(on_chain)
    if missed:
        problems.append("%d scan flip-flops on no chain, such as %s" % (len(missed), sorted(missed)[:3]))
    if len(chains) != int(settings.number("SCAN_CHAINS")):
        problems.append("%d chains of the level's own, %d expected" % (len(chains), settings.number("SCAN_CHAINS")))

    by_clock = defaultdict(list)
    for port, length, clock in chains:
        by_clock[clock].append(length)
    for clock, lengths in by_clock.items():
        if max(lengths) > BALANCE * min(lengths):
            problems.append("%s chains of %d to %d flip-flops" % (clock, min(lengths), max(lengths)))

    enable = layout.pins[settings.text("SCAN_ENABLE_PORT")].net
    enabled = {owner for owner, pin in netlist.reach(enable) if pin == "SE"}
    gates = {c.name for c in layout.components.values() if c.master.startswith("ICG")}
    unenabled = (scan_flops | gates) - enabled
    if unenabled:
        problems.append("%d SE pins not on the scan enable, such as %s" % (len(unenabled), sorted(unenabled)[:3]))

    if problems:
        fail(CHECK, "%s: %d problems; %s" % (level, len(problems), "; ".join(problems[:8])))
    summary = ", ".join("%s %d chains of %d to %d" % (clock, len(l), min(l), max(l)) for clock, l in sorted(by_clock.items()))
    passed(CHECK, "%s: %d scan flip-flops, %s, %d lane bits through; scan enable on every SE pin"
           % (level, len(scan_flops), summary, len(scan_in) - len(chains)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["rp_lane", "subiaco_rp"])
    parser.add_argument("def_path")
    args = parser.parse_args()
    run(CHECK, lambda: check(args.level, args.def_path))


if __name__ == "__main__":
    main()
