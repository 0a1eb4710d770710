#!/usr/bin/env python3
"""The eco revision's pins against the base revision's, read from the two final DEFs."""
import argparse
import re
import sys

GROUP = re.compile(r"through_out_(valid|data\[\d+\])$")
GROUP_COUNT = 577

# DEF orientations as maps of a pin's local (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def read_pins_section(path):
    """Return the units, DIEAREA points, declared pin count and PINS text of a DEF."""
    units = None
    die = None
    declared = None
    lines = []
    try:
        with open(path) as stream:
            for line in stream:
                line = line.split("#", 1)[0]
                words = line.split()
                if not words:
                    continue
                if declared is None:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(words[3])
                    elif words[0] == "DIEAREA":
                        die = [int(word) for word in words[1:] if re.fullmatch(r"-?\d+", word)]
                    elif words[0] == "PINS":
                        if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                            raise DefError(f"{path}: unparsed PINS line: {line.strip()}")
                        declared = int(words[1])
                    continue
                if words[:2] == ["END", "PINS"]:
                    return units, die, declared, " ".join(lines)
                lines.append(line)
    except OSError as error:
        raise DefError(f"{path}: {error.strerror}")
    if declared is None:
        raise DefError(f"{path}: no PINS section")
    raise DefError(f"{path}: PINS section has no END PINS")


def take_point(tokens, index, path, name):
    if tokens[index:index + 4:3] != ["(", ")"]:
        raise DefError(f"{path}: pin {name}: unparsed point at '{' '.join(tokens[index:index + 4])}'")
    return (int(tokens[index + 1]), int(tokens[index + 2])), index + 4


def parse_pin(text, path):
    tokens = text.split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{path}: unparsed pin statement: {text.strip()[:80]}")
    name = tokens[1]
    pin = {"name": name, "attributes": [], "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"{path}: pin {name}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        starts_port = port is None and keyword in ("LAYER", "POLYGON", "VIA", "FIXED", "PLACED", "COVER")
        if starts_port or keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            if keyword == "PORT":
                continue
        if keyword == "LAYER":
            layer = tokens[index]
            index += 1
            options = []
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                options += tokens[index:index + 2]
                index += 2
            low, index = take_point(tokens, index, path, name)
            high, index = take_point(tokens, index, path, name)
            port["shapes"].append(("rect", layer, tuple(options), low, high))
        elif keyword in ("POLYGON", "VIA"):
            start = index
            while index < len(tokens) and tokens[index] != "+":
                index += 1
            port["shapes"].append((keyword.lower(), tokens[start], tuple(tokens[start + 1:index])))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            point, index = take_point(tokens, index, path, name)
            orientation = tokens[index] if index < len(tokens) else ""
            if orientation not in ORIENTATIONS:
                raise DefError(f"{path}: pin {name}: unknown orientation '{orientation}'")
            port["place"] = (keyword, point, orientation)
            index += 1
        elif keyword:
            start = index
            while index < len(tokens) and tokens[index] != "+":
                index += 1
            pin["attributes"].append((keyword, tuple(tokens[start:index])))
        else:
            raise DefError(f"{path}: pin {name}: statement ends in '+'")
    return pin


def read_pins(path):
    units, die, declared, text = read_pins_section(path)
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
    if die is None or len(die) < 4:
        raise DefError(f"{path}: no DIEAREA")
    statements = [statement for statement in text.split(";") if statement.strip()]
    pins = {}
    for statement in statements:
        try:
            pin = parse_pin(statement, path)
        except (IndexError, ValueError):
            raise DefError(f"{path}: unparsed pin statement: {' '.join(statement.split())[:80]}")
        if pin["name"] in pins:
            raise DefError(f"{path}: pin {pin['name']} is listed twice")
        pins[pin["name"]] = pin
    if len(pins) != declared:
        raise DefError(f"{path}: PINS declares {declared} pins, {len(pins)} parsed")
    xs, ys = die[0::2], die[1::2]
    return units, (min(xs), min(ys), max(xs), max(ys)), pins


def attribute(pin, keyword):
    values = [value for key, value in pin["attributes"] if key == keyword]
    return " ".join(values[0]) if values else ""


def placed_rects(pin):
    """Die coordinates and layer of every rectangle of a pin that has one placed port."""
    if len(pin["ports"]) != 1:
        raise DefError(f"pin {pin['name']} has {len(pin['ports'])} ports, not 1")
    port = pin["ports"][0]
    if port["place"] is None:
        raise DefError(f"pin {pin['name']} is not placed")
    _, (x, y), orientation = port["place"]
    rects = []
    for shape in port["shapes"]:
        if shape[0] != "rect":
            raise DefError(f"pin {pin['name']} has a {shape[0]} shape, only rectangles are checked")
        _, layer, _, low, high = shape
        corners = [ORIENTATIONS[orientation](*point) for point in (low, high)]
        rects.append((layer, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                      x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
    if not rects:
        raise DefError(f"pin {pin['name']} has no shape")
    return rects


def local_shapes(pin):
    return [tuple(shape) for port in pin["ports"] for shape in port["shapes"]]


def check(base_path, eco_path):
    problems = []
    units, base_die, base_pins = read_pins(base_path)
    eco_units, eco_die, eco_pins = read_pins(eco_path)
    if (units, base_die) != (eco_units, eco_die):
        raise DefError(f"units or die areas differ: base {units} {base_die}, eco {eco_units} {eco_die}")
    die_x0, die_y0, die_x1, die_y1 = base_die
    width = die_x1 - die_x0

    def um(value):
        return f"{value / units:.3f}"

    missing = sorted(set(base_pins) - set(eco_pins))
    extra = sorted(set(eco_pins) - set(base_pins))
    if missing:
        problems.append(f"{len(missing)} base pins missing in the eco, first {missing[0]}")
    if extra:
        problems.append(f"{len(extra)} eco pins not in the base, first {extra[0]}")

    base_group = [name for name in base_pins if GROUP.match(name)]
    eco_group = [name for name in eco_pins if GROUP.match(name)]
    for label, group in (("base", base_group), ("eco", eco_group)):
        if len(group) != GROUP_COUNT:
            problems.append(f"{label} has {len(group)} through_out pins, not {GROUP_COUNT}")
    if problems:
        return problems, None

    # through-bus outputs
    base_rects = {name: placed_rects(base_pins[name]) for name in base_group}
    eco_rects = {name: placed_rects(eco_pins[name]) for name in eco_group}
    for name in sorted(eco_group):
        base, eco = base_pins[name], eco_pins[name]
        for keyword in ("NET", "DIRECTION", "USE", "SPECIAL"):
            if attribute(base, keyword) != attribute(eco, keyword):
                problems.append(f"{name}: {keyword} '{attribute(eco, keyword)}', base '{attribute(base, keyword)}'")
        if [s[1] for s in local_shapes(eco)] != [s[1] for s in local_shapes(base)]:
            problems.append(f"{name}: layers {[s[1] for s in local_shapes(eco)]}, "
                            f"base {[s[1] for s in local_shapes(base)]}")
        elif local_shapes(eco) != local_shapes(base):
            problems.append(f"{name}: shape differs from the base's")
        for layer, x0, y0, x1, y1 in eco_rects[name]:
            if y0 != die_y0:
                problems.append(f"{name}: {layer} shape at y {um(y0)} um, off the south edge")
            if 3 * (x0 - die_x0) < 2 * width:
                problems.append(f"{name}: {layer} shape at x {um(x0)} um, west of the eastern third "
                                f"({um(die_x0 + 2 * width / 3)} um)")
            if x1 > die_x1:
                problems.append(f"{name}: {layer} shape ends at x {um(x1)} um, off the die")

    # M5 and M7 pins overlap along the edge, so the order goes by the centres of the shapes
    def edge_order(rects, label):
        def centre(name):
            return sum(r[1] + r[3] for r in rects[name]) / (2 * len(rects[name]))
        ordered = sorted(rects, key=centre)
        for west, east in zip(ordered, ordered[1:]):
            if centre(west) == centre(east):
                problems.append(f"{label}: {west} and {east} share their centre x, so their order is undefined")
        return ordered

    base_order = edge_order(base_rects, "base")
    eco_order = edge_order(eco_rects, "eco")
    for position, (base_name, eco_name) in enumerate(zip(base_order, eco_order)):
        if base_name != eco_name:
            problems.append(f"order differs from the base at position {position} from the west: "
                            f"eco has {eco_name}, base {base_name}")
            break

    # every other pin
    others = sorted(name for name in base_pins if not GROUP.match(name))
    for name in others:
        base, eco = base_pins[name], eco_pins[name]
        if base != eco:
            fields = [key for key in ("attributes", "ports") if base[key] != eco[key]]
            problems.append(f"{name}: {' and '.join(fields)} differ from the base's")

    def span(rects):
        def edges(layer):
            shapes = [r for name in rects for r in rects[name] if layer in (None, r[0])]
            return f"{um(min(r[1] for r in shapes))} to {um(max(r[3] for r in shapes))}"
        layers = sorted({r[0] for name in rects for r in rects[name]})
        return f"{edges(None)} um ({', '.join(f'{layer} {edges(layer)}' for layer in layers)})"

    shifts = sorted({min(r[1] for r in eco_rects[name]) - min(r[1] for r in base_rects[name])
                     for name in eco_group})
    shift = f"{um(shifts[0])} um" if len(shifts) == 1 else f"{um(shifts[0])} to {um(shifts[-1])} um"
    summary = (f"eco pins: {len(eco_group)} through_out pins on the south edge in base order, {eco_order[0]} to "
               f"{eco_order[-1]}, x {span(eco_rects)}, base {span(base_rects)}, eastern third from "
               f"{um(die_x0 + 2 * width / 3)} um, layers as in the base, moved {shift} east; "
               f"{len(others)} other pins as in the base")
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    args = parser.parse_args()
    try:
        problems, summary = check(args.base_def, args.eco_def)
    except DefError as error:
        print(f"eco pins: FAIL: {error}")
        return 1
    if problems:
        for problem in problems[:20]:
            print(f"eco pins: {problem}")
        if len(problems) > 20:
            print(f"eco pins: {len(problems) - 20} more")
        print(f"eco pins: FAIL: {len(problems)} difference{'s' if len(problems) > 1 else ''} from the base")
        return 1
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
