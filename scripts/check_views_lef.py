#!/usr/bin/env python3
import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
GRID_LAYERS = ["M8", "M9"]
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}
BIN = 5000


class Unreadable(Exception):
    pass


def rect(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def lef_tokens(path):
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", " ", stream.read())
    return text.replace(";", " ; ").split()


def statement(tokens, position):
    end = tokens.index(";", position)
    return tokens[position:end], end + 1


# abstract
def read_abstract(path):
    tokens = lef_tokens(path)
    units = 1000
    if "MACRO" not in tokens:
        raise Unreadable(f"{path}: no MACRO")
    position = tokens.index("MACRO") + 2
    macro = {"size": None, "pins": {}, "obs": {}}

    def microns(values):
        return [round(float(value) * units) for value in values]

    while position < len(tokens):
        keyword = tokens[position]
        if keyword == "END" and tokens[position + 1] == "LIBRARY":
            break
        if keyword == "END":
            position += 2
        elif keyword == "SIZE":
            words, position = statement(tokens, position)
            macro["size"] = microns([words[1], words[3]])
        elif keyword == "PIN":
            name = tokens[position + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            position += 2
            layer = None
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                keyword = tokens[position]
                if keyword in ("PORT", "END"):
                    position += 1
                    continue
                words, position = statement(tokens, position)
                if keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    values = [word for word in words[1:] if word != "MASK"]
                    pin["shapes"].append((layer, rect(*microns(values[-4:]))))
                elif keyword in ("POLYGON", "VIA"):
                    raise Unreadable(f"{path}: pin {name} has a {keyword}, which this check does not read")
            macro["pins"][name] = pin
            position += 2
        elif keyword == "OBS":
            position += 1
            layer = None
            while tokens[position] != "END":
                words, position = statement(tokens, position)
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    values = [word for word in words[1:] if word != "MASK"]
                    macro["obs"].setdefault(layer, []).append(rect(*microns(values[-4:])))
                else:
                    raise Unreadable(f"{path}: obstruction statement {' '.join(words)}")
            position += 1
        else:
            words, position = statement(tokens, position)
    if macro["size"] is None:
        raise Unreadable(f"{path}: no SIZE")
    return macro


def read_tech_vias(path):
    tokens = lef_tokens(path)
    vias = {}
    position = 0
    while position < len(tokens):
        if tokens[position] == "VIA" and tokens[position + 1] != ";":
            name = tokens[position + 1]
            position += 2
            boxes = {}
            layer = None
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                words, position = statement(tokens, position)
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    boxes.setdefault(layer, []).append(rect(*[round(float(value) * 1000) for value in words[-4:]]))
            vias[name] = boxes
        position += 1
    return vias


# design
def def_statements(path, sections):
    current = None
    buffer = []
    found = {}
    with open(path) as stream:
        for line in stream:
            if current is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    found["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    found["die"] = rect(*numbers[:4])
                elif words[0] in sections:
                    current = words[0]
                    found[current] = []
                continue
            if line.startswith(f"END {current}"):
                current = None
                continue
            buffer.append(line)
            if line.rstrip().endswith(";"):
                found[current].append(" ".join(buffer).replace(";", " ; ").split())
                buffer = []
    for section in sections:
        if section not in found:
            raise Unreadable(f"{path}: no {section} section")
    if "die" not in found:
        raise Unreadable(f"{path}: no DIEAREA")
    return found


def def_vias(statements):
    vias = {}
    for words in statements:
        name = words[1]
        fields = {}
        key = None
        for word in words[2:-1]:
            if word == "+":
                key = None
            elif key is None:
                key = word
                fields[key] = []
            else:
                fields[key].append(word)
        boxes = {}
        if "VIARULE" in fields:
            cut_x, cut_y = map(int, fields["CUTSIZE"])
            space_x, space_y = map(int, fields["CUTSPACING"])
            bottom, _, top = fields["LAYERS"]
            enclosure = list(map(int, fields["ENCLOSURE"]))
            rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
            if "ORIGIN" in fields or "OFFSET" in fields or "PATTERN" in fields:
                raise Unreadable(f"via {name}: ORIGIN, OFFSET or PATTERN is not read by this check")
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            boxes[bottom] = [rect(-half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1])]
            boxes[top] = [rect(-half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3])]
        else:
            for index, word in enumerate(words):
                if word == "RECT":
                    layer = words[index + 1]
                    numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                    boxes.setdefault(layer, []).append(rect(*numbers[:4]))
                elif word == "POLYGON":
                    raise Unreadable(f"via {name}: POLYGON is not read by this check")
        vias[name] = boxes
    return vias


def def_pins(statements):
    pins = {}
    for words in statements:
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = [{"layers": [], "place": None}]
        position = 2
        while position < len(words) and words[position] != ";":
            if words[position] != "+":
                raise Unreadable(f"pin {name}: unexpected {words[position]}")
            key = words[position + 1]
            position += 2
            if key == "PORT":
                if ports[-1]["layers"] or ports[-1]["place"]:
                    ports.append({"layers": [], "place": None})
            elif key in ("NET", "DIRECTION", "USE"):
                pin[key.lower()] = words[position]
                position += 1
            elif key == "SPECIAL":
                pass
            elif key == "LAYER":
                layer = words[position]
                position += 1
                while words[position] != "(":
                    position += 2
                values = [int(value) for value in words[position:position + 8] if re.fullmatch(r"-?\d+", value)]
                ports[-1]["layers"].append((layer, values[:4]))
                position += 8
            elif key in ("FIXED", "PLACED", "COVER"):
                ports[-1]["place"] = (int(words[position + 1]), int(words[position + 2]), words[position + 4])
                position += 5
            elif key in ("POLYGON", "VIA"):
                raise Unreadable(f"pin {name}: {key} is not read by this check")
            else:
                while position < len(words) and words[position] not in ("+", ";"):
                    position += 1
        for port in ports:
            if port["layers"] and not port["place"]:
                raise Unreadable(f"pin {name}: a port without a placement")
            for layer, (x1, y1, x2, y2) in port["layers"]:
                x, y, orient = port["place"]
                (ax, ay), (bx, by) = ORIENTS[orient](x1, y1), ORIENTS[orient](x2, y2)
                pin["shapes"].append((layer, rect(ax + x, ay + y, bx + x, by + y)))
        pins[name] = pin
    return pins


def special_shapes(statements, vias):
    shapes = []
    for words in statements:
        net = words[1]
        position = 2
        while words[position] != "+" and words[position] != ";":
            position += 1
        layer = width = None
        previous = None
        while words[position] != ";":
            word = words[position]
            if word == "+":
                key = words[position + 1]
                position += 2
                if key in ("ROUTED", "FIXED", "COVER"):
                    layer, width = words[position], int(words[position + 1])
                    previous = None
                    position += 2
                elif key in ("SHAPE", "USE", "SOURCE", "WEIGHT", "STYLE", "MASK", "ORIGINAL", "PATTERN", "ESTCAP"):
                    position += 1
                elif key == "RECT":
                    values = [int(value) for value in words[position + 1:position + 9] if re.fullmatch(r"-?\d+", value)]
                    shapes.append((net, words[position], rect(*values[:4])))
                    position += 9
                else:
                    raise Unreadable(f"special net {net}: + {key} is not read by this check")
            elif word == "NEW":
                layer, width = words[position + 1], int(words[position + 2])
                previous = None
                position += 3
            elif word == "(":
                end = words.index(")", position)
                values = words[position + 1:end]
                if len(values) != 2:
                    raise Unreadable(f"special net {net}: point ( {' '.join(values)} ) is not read by this check")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None:
                    half = width // 2
                    if x == previous[0]:
                        shapes.append((net, layer, rect(x - half, previous[1], x + half, y)))
                    elif y == previous[1]:
                        shapes.append((net, layer, rect(previous[0], y - half, x, y + half)))
                    else:
                        raise Unreadable(f"special net {net}: a diagonal wire on {layer}")
                previous = (x, y)
                position = end + 1
            elif word in vias:
                if words[position + 1] in ORIENTS or words[position + 1] == "DO":
                    raise Unreadable(f"special net {net}: via {word} with an orientation or an array")
                for via_layer, boxes in vias[word].items():
                    for x1, y1, x2, y2 in boxes:
                        shapes.append((net, via_layer, rect(previous[0] + x1, previous[1] + y1, previous[0] + x2, previous[1] + y2)))
                position += 1
            else:
                raise Unreadable(f"special net {net}: cannot read {word}")
    return shapes


# geometry
class Index:
    def __init__(self, rects):
        self.bins = {}
        for box in rects:
            for key in self.keys(box):
                self.bins.setdefault(key, []).append(box)

    @staticmethod
    def keys(box):
        return [(x, y) for x in range(int(box[0] // BIN), int(box[2] // BIN) + 1)
                for y in range(int(box[1] // BIN), int(box[3] // BIN) + 1)]

    def near(self, box):
        found = set()
        for key in self.keys(box):
            found.update(self.bins.get(key, ()))
        return [other for other in found
                if other[0] < box[2] and other[2] > box[0] and other[1] < box[3] and other[3] > box[1]]

    def covers(self, box):
        near = self.near(box)
        if any(o[0] <= box[0] and o[1] <= box[1] and o[2] >= box[2] and o[3] >= box[3] for o in near):
            return True
        edges = sorted({box[0], box[2]} | {x for o in near for x in (o[0], o[2]) if box[0] < x < box[2]})
        for low, high in zip(edges, edges[1:]):
            spans = sorted((max(o[1], box[1]), min(o[3], box[3])) for o in near if o[0] <= low and o[2] >= high)
            reach = box[1]
            for start, end in spans:
                if start > reach:
                    break
                reach = max(reach, end)
            if reach < box[3]:
                return False
        return True


def edge_of(box, die):
    sides = []
    if box[0] == die[0]:
        sides.append("west")
    if box[2] == die[2]:
        sides.append("east")
    if box[1] == die[1]:
        sides.append("south")
    if box[3] == die[3]:
        sides.append("north")
    return sides


def pin_edges(pin, die):
    sides = {}
    for _, box in pin["shapes"]:
        for side in edge_of(box, die):
            along = box[1] if side in ("west", "east") else box[0]
            sides[side] = min(along, sides.get(side, along))
    return sides


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_views_lef.py ABSTRACT.lef LAYOUT.def TECH.lef")
    abstract_path, def_path, tech_path = sys.argv[1:]
    problems = []

    def problem(kind, text):
        problems.append((kind, text))

    abstract = read_abstract(abstract_path)
    design = def_statements(def_path, ["VIAS", "PINS", "SPECIALNETS"])
    if design.get("units", 1000) != 1000:
        raise Unreadable(f"{def_path}: {design['units']} units a micron, where the check reads 1000")
    die = design["die"]
    vias = read_tech_vias(tech_path)
    vias.update(def_vias(design["VIAS"]))
    layout_pins = def_pins(design["PINS"])
    grid = special_shapes(design["SPECIALNETS"], vias)

    # outline
    if die[:2] != (0, 0) or [die[2], die[3]] != abstract["size"]:
        problem("outline", f"abstract size {abstract['size']} against die {die}")

    # pins
    names = set(abstract["pins"]) | set(layout_pins)
    for name in sorted(names):
        lef_pin, def_pin = abstract["pins"].get(name), layout_pins.get(name)
        if lef_pin is None or def_pin is None:
            problem("pins", f"{name} only in the {'DEF' if lef_pin is None else 'LEF'}")
            continue
        for field in ("direction", "use"):
            if lef_pin[field] != def_pin[field]:
                problem("pins", f"{name}: {field} {lef_pin[field]} in the LEF, {def_pin[field]} in the DEF")
        if sorted(lef_pin["shapes"]) != sorted(def_pin["shapes"]):
            layers = sorted({layer for layer, _ in lef_pin["shapes"]}), sorted({layer for layer, _ in def_pin["shapes"]})
            what = "layer" if layers[0] != layers[1] else "shapes"
            problem("pins", f"{name}: {what} differ, LEF {sorted(lef_pin['shapes'])[:2]}, DEF {sorted(def_pin['shapes'])[:2]}")
        if def_pin["use"] in ("SIGNAL", "CLOCK"):
            lef_sides, def_sides = pin_edges(lef_pin, die), pin_edges(def_pin, die)
            if not def_sides:
                problem("pins", f"{name} is on no edge of the DEF")
            if set(lef_sides) != set(def_sides):
                problem("pins", f"{name}: edge {sorted(lef_sides)} in the LEF, {sorted(def_sides)} in the DEF")

    # order along each edge
    counts = {}
    for side in ("west", "east", "south", "north"):
        orders = []
        for pins in (abstract["pins"], layout_pins):
            placed = [(pin_edges(pin, die)[side], name) for name, pin in pins.items()
                      if pin["use"] in ("SIGNAL", "CLOCK") and side in pin_edges(pin, die)]
            orders.append([name for _, name in sorted(placed)])
        counts[side] = len(orders[1])
        if orders[0] != orders[1]:
            first = next((index for index, (a, b) in enumerate(zip(*orders)) if a != b), min(map(len, orders)))
            problem("order", f"{side} edge: pin {first} is {orders[0][first:first + 1]} in the LEF, "
                             f"{orders[1][first:first + 1]} in the DEF")

    # obstructions over the signal layers
    for layer in SIGNAL_LAYERS:
        if not Index(abstract["obs"].get(layer, [])).covers(die):
            problem("blockage", f"{layer} is not blocked over the whole die")

    # power grid: M8 blocked where the grid is, M9 held by the supply pins
    pin_shapes = {layer: [(name, box) for name, pin in abstract["pins"].items() for pin_layer, box in pin["shapes"] if pin_layer == layer]
                  for layer in GRID_LAYERS}
    straps = [box for _, layer, box in grid if layer == "M9"]
    grid_count = {}
    for layer in GRID_LAYERS:
        shapes = [(net, box) for net, grid_layer, box in grid if grid_layer == layer]
        grid_count[layer] = len(shapes)
        blocked = abstract["obs"].get(layer, [])
        cover = Index(blocked + [box for _, box in pin_shapes[layer]])
        bare = [box for _, box in shapes if not cover.covers(box)]
        if bare:
            problem("grid", f"{layer}: {len(bare)} of {len(shapes)} grid shapes neither blocked nor pins, first at {bare[0]}")
        footprint = Index([box for _, box in shapes] + straps)
        stray = [box for box in blocked if not footprint.covers(box)]
        if stray:
            problem("grid", f"{layer}: {len(stray)} obstructions reach beyond the power grid and the M9 straps, first {stray[0]}")
        blocking = Index(blocked)
        buried = sorted({name for name, box in pin_shapes[layer] if blocking.near(box)})
        if buried:
            problem("grid", f"{layer}: obstructions lie over pins {', '.join(buried[:6])}")
    supply = Index([box for name, pin in abstract["pins"].items() if pin["use"] in ("POWER", "GROUND")
                    for layer, box in pin["shapes"] if layer == "M9"])
    outside = [box for _, layer, box in grid if layer == "M9" and not supply.covers(box)]
    if outside:
        problem("grid", f"M9: {len(outside)} grid shapes lie outside the supply pins, first at {outside[0]}")

    signal = sum(pin["use"] in ("SIGNAL", "CLOCK") for pin in layout_pins.values())
    print(f"lef: {len(abstract['pins'])} pins in the LEF, {len(layout_pins)} in the DEF ({signal} signal)")
    print("lef: signal pins by edge: " + ", ".join(f"{side} {count}" for side, count in counts.items()))
    print(f"lef: grid shapes read from the DEF: M8 {grid_count['M8']}, M9 {grid_count['M9']}; "
          f"obstructions: " + ", ".join(f"{layer} {len(boxes)}" for layer, boxes in abstract["obs"].items() if layer.startswith("M")))
    shown = {}
    for kind, text in problems:
        shown[kind] = shown.get(kind, 0) + 1
        if shown[kind] <= 8:
            print(f"lef: {kind}: {text}")
    for kind, count in shown.items():
        if count > 8:
            print(f"lef: {kind}: {count - 8} more")
    if problems:
        print(f"LEF CHECK FAIL: {len(problems)} problems")
        sys.exit(1)
    print("LEF CHECK PASS: pins equal the DEF's, M1 to M7 blocked over the die, M8 blocked along the grid, M9 pins open")


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, ValueError, IndexError, KeyError) as error:
        print(f"LEF CHECK FAIL: cannot read the views: {error}")
        sys.exit(2)
