"""Placed layouts for the project's checks: a DEF and the LEFs of its cells, read into plain tables."""
import glob
import os
import re
import sys

from flow_settings import SettingsError, level_settings


class LayoutError(Exception):
    pass


def fail(check, message):
    print("%s: FAIL %s" % (check, message))
    sys.exit(1)


def passed(check, message):
    print("%s: PASS %s" % (check, message))
    sys.exit(0)


def run(check, body):
    """Run a check; anything it cannot read or decide is a failure."""
    try:
        body()
    except (LayoutError, SettingsError, OSError, ValueError, KeyError, IndexError) as error:
        fail(check, "cannot run: %s" % error)


# Transforms of a point relative to the cell's centre, by DEF orientation
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Master:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}  # name -> {"direction", "use", "rects": [(layer, x1, y1, x2, y2)]}


def read_lefs(paths):
    masters = {}
    layers = []
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError("no LEF %s" % path)
        master = None
        pin = None
        layer = None
        in_tech_layer = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if master is None:
                    if line.startswith("LAYER "):
                        in_tech_layer = words[1]
                    elif key == "TYPE" and in_tech_layer and words[1] == "ROUTING":
                        if in_tech_layer not in layers:
                            layers.append(in_tech_layer)
                    elif line.startswith("END "):
                        in_tech_layer = None
                    if line.startswith("MACRO "):
                        master = Master(words[1])
                        masters[master.name] = master
                    continue
                if key == "CLASS" and pin is None:
                    master.cls = words[1]
                elif key == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif key == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "rects": []}
                    master.pins[words[1]] = pin
                elif key == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif key == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and pin is not None:
                    pin["rects"].append((layer,) + tuple(float(w) for w in words[1:5]))
                elif key == "OBS":
                    pin = None
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] in master.pins:
                        pin = None
                    elif words[1] == master.name:
                        master = None
                        pin = None
    return masters, layers


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")


class Pin:
    __slots__ = ("name", "net", "direction", "layer", "box")


class Layout:
    """A DEF with the LEF views of its masters. Lengths are in microns."""

    def __init__(self, def_path, lef_paths):
        if not os.path.isfile(def_path):
            raise LayoutError("no DEF %s" % def_path)
        self.masters, self.routing_layers = read_lefs(lef_paths)
        if not self.routing_layers:
            raise LayoutError("no routing layer in the LEFs")
        text = open(def_path).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise LayoutError("no UNITS in %s" % def_path)
        self.dbu = float(units.group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise LayoutError("no DIEAREA in %s" % def_path)
        self.die = tuple(int(v) / self.dbu for v in die.groups())
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.nets = self._nets(self._section(text, "NETS"))
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", self._section(text, "SPECIALNETS", True)))
        self.blockages = self._blockages(self._section(text, "BLOCKAGES", True))

    @staticmethod
    def _section(text, name, optional=False):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            if optional:
                return ""
            raise LayoutError("no %s section" % name)
        return match.group(1)

    @staticmethod
    def _statements(section):
        for statement in section.split(";"):
            words = statement.split()
            if words and words[0] == "-":
                yield words[1:]

    def _components(self, section):
        components = {}
        for words in self._statements(section):
            component = Component()
            component.name, component.master = words[0], words[1]
            component.status, component.x, component.y, component.orient = "UNPLACED", 0.0, 0.0, "N"
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    component.status = word
                    component.x = int(words[i + 2]) / self.dbu
                    component.y = int(words[i + 3]) / self.dbu
                    component.orient = words[i + 5]
            if component.master not in self.masters:
                raise LayoutError("no LEF for master %s of %s" % (component.master, component.name))
            components[component.name] = component
        return components

    def _pins(self, section):
        pins = {}
        for words in self._statements(section):
            pin = Pin()
            pin.name = words[0]
            pin.net = pin.direction = pin.layer = ""
            pin.box = None
            rect = None
            for i, word in enumerate(words):
                if word == "NET":
                    pin.net = words[i + 1]
                elif word == "DIRECTION":
                    pin.direction = words[i + 1]
                elif word == "LAYER":
                    pin.layer = words[i + 1]
                    numbers = [int(w) for w in words[i + 2:i + 10] if re.fullmatch(r"-?\d+", w)]
                    rect = [n / self.dbu for n in numbers[:4]]
                elif word in ("PLACED", "FIXED") and rect is not None:
                    x, y = int(words[i + 2]) / self.dbu, int(words[i + 3]) / self.dbu
                    pin.box = (x + rect[0], y + rect[1], x + rect[2], y + rect[3])
            pins[pin.name] = pin
        return pins

    def _nets(self, section):
        nets = {}
        for words in self._statements(section):
            name = words[0]
            terms = []
            # Connections come before the first '+'; a routed DEF's wiring follows it
            connections = " ".join(words[1:]).split(" + ")[0]
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                terms.append((match.group(1), match.group(2)))
            wires = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", " ".join(words[1:])))
            nets[name] = {"terms": terms, "layers": wires}
        return nets

    def _blockages(self, section):
        boxes = []
        for words in self._statements(section):
            if words[0] != "PLACEMENT":
                continue
            numbers = [int(w) / self.dbu for w in words if re.fullmatch(r"-?\d+", w)]
            boxes.append(tuple(numbers[-4:]))
        return boxes

    # Geometry
    def box(self, component):
        master = self.masters[component.master]
        if component.orient in ("N", "S", "FN", "FS"):
            width, height = master.width, master.height
        else:
            width, height = master.height, master.width
        return (component.x, component.y, component.x + width, component.y + height)

    def pin_side(self, component, pin_names):
        """Edge of the placed cell that the centre of the named pins lies towards."""
        master = self.masters[component.master]
        xs, ys = [], []
        for name in pin_names:
            for layer, x1, y1, x2, y2 in master.pins[name]["rects"]:
                xs.append((x1 + x2) / 2 - master.width / 2)
                ys.append((y1 + y2) / 2 - master.height / 2)
        if not xs:
            raise LayoutError("no pin shapes for %s" % component.master)
        x, y = ORIENT[component.orient](sum(xs) / len(xs), sum(ys) / len(ys))
        if abs(x) >= abs(y):
            return "east" if x > 0 else "west"
        return "north" if y > 0 else "south"

    def pin_edge(self, pin, tolerance=0.5):
        if pin.box is None:
            return "unplaced"
        x1, y1, x2, y2 = pin.box
        die_x1, die_y1, die_x2, die_y2 = self.die
        if y1 <= die_y1 + tolerance:
            return "south"
        if y2 >= die_y2 - tolerance:
            return "north"
        if x1 <= die_x1 + tolerance:
            return "west"
        if x2 >= die_x2 - tolerance:
            return "east"
        return "inside"

    def is_macro(self, component):
        return self.masters[component.master].cls == "BLOCK"

    def is_physical(self, component):
        master = self.masters[component.master]
        return master.cls in ("CORE WELLTAP", "ENDCAP") or master.name.startswith("TAPCELL") or \
            master.name.startswith("FILLER") or master.name.startswith("DECAP")

    def layer_index(self, layer):
        if layer not in self.routing_layers:
            raise LayoutError("unknown layer %s" % layer)
        return self.routing_layers.index(layer)


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name.replace("\\", ""))
    return int(match.group(1)) if match else -1


def bus_base(name):
    return re.sub(r"\[\d+\]$", "", name.replace("\\", ""))


def load(level, def_path):
    """Settings of the level and its layout with every LEF that the flow reads."""
    settings = level_settings(level)
    platform = settings.text("PLATFORM_DIR")
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(p for p in glob.glob(os.path.join(platform, "lef", "*.lef")) if not p.endswith("_tech_1x_201209.lef"))
    for extra in settings.get("ADDITIONAL_LEFS", "").split():
        if extra not in lefs:
            lefs.append(extra)
    return settings, Layout(def_path, lefs)
