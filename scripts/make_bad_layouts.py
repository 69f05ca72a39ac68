#!/usr/bin/env python3
"""Bad copies of the placed layouts, one fault each, on which every layout check must fail."""
import argparse
import os
import re
import sys


def statements(text, section):
    """Start and end offsets of each statement in a DEF section, with its name."""
    match = re.search(r"^%s\s+\d+\s*;\n(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        sys.exit("make_bad_layouts: no %s section" % section)
    start = match.start(1)
    for statement in re.finditer(r"-\s+(\S+)[^;]*;", match.group(1)):
        yield statement.group(1), start + statement.start(), start + statement.end()


def edit(text, section, name, change):
    for found, start, end in statements(text, section):
        if found == name:
            new = change(text[start:end])
            if new == text[start:end]:
                sys.exit("make_bad_layouts: %s %s was not changed" % (section, name))
            return text[:start] + new + text[end:]
    sys.exit("make_bad_layouts: no %s %s" % (section, name))


def location(statement):
    match = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    return int(match.group(2)), int(match.group(3))


def move(dx=0, dy=0, to=None):
    def change(statement):
        x, y = location(statement)
        nx, ny = to if to else (x + dx, y + dy)
        return re.sub(r"(PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)", r"\1 ( %d %d )" % (nx, ny), statement, count=1)
    return change


def component(text, pattern):
    for name, start, end in statements(text, "COMPONENTS"):
        if re.search(pattern, text[start:end]):
            return name, text[start:end]
    sys.exit("make_bad_layouts: no component like %s" % pattern)


def lane_faults(text):
    faults = {}
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # A north pin moved to the south edge
    faults["pins"] = edit(text, "PINS", "cfg_pause", lambda s: move(to=(location(s)[0], 0))(s))

    # A west-column SRAM turned back to R0, its pins facing the core edge
    name, _ = component(text, r"fakeram_256x64 \+ (FIXED|PLACED) \(.*\) FN")
    faults["macros"] = edit(text, "COMPONENTS", name, lambda s: re.sub(r"\) FN ;", ") N ;", s))

    # A standard cell dropped into the halo just east of that SRAM
    _, sram = component(text, r"fakeram_256x64 ")
    x, y = location(sram)
    cell, _ = component(text, r"SDFHx1_ASAP7_75t_R \+ PLACED")
    faults["keepouts"] = edit(text, "COMPONENTS", cell, move(to=(x + int(17.72 * dbu), y + 10 * dbu)))

    # A signal pin on a layer above the lane's top routing layer
    faults["layers"] = edit(text, "PINS", "reb_cnt_read", lambda s: s.replace("LAYER M5", "LAYER M7"))

    # One link of a chain taken out
    net = next(n for n, start, end in statements(text, "NETS") if re.search(r"\(\s*\S+\s+SI\s*\)", text[start:end]))
    faults["scan"] = edit(text, "NETS", net, lambda s: re.sub(r"\(\s*\S+\s+SI\s*\)", "", s, count=1))
    return faults


def lane_floorplan_faults(text):
    # Every fourth standard cell taken out, so the starting utilization falls
    kept = []
    count = 0
    for line in text.split("\n"):
        if re.match(r"\s*- \S+ \S+_ASAP7_75t_[RL] ", line) and "TAPCELL" not in line:
            count += 1
            if count % 4 == 0:
                continue
        kept.append(line)
    return {"utilization": "\n".join(kept)}


def top_faults(text):
    faults = {}
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Two tuple pins swapped on the south edge
    first = [location(s) for n, a, b in statements(text, "PINS") for s in [text[a:b]] if n == "tin_key[0]"][0]
    second = [location(s) for n, a, b in statements(text, "PINS") for s in [text[a:b]] if n == "tin_key[8]"][0]
    swapped = edit(text, "PINS", "tin_key[0]", move(to=second))
    faults["pins"] = edit(swapped, "PINS", "tin_key[8]", move(to=first))

    # Lane 3 moved 5 um east, which widens the channel west of it beyond 12 um
    lane, _ = component(text, r"\[3\\?\]\S* rp_lane ")
    faults["channels"] = edit(text, "COMPONENTS", lane, move(dx=5 * dbu))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lane_placed")
    parser.add_argument("lane_floorplan")
    parser.add_argument("top_placed")
    parser.add_argument("out_dir")
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)
    jobs = [("rp_lane", lane_faults, args.lane_placed), ("rp_lane", lane_floorplan_faults, args.lane_floorplan),
            ("subiaco_rp", top_faults, args.top_placed)]
    for level, faults, source in jobs:
        with open(source) as handle:
            text = handle.read()
        for check, bad in faults(text).items():
            path = os.path.join(args.out_dir, "%s_%s.def" % (level, check))
            with open(path, "w") as handle:
                handle.write(bad)
            print(path)


if __name__ == "__main__":
    main()
