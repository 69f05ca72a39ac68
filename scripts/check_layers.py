#!/usr/bin/env python3
"""Routing layers: the flow's limits match the specification's, and pins, wires and straps keep to them."""
import argparse
import os
import tomllib

from flow_settings import ROOT
from layout_db import fail, load, passed, run

CHECK = "check_layers"

# Power grid of each level: layers that its straps must use, and the layer of its supply pins
SUPPLY = {
    "rp_lane": {"layers": {"M1", "M2", "M5", "M6"}, "pins": "M6"},
    "subiaco_rp": {"layers": {"M1", "M2", "M7", "M8", "M9"}, "pins": "M9"},
}


def check(level, def_path):
    settings, layout = load(level, def_path)
    with open(os.path.join(ROOT, "signoff", level + ".limits.toml"), "rb") as limits_file:
        top_layer = tomllib.load(limits_file)["routing"]["top_layer"]
    problems = []

    if settings.text("MAX_ROUTING_LAYER") != top_layer:
        problems.append("the flow routes up to %s, the limit is %s" % (settings.text("MAX_ROUTING_LAYER"), top_layer))
    top = layout.layer_index(top_layer)
    if layout.layer_index(settings.text("MIN_ROUTING_LAYER")) > top:
        problems.append("MIN_ROUTING_LAYER above the top layer")

    supply_pins = {"VDD", "VSS"}
    for name in sorted(supply_pins - set(layout.pins)):
        problems.append("no supply pin %s" % name)
    for name, pin in layout.pins.items():
        if name in supply_pins:
            if pin.layer != SUPPLY[level]["pins"]:
                problems.append("supply pin %s on %s, not %s" % (name, pin.layer, SUPPLY[level]["pins"]))
        elif layout.layer_index(pin.layer) > top:
            problems.append("pin %s on %s" % (name, pin.layer))
    for name, net in layout.nets.items():
        high = [layer for layer in net["layers"] if layout.layer_index(layer) > top]
        if high:
            problems.append("net %s routed on %s" % (name, ",".join(sorted(high))))

    missing = SUPPLY[level]["layers"] - layout.special_layers
    if missing:
        problems.append("no power straps on %s" % ",".join(sorted(missing)))
    if level == "rp_lane":
        high = [layer for layer in layout.special_layers if layout.layer_index(layer) > top]
        if high:
            problems.append("lane power on %s, above %s" % (",".join(sorted(high)), top_layer))

    if problems:
        fail(CHECK, "%s: %d problems; %s" % (level, len(problems), "; ".join(problems[:8])))
    passed(CHECK, "%s: signals %s to %s, power on %s, supply pins on %s"
           % (level, settings.text("MIN_ROUTING_LAYER"), top_layer, ",".join(sorted(layout.special_layers)),
              SUPPLY[level]["pins"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["rp_lane", "subiaco_rp"])
    parser.add_argument("def_path")
    args = parser.parse_args()
    run(CHECK, lambda: check(args.level, args.def_path))


if __name__ == "__main__":
    main()
