import os
import re

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MACRO_MASTERS = ["RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist",
                 "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
                 "RM_IHPSG13_2P_512x32_c2_bm_bist"]
LEFS = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + \
       [os.path.join(KIT, "sg13g2_sram", "lef", master + ".lef") for master in MACRO_MASTERS]

# Fill, decap and tap cells
FILLER_CLASSES = {"CORE SPACER", "CORE WELLTAP", "ENDCAP"}
FILLER_NAMES = re.compile(r"sg13g2_(fill|decap|tap)")


class LayoutError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_macro(self):
        return self.kind == "BLOCK"

    @property
    def is_filler(self):
        return self.kind in FILLER_CLASSES or FILLER_NAMES.match(self.name) is not None


def read_lef(paths=LEFS):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError(f"missing {path}")
        master = None
        pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and master is None and line.split() == words[:2]:
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:])
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    for master in masters.values():
        if master.kind is None or master.width is None:
            raise LayoutError(f"LEF macro {master.name} has no class or size")
    return masters


class Component:
    __slots__ = ("name", "master", "x", "y", "orientation")

    def __init__(self, name, master, x, y, orientation):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orientation = orientation

    @property
    def centre(self):
        # Rows are N, S, FN or FS, so the footprint keeps the master's width and height.
        return self.x + self.master.width / 2.0, self.y + self.master.height / 2.0


class Layout:
    def __init__(self, path, masters):
        if not os.path.isfile(path):
            raise LayoutError(f"missing {path}")
        self.path = path
        self.masters = masters
        self.scale = None
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.read(path)
        self.core = (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                     max(row[2] for row in self.rows), max(row[3] for row in self.rows))
        x0, y0, x1, y1 = self.die
        if self.core[0] < x0 or self.core[1] < y0 or self.core[2] > x1 or self.core[3] > y1:
            raise LayoutError(f"the rows {self.core} reach outside the die {self.die}")

    def microns(self, value):
        return int(value) / self.scale

    def read(self, path):
        section = None
        expected = {}
        statement = []
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                words = line.split()
                if not words:
                    continue
                try:
                    if section is None:
                        section = self.header(words, expected)
                        continue
                    if words[0] == "END" and len(words) == 2 and words[1] == section:
                        if statement:
                            raise LayoutError(f"{section} ends inside a statement")
                        section = None
                        continue
                    if section not in ("COMPONENTS", "PINS", "NETS"):
                        continue
                    if section == "NETS" and statement and statement[-1] == "+":
                        # Skip the routing
                        if words[-1] == ";":
                            self.statement(section, statement)
                            statement = []
                        continue
                    if not statement and words[0] != "-":
                        raise LayoutError(f"a {section} statement starts with {words[0]}")
                    for word in words:
                        if word == ";":
                            self.statement(section, statement)
                            statement = []
                        elif statement and statement[-1] == "+" and section == "NETS":
                            continue
                        else:
                            statement.append(word)
                except (LayoutError, ValueError, IndexError, KeyError) as error:
                    raise LayoutError(f"{path}:{number}: {error}") from None
        if section is not None:
            raise LayoutError(f"{path} ends inside {section}")
        if self.scale is None or self.die is None or not self.rows:
            raise LayoutError(f"{path} has no units, die area or rows")
        counts = {"COMPONENTS": len(self.components), "PINS": len(self.ports), "NETS": len(self.nets)}
        for name, count in expected.items():
            if counts[name] != count:
                raise LayoutError(f"{path} declares {count} {name} but holds {counts[name]}")

    def header(self, words, expected):
        if words[0] == "UNITS":
            self.scale = float(words[3])
        elif words[0] == "DIEAREA":
            if len(words) != 10:
                raise LayoutError("the die area is not a rectangle")
            self.die = (self.microns(words[2]), self.microns(words[3]),
                        self.microns(words[6]), self.microns(words[7]))
        elif words[0] == "ROW":
            x, y = self.microns(words[3]), self.microns(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = self.microns(words[11])
            if words[2] not in self.masters:
                raise LayoutError(f"row site {words[2]} is in no LEF")
            height = self.masters[words[2]].height
            self.rows.append((x, y, x + count_x * step_x, y + count_y * height))
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            expected[words[0]] = int(words[1])
            return words[0]
        elif words[0] in ("VIAS", "NONDEFAULTRULES", "BLOCKAGES", "SPECIALNETS", "GROUPS", "REGIONS",
                          "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES"):
            return words[0]
        elif words[0] == "END" and words[1:] == ["DESIGN"]:
            return None
        elif words[0] not in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID"):
            raise LayoutError(f"unknown statement {words[0]}")
        return None

    def statement(self, section, words):
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            if master not in self.masters:
                raise LayoutError(f"{name} is a {master}, which no LEF holds")
            if "PLACED" in words:
                at = words.index("PLACED")
            elif "FIXED" in words:
                at = words.index("FIXED")
            else:
                raise LayoutError(f"{name} is not placed")
            if words[at + 1] != "(" or words[at + 4] != ")":
                raise LayoutError(f"{name} has no location")
            self.components[name] = Component(name, self.masters[master], self.microns(words[at + 2]),
                                              self.microns(words[at + 3]), words[at + 5])
        elif section == "PINS":
            name = words[1]
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            self.ports[name] = direction
        elif section == "NETS":
            name = words[1]
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                if words[index + 3] != ")":
                    raise LayoutError(f"net {name} has a connection of more than two words")
                inst = words[index + 1]
                if inst != "PIN" and inst not in self.components:
                    raise LayoutError(f"net {name} reaches {inst}, which is no component")
                connections.append((inst, words[index + 2]))
                index += 4
            if index < len(words) and words[index] != "+":
                raise LayoutError(f"net {name} has {words[index]} among its connections")
            self.nets[name] = connections

    # CONNECTIVITY
    def pin_nets(self):
        nets = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                nets[(inst, pin)] = net
        return nets

    def direction(self, inst, pin):
        if inst == "PIN":
            return self.ports.get(pin)
        return self.components[inst].master.pins.get(pin)

    def driver(self, net):
        drivers = []
        for inst, pin in self.nets[net]:
            direction = self.direction(inst, pin)
            if (inst == "PIN" and direction == "INPUT") or (inst != "PIN" and direction == "OUTPUT"):
                drivers.append((inst, pin))
        if len(drivers) != 1:
            raise LayoutError(f"net {net} has {len(drivers)} drivers")
        return drivers[0]


def load(path):
    masters = read_lef()
    return Layout(path, masters)
