"""Readers of the layout's DEF pins, an abstract LEF and the clock files of the views."""

import csv
import os
import re


class LayoutError(Exception):
    pass


class Pin:
    def __init__(self, name, direction, use):
        self.name = name
        self.direction = direction.lower()
        self.use = use.lower()
        self.shapes = []

    def add(self, layer, box):
        self.shapes.append((layer, tuple(round(value, 4) for value in box)))


class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.site = None
        self.pins = {}
        self.masters = set()

    def size_um(self):
        return (self.die[2] - self.die[0], self.die[3] - self.die[1])

    def edge(self, box):
        """The die edge that a pin shape touches, or 'core' for one inside."""
        left, bottom, right, top = box
        touching = []
        if abs(left - self.die[0]) < 1e-6:
            touching.append("west")
        if abs(right - self.die[2]) < 1e-6:
            touching.append("east")
        if abs(bottom - self.die[1]) < 1e-6:
            touching.append("south")
        if abs(top - self.die[3]) < 1e-6:
            touching.append("north")
        if len(touching) > 1:
            raise LayoutError(f"pin shape {box} touches {' and '.join(touching)}")
        return touching[0] if touching else "core"

    def pin_order(self):
        """Rows of pin, direction, edge, position, layer, offset, width and depth."""
        rows = []
        for pin in self.pins.values():
            for layer, box in pin.shapes:
                edge = self.edge(box)
                left, bottom, right, top = box
                if edge in ("north", "south") or (edge == "core" and top - bottom > right - left):
                    offset, width, depth = (left + right) / 2, right - left, top - bottom
                else:
                    offset, width, depth = (bottom + top) / 2, top - bottom, right - left
                rows.append([pin.name, pin.direction, edge, 0, layer, round(offset, 3), round(width, 3),
                             round(depth, 3)])
        order = {"west": 0, "north": 1, "east": 2, "south": 3, "core": 4}
        rows.sort(key=lambda row: (order[row[2]], row[5], row[4], row[0]))
        count = {}
        for row in rows:
            count[row[2]] = count.get(row[2], 0) + 1
            row[3] = count[row[2]]
        return rows


def read_def(path):
    """Die area, row site and pins of a DEF, which must end with END DESIGN."""
    design = Design()
    pin = None
    port = []
    in_pins = False
    in_components = False
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design.die = tuple(value / design.units for value in numbers[:4])
            elif words[0] == "ROW" and design.site is None:
                design.site = words[2]
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components:
                if words[0] == "-":
                    design.masters.add(words[2])
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                in_pins = False
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
                break
            elif in_pins:
                if words[0] == "-":
                    direction = re.search(r"\+ DIRECTION (\S+)", line)
                    use = re.search(r"\+ USE (\S+)", line)
                    pin = Pin(words[1], direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
                    design.pins[pin.name] = pin
                    port = []
                for match in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                    port.append((match[0], [int(value) for value in match[1:]]))
                placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if placed:
                    if placed.group(3) != "N":
                        raise LayoutError(f"{path}: pin {pin.name} is turned {placed.group(3)}, only N is read")
                    x, y = int(placed.group(1)), int(placed.group(2))
                    for layer, (x0, y0, x1, y1) in port:
                        pin.add(layer, ((x + x0) / design.units, (y + y0) / design.units,
                                        (x + x1) / design.units, (y + y1) / design.units))
                    port = []
    if not ended:
        raise LayoutError(f"{path} does not end with END DESIGN")
    if design.die is None or design.site is None or not design.pins:
        raise LayoutError(f"{path} has no die area, rows or pins")
    for item in design.pins.values():
        if not item.shapes:
            raise LayoutError(f"{path}: pin {item.name} has no placed shape")
    return design


def read_lef_macro(path, name="pdcch_frontend"):
    """Size, origin, symmetry, site, pins and obstructions of one macro of a LEF."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^MACRO {re.escape(name)}\n(.*?)^END {re.escape(name)}\b", text, re.S | re.M)
    if not match:
        raise LayoutError(f"{path} has no macro {name}")
    body = match.group(1)
    macro = {"pins": {}, "obstructions": {}}
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    symmetry = re.search(r"^\s*SYMMETRY ([^;]*);", body, re.M)
    site = re.search(r"^\s*SITE (\S+) ;", body, re.M)
    macro["size"] = (float(size.group(1)), float(size.group(2))) if size else None
    macro["origin"] = (float(origin.group(1)), float(origin.group(2))) if origin else None
    macro["symmetry"] = symmetry.group(1).split() if symmetry else []
    macro["site"] = site.group(1) if site else None
    for pin_match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        pin_body = pin_match.group(2)
        direction = re.search(r"DIRECTION (\S+) ;", pin_body)
        use = re.search(r"USE (\S+) ;", pin_body)
        pin = Pin(pin_match.group(1), direction.group(1) if direction else "", use.group(1) if use else "signal")
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pin.add(layer, tuple(float(value) for value in words[1:5]))
        macro["pins"][pin.name] = pin
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                macro["obstructions"].setdefault(layer, [])
            elif words[:1] == ["RECT"]:
                macro["obstructions"][layer].append(tuple(float(value) for value in words[1:5]))
    return macro


def read_clock_files(folder, corners):
    """{clock: {corner: row}} from the clocks_CORNER.tsv files of the views."""
    arrivals = {}
    for corner in corners:
        path = os.path.join(folder, f"clocks_{corner}.tsv")
        if not os.path.exists(path):
            raise LayoutError(f"missing {path}")
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                arrivals.setdefault(row["clock"], {})[corner] = row
    return arrivals
