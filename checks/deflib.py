# ===========================================================================
# deflib.py - minimal DEF and LEF readers for the target checks
# ===========================================================================
import re


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.cls = {}
        self.outputs = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    self.cls[name] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    self.outputs.setdefault(name, set()).add(pin)
                elif name and words[0] == "SIZE":
                    self.size[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None


# Centre of a pin's first shape, turned by the pin's orientation
def pin_centre(shape, place, units):
    x = (int(shape.group(1)) + int(shape.group(3))) / 2
    y = (int(shape.group(2)) + int(shape.group(4))) / 2
    turned = {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
              "FN": (-x, y), "FW": (y, x), "FS": (x, -y), "FE": (-y, -x)}
    if place.group(4) not in turned:
        raise ValueError(f"pin orientation {place.group(4)}")
    dx, dy = turned[place.group(4)]
    return ((int(place.group(2)) + dx) / units, (int(place.group(3)) + dy) / units)


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.rows = []
        self.blockages = []
        self.nets = {}
        self._read(path)

    def _read(self, path):
        text = open(path).read()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        if units:
            self.units = float(units.group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise ValueError(f"{path}: no DIEAREA")
        self.die = tuple(int(value) / self.units for value in die.groups())

        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
            self.rows.append((site, int(x) / self.units, int(y) / self.units, int(count_x), int(step_x) / self.units))

        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError(f"{path}: no COMPONENTS section")
        for entry in section.group(2).split(";"):
            entry = entry.strip()
            if not entry.startswith("-"):
                continue
            words = entry.split()
            name = words[1].replace("\\", "")
            master = words[2]
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", entry)
            record = {"master": master, "placed": None, "orient": None, "halo": None}
            if place:
                record["placed"] = (int(place.group(2)) / self.units, int(place.group(3)) / self.units)
                record["orient"] = place.group(4)
            if halo:
                record["halo"] = tuple(int(value) / self.units for value in halo.groups())
            self.components[name] = record

        section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
        if not section:
            raise ValueError(f"{path}: no PINS section")
        for entry in section.group(2).split(";\n"):
            entry = entry.strip()
            if not entry.startswith("-"):
                continue
            name = entry.split()[1].replace("\\", "")
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            shape = re.search(r"\+\s+LAYER\s+\S+[^(+;]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
            use = re.search(r"\+\s+USE\s+(\S+)", entry)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
                "centre": pin_centre(shape, place, self.units) if shape and place else None,
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
            }

        section = re.search(r"^BLOCKAGES\s+(\d+)\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
        if section:
            for entry in section.group(2).split(";"):
                box = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                if box and "PLACEMENT" in entry:
                    self.blockages.append(tuple(int(value) / self.units for value in box.groups()))

        section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
        if not section:
            raise ValueError(f"{path}: no NETS section")
        for entry in section.group(2).split(";\n"):
            entry = entry.strip()
            if not entry.startswith("-"):
                continue
            name = entry.split()[1].replace("\\", "")
            head = entry.split("+")[0]
            self.nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
