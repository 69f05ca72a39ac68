"""Settings of a level's layout flow, read from its config.mk and the files that it includes."""
import os
import re

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
ASSIGNMENT = re.compile(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|\+=|:=|=)\s*(.*)$")


class SettingsError(Exception):
    pass


def _expand(text, values):
    def replace(match):
        return values.get(match.group(1), "")
    for _ in range(5):
        text = re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)", replace, text)
    return text


def _read(path, values):
    with open(path) as handle:
        lines = handle.read().replace("\\\n", " ").splitlines()
    for line in lines:
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if line.startswith("include "):
            included = _expand(line.split(None, 1)[1], values)
            if os.path.isfile(included):
                _read(included, values)
            continue
        match = ASSIGNMENT.match(line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = _expand(value.strip(), values)
        if operator == "?=" and name in values:
            continue
        if operator == "+=" and name in values:
            value = (values[name] + " " + value).strip()
        values[name] = value


def level_settings(level, root=ROOT):
    """All settings of the level's config.mk, with $(VAR) references resolved where known."""
    path = os.path.join(root, "flow", level, "config.mk")
    if not os.path.isfile(path):
        raise SettingsError("no flow settings at %s" % path)
    values = {"ROOT": root}
    _read(path, values)
    return Settings(level, values)


class Settings(dict):
    def __init__(self, level, values):
        super().__init__(values)
        self.level = level

    def text(self, name):
        if name not in self or self[name] == "":
            raise SettingsError("setting %s is missing for %s" % (name, self.level))
        return self[name]

    def number(self, name):
        try:
            return float(self.text(name))
        except ValueError:
            raise SettingsError("setting %s of %s is not a number: %r" % (name, self.level, self[name]))

    def numbers(self, name):
        try:
            return [float(word) for word in self.text(name).split()]
        except ValueError:
            raise SettingsError("setting %s of %s is not a list of numbers: %r" % (name, self.level, self[name]))
