import re

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
STATUSES = ("PLACED", "FIXED", "COVER")


class PinError(Exception):
    pass


def tokens(text):
    return re.findall(r'"[^"]*"|[()]|[^\s()]+', text)


def absolute(rect, location, orient):
    if orient not in ORIENTATIONS:
        raise PinError(f"unknown orientation {orient}")
    turn = ORIENTATIONS[orient]
    (ax, ay), (bx, by) = turn(rect[0], rect[1]), turn(rect[2], rect[3])
    x, y = location
    return (min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# DEF

def point(words, position):
    if words[position] != "(" or words[position + 3] != ")":
        raise PinError(f"cannot read point {' '.join(words[position:position + 4])}")
    return int(words[position + 1]), int(words[position + 2])


def read_pin(words):
    """One statement of the PINS section, without its leading '-' and trailing ';'."""
    pin = {"name": words[0], "special": False, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    position = 1
    while position < len(words):
        if words[position] != "+":
            raise PinError(f"pin {pin['name']}: cannot read {' '.join(words[position:position + 4])}")
        key = words[position + 1]
        position += 2
        if key == "NET":
            position += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key in ("DIRECTION", "USE"):
            pin[key.lower()] = words[position]
            position += 1
        elif key == "PORT":
            port = {"shapes": [], "status": None, "location": None, "orient": None}
            pin["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "status": None, "location": None, "orient": None}
                pin["ports"].append(port)
            layer = words[position]
            position += 1
            if words[position] != "(":
                raise PinError(f"pin {pin['name']}: cannot read LAYER {layer} {' '.join(words[position:position + 3])}")
            (x1, y1), (x2, y2) = point(words, position), point(words, position + 4)
            port["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            position += 8
        elif key in STATUSES:
            if port is None:
                raise PinError(f"pin {pin['name']}: {key} before any shape")
            port["status"] = key
            port["location"] = point(words, position)
            port["orient"] = words[position + 4]
            position += 5
        else:
            raise PinError(f"pin {pin['name']}: cannot read + {key}")
    return pin


def read_def(path):
    """Units, die and PINS of a DEF; the rest of the file is not read."""
    design = {"design": None, "unit": None, "die": None, "pins": {}}
    with open(path) as lines:
        for line in lines:
            words = tokens(line)
            if not words:
                continue
            if words[0] == "DESIGN":
                design["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["unit"] = int(words[3])
            elif words[0] == "BUSBITCHARS" and words[1] != '"[]"':
                raise PinError(f"{path}: bus bit characters {words[1]} are not handled")
            elif words[0] == "DIEAREA":
                if len(words) != 10 or words[-1] != ";":
                    raise PinError(f"{path}: the die area is not a rectangle: {line.strip()}")
                design["die"] = (*point(words, 1), *point(words, 5))
            elif words[0] == "PINS":
                count = int(words[1])
                read_pins_section(lines, design, path)
                if len(design["pins"]) != count:
                    raise PinError(f"{path}: PINS {count} lists {len(design['pins'])} pins")
                break
        else:
            raise PinError(f"{path}: no PINS section")
    if design["design"] is None or design["unit"] is None or design["die"] is None:
        raise PinError(f"{path}: no DESIGN, UNITS or DIEAREA before PINS")
    return design


def read_pins_section(lines, design, path):
    current = []
    for line in lines:
        words = tokens(line)
        if words[:2] == ["END", "PINS"]:
            if current:
                raise PinError(f"{path}: unterminated pin {' '.join(current[:2])}")
            return
        current += words
        while ";" in current:
            end = current.index(";")
            statement, current = current[:end], current[end + 1:]
            if statement[:1] != ["-"] or len(statement) < 2:
                raise PinError(f"{path}: cannot read {' '.join(statement[:4])}")
            pin = read_pin(statement[1:])
            if pin["name"] in design["pins"]:
                raise PinError(f"{path}: pin {pin['name']} listed twice")
            design["pins"][pin["name"]] = pin
    raise PinError(f"{path}: no END PINS")


def signal_pins(design):
    """Signal pins with their shapes in absolute coordinates; supply pins are left out."""
    placed = {}
    for name, pin in design["pins"].items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        shapes = []
        for port in pin["ports"]:
            if port["status"] is None:
                raise PinError(f"pin {name}: a port is not placed")
            shapes += [(layer, absolute(rect, port["location"], port["orient"])) for layer, rect in port["shapes"]]
        placed[name] = sorted(shapes)
    return placed


# plan

PLAN_COLUMNS = ["port", "layer", "x1", "y1", "x2", "y2", "x", "y", "orient"]


def read_plan(path):
    plan = {"unit": None, "die": None, "pins": {}}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path} line {number}"
            try:
                if words[0] == "units" and len(words) == 2:
                    plan["unit"] = int(words[1])
                elif words[0] == "die" and len(words) == 5:
                    plan["die"] = tuple(int(word) for word in words[1:])
                elif len(words) == len(PLAN_COLUMNS):
                    name, layer = words[0], words[1]
                    x1, y1, x2, y2, x, y = (int(word) for word in words[2:8])
                    if name in plan["pins"]:
                        raise PinError(f"{where}: port {name} planned twice")
                    if x1 >= x2 or y1 >= y2:
                        raise PinError(f"{where}: empty shape")
                    rect = absolute((x1, y1, x2, y2), (x, y), words[8])
                    plan["pins"][name] = {"layer": layer, "rect": rect, "shape": (x1, y1, x2, y2),
                                          "location": (x, y), "orient": words[8]}
                else:
                    raise PinError(f"{where}: cannot read {line.strip()}")
            except ValueError:
                raise PinError(f"{where}: cannot read {line.strip()}") from None
    if plan["unit"] is None or plan["die"] is None or not plan["pins"]:
        raise PinError(f"{path}: no units, die or pins")
    return plan
