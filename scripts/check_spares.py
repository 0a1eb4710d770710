#!/usr/bin/env python3
"""Spare-cell modules of a layout: recipe, reach, area, ties, loads, scan, clocks, netlist and reference."""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

FUNCTIONS = ("inv", "buf", "nand2", "nor2", "nand3", "nor3", "and2", "or2", "ao21", "oa21", "aoi21", "oai21",
             "xor2", "flop")
SPARE = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)$")
RVT = "_ASAP7_75t_R"
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DRIVE = re.compile(r"([A-Z][A-Z0-9_]*?)x(\d|p\d)")
FLOP = re.compile(r"(ASYNC_)?S?DFF|SDF")
RECIPE_WORD = re.compile(r"([A-Z][A-Za-z0-9]*):(\d+)$")
ASSIGNMENT = r"(?:export\s+)?{}\s*(\?|:|::|\+)?=\s*(.*)$"
FLOP_CLOCK_RULES = ("tie", "leaf")
CLOCK_CELL = re.compile(r"(BUF|HB|INV|ICG)")
PHYSICAL_NAME = re.compile(r"(DECAP|FILLER|TAPCELL)")
PHYSICAL_CLASS = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
MACRO_CLASS = ("BLOCK", "PAD", "RING", "COVER")

COMPONENT_HEAD = re.compile(r"\s*-\s+(\S+)\s+(\S+)")
PLACEMENT_KEYWORD = re.compile(r"\+\s*(PLACED|FIXED|COVER)\b")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
NET_HEAD = re.compile(r"\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ATTRIBUTE = re.compile(r"\s\+\s")
ROW = re.compile(r"^[ \t]*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(N|S|E|W|FN|FS|FE|FW)"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;", re.M)
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")

VERILOG_INSTANCE = re.compile(r"(?<![\w$\\.])([A-Za-z_][\w$]*)\s+\\?(spare_[\w$]*)\s*\(")
VERILOG_PIN = re.compile(r"\s*\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)\s*([,)])")
VERILOG_EMPTY = re.compile(r"\s*\)")
VERILOG_END = re.compile(r"\s*;")

FLIPPED_ROWS = {"N": ("N", "FN"), "FS": ("FS", "S"), "S": ("S", "FS"), "FN": ("FN", "N")}
SHOWN = 10


class CannotRun(Exception):
    pass


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def function_of(master):
    """Spare function of a master, or None."""
    base = VT_SUFFIX.sub("", master)
    match = DRIVE.match(base)
    if not match:
        return None
    if FLOP.match(match.group(1)):
        return "flop"
    function = match.group(1).lower()
    return function if function in FUNCTIONS else None


# recipe

def parse_recipe(text, source):
    recipe = Counter()
    for word in text.split():
        match = RECIPE_WORD.match(word)
        if not match or int(match.group(2)) == 0:
            raise CannotRun(f"recipe from {source}: unparsed word '{word}'")
        master = match.group(1)
        if master in recipe:
            raise CannotRun(f"recipe from {source}: {master} given twice")
        if function_of(master) is None:
            raise CannotRun(f"recipe from {source}: {master} has no spare function")
        recipe[master] = int(match.group(2))
    if not recipe:
        raise CannotRun(f"recipe from {source} is empty")
    return recipe


def read_setting(paths, name, hint):
    """Value of a make variable over the settings files in order, or None."""
    assignment = re.compile(ASSIGNMENT.format(name))
    value = None
    for path in paths:
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            raise CannotRun(f"{path}: {error.strerror}")
        depth = 0
        for line in text.replace("\\\n", " ").splitlines():
            words = line.split()
            if words and words[0] in ("ifeq", "ifneq", "ifdef", "ifndef"):
                depth += 1
            elif words and words[0] == "endif":
                depth -= 1
            match = assignment.match(line.split("#", 1)[0].strip())
            if not match:
                continue
            if depth:
                raise CannotRun(f"{path}: {name} is set inside a conditional{hint}")
            kind, assigned = match.group(1), match.group(2).strip()
            if "$" in assigned:
                raise CannotRun(f"{path}: {name} refers to another variable{hint}")
            if kind == "+":
                value = f"{value or ''} {assigned}"
            elif kind != "?" or value is None:
                value = assigned
    return value


def read_recipe(paths):
    value = read_setting(paths, "SPARE_MODULE", ", give the recipe with --recipe")
    if value is None:
        raise CannotRun(f"SPARE_MODULE is not set in {', '.join(paths)}")
    return parse_recipe(value, " ".join(paths))


def read_flop_clock(paths):
    """Rule for the clock pins of spare flip-flops: tie (unset) or leaf."""
    value = (read_setting(paths, "SPARE_FLOP_CLOCK", "") or "").strip() or "tie"
    if value not in FLOP_CLOCK_RULES:
        raise CannotRun(f"SPARE_FLOP_CLOCK is leaf or unset in {', '.join(paths)}, not '{value}'")
    return value


# LEF

def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            with open(path) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            raise CannotRun(f"{path}: {error.strerror}")
        macro = pin = None
        skip_until = None
        for line in lines:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if skip_until:
                if words[:len(skip_until)] == skip_until:
                    skip_until = None
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                skip_until = ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO" and macro is None and len(words) == 2:
                macro = {"name": words[1], "class": "", "size": None, "pins": {}}
            elif macro is None:
                continue
            elif words == ["END", macro["name"]]:
                if macro["size"] is None:
                    raise CannotRun(f"{path}: macro {macro['name']} has no SIZE")
                masters[macro["name"]] = macro
                macro = None
            elif pin is not None:
                if words == ["END", pin["name"]]:
                    macro["pins"][pin["name"]] = pin
                    pin = None
                elif words[0] == "PORT":
                    skip_until = ["END"]
                elif words[0] == "DIRECTION":
                    pin["direction"] = " ".join(words[1:-1])
                elif words[0] == "USE":
                    pin["use"] = words[1]
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "OBS":
                skip_until = ["END"]
            elif words[0] == "CLASS":
                macro["class"] = " ".join(words[1:-1])
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
        if macro is not None:
            raise CannotRun(f"{path}: macro {macro['name']} has no END")
    return masters


def kind_of(macro):
    class_name = macro["class"]
    if class_name.startswith(MACRO_CLASS):
        return "macro"
    if class_name.startswith(PHYSICAL_CLASS) or PHYSICAL_NAME.match(macro["name"]):
        return "physical"
    if class_name in ("CORE TIELOW", "CORE TIEHIGH"):
        return "tie"
    return "logic"


# DEF

def read_text(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    if "#" in text:
        text = re.sub(r"(?m)(^|\s)#[^\n]*", r"\1", text)
    return text


def section(text, keyword, path):
    """Statements of a DEF section, checked against its declared count."""
    start = re.search(rf"(?:^|\n)[ \t]*{keyword}\s+(\d+)\s*;", text)
    if not start:
        raise CannotRun(f"{path}: no {keyword} section")
    end = text.find(f"END {keyword}", start.end())
    if end < 0:
        raise CannotRun(f"{path}: {keyword} section has no END {keyword}")
    statements = [s for s in text[start.end():end].split(";") if not s.isspace() and s]
    if len(statements) != int(start.group(1)):
        raise CannotRun(f"{path}: {keyword} declares {start.group(1)} entries, {len(statements)} read")
    return statements


def read_components(text, path):
    components = {}
    for statement in section(text, "COMPONENTS", path):
        match = COMPONENT_HEAD.match(statement)
        if not match:
            raise CannotRun(f"{path}: unparsed component: {' '.join(statement.split())[:80]}")
        place = PLACEMENT.search(statement, match.end())
        if place:
            status, x, y, orient = place.groups()
            components[match.group(1)] = (match.group(2), status, int(x), int(y), orient)
        elif not PLACEMENT_KEYWORD.search(statement, match.end()):
            components[match.group(1)] = (match.group(2), "UNPLACED", 0, 0, "N")
        else:
            raise CannotRun(f"{path}: unparsed component: {' '.join(statement.split())[:80]}")
    return components


def read_def(path, with_nets=True):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS")
    layout = {"path": path, "units": int(units.group(1)), "components": read_components(text, path)}
    if not with_nets:
        return layout

    die = re.search(r"(?:^|\n)[ \t]*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not die:
        raise CannotRun(f"{path}: no DIEAREA")
    points = [(int(x), int(y)) for x, y in POINT.findall(die.group(1))]
    layout["die"] = (min(p[0] for p in points), min(p[1] for p in points),
                     max(p[0] for p in points), max(p[1] for p in points))

    head = text[:re.search(r"(?:^|\n)[ \t]*COMPONENTS\s", text).start()]
    rows = ROW.findall(head)
    declared = len(re.findall(r"(?m)^[ \t]*ROW\s", head))
    if not declared:
        raise CannotRun(f"{path}: no ROW")
    if len(rows) != declared:
        raise CannotRun(f"{path}: {declared} ROW statements, {len(rows)} parsed")
    layout["rows"] = defaultdict(list)
    for _, _, x, y, orient, count_x, count_y, step_x, _ in rows:
        if count_y and int(count_y) != 1:
            raise CannotRun(f"{path}: a ROW of {count_y} sites in y is not read")
        layout["rows"][int(y)].append((int(x), int(count_x or 1), int(step_x or 0), orient))

    nets = {}
    for statement in section(text, "NETS", path):
        split = ATTRIBUTE.search(statement)
        match = NET_HEAD.match(statement[:split.start()] if split else statement)
        if not match:
            raise CannotRun(f"{path}: unparsed net: {' '.join(statement.split())[:80]}")
        name = match.group(1)
        nets[name] = (CONNECTION.findall(match.group(2)), bool(split) and "USE CLOCK" in statement)
    layout["nets"] = nets
    return layout


# Verilog

def plain(name):
    """A name as DEF and Verilog both spell it, without escapes."""
    return name.lstrip("\\").rstrip().replace("\\", "")


def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//[^\n]*", r"\1", text)
    instances = {}
    for match in VERILOG_INSTANCE.finditer(text):
        master, name = match.groups()
        if master in ("module", "wire", "input", "output", "inout", "reg", "assign"):
            continue
        pins = {}
        position = match.end()
        closed = False
        while not closed:
            pin = VERILOG_PIN.match(text, position)
            if not pin:
                break
            if pin.group(2):
                pins[pin.group(1)] = plain(pin.group(2))
            position = pin.end()
            closed = pin.group(3) == ")"
        empty = VERILOG_EMPTY.match(text, match.end())
        if empty and not pins:
            closed, position = True, empty.end()
        if not closed or not VERILOG_END.match(text, position):
            raise CannotRun(f"{path}: unparsed instance {name}")
        instances[plain(name)] = (master, pins)
    return instances


# scan chains

def read_chains(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["chain", "position", "instance", "clock"]:
        raise CannotRun(f"{path}: header is not chain, position, instance, clock")
    entries = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CannotRun(f"{path}:{number}: unparsed line: {line[:80]}")
        entries.append((fields[0], fields[1], plain(fields[2])))
    return entries


# checks

class Report:
    def __init__(self):
        self.faults = 0

    def line(self, text):
        print(f"spares: {text}")

    def fault(self, text):
        self.faults += 1
        print(f"spares: fault: {text}")

    def faults_of(self, label, items):
        for item in items[:SHOWN]:
            self.fault(f"{label}: {item}")
        if len(items) > SHOWN:
            self.faults += len(items) - SHOWN
            print(f"spares: fault: {label}: {len(items) - SHOWN} more")


def geometry(layout, masters):
    """Placed outline of every component with a known master."""
    units = layout["units"]
    cells = {}
    for name, (master, status, x, y, orient) in layout["components"].items():
        if status == "UNPLACED" or master not in masters:
            continue
        width, height = (round(size * units) for size in masters[master]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells[name] = (x, y, x + width, y + height)
    return cells


def find_modules(layout, report):
    modules = defaultdict(dict)
    unparsed = []
    for name in layout["components"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match or match.group(2) not in FUNCTIONS + ("tie",):
            unparsed.append(name)
            continue
        modules[int(match.group(1))][name] = (match.group(2), int(match.group(3)))
    report.faults_of("spare name does not parse", unparsed)
    return modules


def check_recipe(layout, masters, recipe, modules, report):
    components = layout["components"]
    expected = Counter()
    for master, count in recipe.items():
        expected[function_of(master)] += count
    report.line(f"recipe: {' '.join(f'{m}:{c}' for m, c in recipe.items())} "
                f"({sum(recipe.values())} cells a module, ties apart)")

    problems = []
    for index in range(max(modules) + 1):
        if index not in modules:
            problems.append(f"module {index} is missing")
    for index, cells in sorted(modules.items()):
        found = Counter()
        ties = 0
        for name, (function, _) in cells.items():
            master = components[name][0]
            base = VT_SUFFIX.sub("", master)
            if function == "tie":
                ties += 1
                if master not in masters or kind_of(masters[master]) != "tie":
                    problems.append(f"{name} is {master}, not a tie cell")
                continue
            found[base] += 1
            if function_of(master) != function:
                problems.append(f"{name} is {master}, not a {function} cell")
        for base in sorted(set(found) | set(recipe)):
            if found[base] != recipe[base]:
                problems.append(f"module {index} has {found[base]} {base}, the recipe asks for {recipe[base]}")
        if not ties:
            problems.append(f"module {index} has no tie cell")
    report.faults_of("recipe", problems)

    functions = Counter(function for cells in modules.values() for function, _ in cells.values())
    logic = sum(count for function, count in functions.items() if function != "tie")
    report.line(f"modules: {len(modules)} (spare_{min(modules)} to spare_{max(modules)}), {logic} logic cells "
                f"and {functions['tie']} tie cells, {sum(expected.values()) * len(modules)} logic cells by the recipe")
    order = [f for f in FUNCTIONS + ("tie",) if functions[f] or expected[f]]
    report.line("cells by function: " + ", ".join(f"{f} {functions[f]}" for f in order))


def check_reach(layout, masters, cells, modules, bound_um, report):
    units = layout["units"]
    centres = []
    for index, names in sorted(modules.items()):
        boxes = [cells[name] for name in names if name in cells]
        if not boxes:
            continue
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        centres.append((index, box[0] + box[2], box[1] + box[3]))
    if not centres:
        report.fault("reach: no module is placed")
        return

    # doubled coordinates keep centres whole; buckets one bound wide, so the 3x3 around a cell
    # holds every module within the bound
    bound = round(bound_um * units) * 2
    size = max(bound, 2)
    buckets = defaultdict(list)
    for centre in centres:
        buckets[(centre[1] // size, centre[2] // size)].append(centre)
    near = {}
    far = []
    worst = (-1, None, None)
    placed = 0
    for name, (x0, y0, x1, y1) in cells.items():
        if kind_of(masters[layout["components"][name][0]]) == "macro":
            continue
        placed += 1
        x, y = x0 + x1, y0 + y1
        key = (x // size, y // size)
        if key not in near:
            near[key] = [c for i in (-1, 0, 1) for j in (-1, 0, 1) for c in buckets.get((key[0] + i, key[1] + j), ())]
        best = (None, None)
        for index, cx, cy in near[key]:
            distance = abs(x - cx) + abs(y - cy)
            if best[0] is None or distance < best[0]:
                best = (distance, index)
        if best[0] is None or best[0] > size:
            for index, cx, cy in centres:
                distance = abs(x - cx) + abs(y - cy)
                if best[0] is None or distance < best[0]:
                    best = (distance, index)
        if best[0] > bound:
            far.append((best[0], name, best[1]))
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
    um = 2.0 * units
    far.sort(reverse=True)
    report.faults_of("reach", [f"{name} is {distance / um:.2f} um from the nearest module (spare_{index})"
                               for distance, name, index in far])
    report.line(f"reach: worst {worst[0] / um:.2f} um from {worst[1]} to module spare_{worst[2]}, bound {bound_um:g} um, "
                f"{placed} placed standard cells, fillers and taps included, {len(far)} beyond the bound")


def check_area(layout, masters, cells, modules, low, high, report):
    units2 = layout["units"] ** 2
    spares = {name for names in modules.values() for name in names}
    total = spare = 0
    for name, (x0, y0, x1, y1) in cells.items():
        if kind_of(masters[layout["components"][name][0]]) in ("macro", "physical"):
            continue
        area = (x1 - x0) * (y1 - y0)
        total += area
        if name in spares:
            spare += area
    share = 100.0 * spare / total if total else 0.0
    if not low <= share <= high:
        report.fault(f"area: spare cells take {share:.2f}% of the standard-cell area, bound {low:g} to {high:g}%")
    report.line(f"area: {share:.2f}% ({spare / units2:.2f} um2 of spare cells, ties included, in {total / units2:.2f} um2 "
                f"of placed standard cells, spares and tie cells included, fillers, decaps, taps and macros left out), "
                f"bound {low:g} to {high:g}%")


def on_row(layout, masters, name):
    master, _, x, y, orient = layout["components"][name]
    width = round(masters[master]["size"][0] * layout["units"])
    for row_x, count, step, row_orient in layout["rows"].get(y, ()):
        if orient not in FLIPPED_ROWS.get(row_orient, (row_orient,)):
            continue
        end = row_x + (count - 1) * step + (step or width)
        if row_x <= x and x + width <= end and (not step or (x - row_x) % step == 0):
            return True
    return False


def check_kind(layout, masters, modules, report):
    components = layout["components"]
    problems = []
    count = 0
    for names in modules.values():
        for name in sorted(names):
            count += 1
            master, status = components[name][:2]
            if not master.endswith(RVT):
                problems.append(f"{name} is {master}, not RVT")
            if status != "FIXED":
                problems.append(f"{name} is {status}, not FIXED")
            elif master in masters and not on_row(layout, masters, name):
                problems.append(f"{name} at ({components[name][2]} {components[name][3]}) {components[name][4]} "
                                f"is not on a row site")
    report.faults_of("cells", problems)
    report.line(f"cells: {count - len({p.split()[0] for p in problems})} of {count} spare cells RVT, FIXED and on a row site")


def spare_pins(layout, masters, modules):
    """Every signal pin of every spare cell, with its direction and net."""
    pins_of = defaultdict(dict)
    spares = {name: index for index, names in modules.items() for name in names}
    for net, (connections, _) in layout["nets"].items():
        for instance, pin in connections:
            if instance in spares:
                pins_of[instance][pin] = net
    pins = []
    for name, index in sorted(spares.items()):
        master = layout["components"][name][0]
        if master not in masters:
            continue
        for pin, info in sorted(masters[master]["pins"].items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            output = info["direction"].startswith("OUTPUT")
            pins.append((name, index, pin, output, pins_of[name].get(pin)))
    return pins, spares


def read_used(path):
    """Spare cells that a metal change took into the function: one name a line, or its report's lines."""
    used = set()
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:2] == ["metal", "spare"] and len(words) > 2:
            used.add(words[2])
        elif len(words) == 1 and words[0].startswith("spare_"):
            used.add(words[0])
    if not used:
        raise CannotRun(f"{path}: no spare cell listed")
    return used


def check_used(layout, modules, pins, spares, used, report):
    """A used spare has every input on a signal net, not a tie, and its output drives a load."""
    nets = layout["nets"]
    problems = [f"used spare {name} is not a spare cell of the layout" for name in sorted(used - set(spares))]
    for name, index, pin, output, net in pins:
        if name not in used:
            continue
        if net is None:
            problems.append(f"used spare {name}/{pin} is open")
        elif output and len(nets[net][0]) < 2:
            problems.append(f"used spare {name}/{pin} drives nothing")
        elif not output and any(i in spares and modules[spares[i]][i][0] == "tie" for i, _ in nets[net][0]):
            problems.append(f"used spare {name}/{pin} is still tied, on net {net}")
    report.faults_of("used", problems)
    report.line(f"used: {len(used)} spare cells in the function, every other spare tied and open")


def check_ties(layout, modules, pins, spares, report, used=frozenset(), clocks=frozenset()):
    nets = layout["nets"]
    problems = []
    fanout = Counter()
    ties = set()

    def outside(net, index):
        return [f"{i}/{p}" if i != "PIN" else f"port {p}" for i, p in nets[net][0]
                if i not in spares or spares[i] != index]

    # tie cells and their nets
    for name, index, pin, output, net in pins:
        if modules[index][name][0] != "tie" or not output:
            continue
        ties.add(name)
        # the net takes the tie's name with low for tie, since a netlist cannot give a cell
        # and a net one name
        expected = name.replace("_tie_", "_low_")
        if net != expected:
            problems.append(f"tie {name}/{pin} is on {'net ' + net if net else 'no net'}, not on net {expected}")
        if net is not None and outside(net, index):
            problems.append(f"tie net {net} reaches {', '.join(outside(net, index)[:3])}, outside module {index}")

    # inputs of the logic cells and flops
    tied = 0
    for name, index, pin, output, net in pins:
        if output or modules[index][name][0] == "tie" or name in used or (name, pin) in clocks:
            continue
        if net is None:
            problems.append(f"{name}/{pin} is open")
            continue
        drivers = [i for i, _ in nets[net][0] if i in ties and spares[i] == index]
        if len(drivers) != 1:
            strangers = outside(net, index)
            if strangers:
                problems.append(f"{name}/{pin} is tied to net {net}, not a tie net of module {index} "
                                f"(it reaches {', '.join(strangers[:3])})")
            else:
                problems.append(f"{name}/{pin} is on net {net}, with {len(drivers)} tie cells of module {index}")
            continue
        tied += 1
        fanout[drivers[0]] += 1
    # a tie whose pins a metal change took ties nothing
    taken = {spares[name] for name in used if name in spares}
    for name in sorted(ties - set(fanout)):
        if spares[name] not in taken:
            problems.append(f"tie {name} ties no pin")
    report.faults_of("ties", problems)
    report.line(f"ties: {tied} input pins on tie nets of their own modules, {len(ties)} tie cells, "
                f"up to {max(fanout.values(), default=0)} pins on one")


def check_loads(layout, modules, pins, report, used=frozenset()):
    nets = layout["nets"]
    problems = []
    open_pins = alone = 0
    for name, index, pin, output, net in pins:
        if not output or modules[index][name][0] == "tie" or name in used:
            continue
        if net is None:
            open_pins += 1
            continue
        others = [f"{i}/{p}" if i != "PIN" else f"port {p}" for i, p in nets[net][0] if (i, p) != (name, pin)]
        if others:
            problems.append(f"{name}/{pin} drives {', '.join(others[:3])}" + (" and more" if len(others) > 3 else ""))
        else:
            alone += 1
    report.faults_of("loads", problems)
    report.line(f"loads: {open_pins + alone} output pins without a load ({open_pins} on no net, "
                f"{alone} alone on a net)")


def check_scan_and_clocks(layout, masters, pins, spares, chains, clock_ports, report, clocks=None):
    if chains is None:
        report.line("scan: no chain list given, not checked")
    else:
        path, entries = chains
        listed = [f"{instance} is chain {chain} position {position}" for chain, position, instance in entries
                  if instance in spares]
        report.faults_of("scan", listed)
        report.line(f"scan: {plural(len(listed), 'spare cell')} among {plural(len(entries), 'chain position')} in {path}")

    nets = layout["nets"]
    components = layout["components"]
    problems = []
    seen = set()
    for name, _, pin, _, net in pins:
        if net is None or net in seen or (clocks is not None and (name, pin) in clocks):
            continue
        seen.add(net)
        connections, use_clock = nets[net]
        reasons = ["USE CLOCK"] if use_clock else []
        for instance, other in connections:
            if instance == "PIN":
                if other in clock_ports:
                    reasons.append(f"port {other}")
                continue
            if instance in spares or instance not in components:
                continue
            master = masters.get(components[instance][0])
            if master is None:
                continue
            use = master["pins"].get(other, {}).get("use")
            if use == "CLOCK" or other in ("CLK", "clk") or VT_SUFFIX.sub("", master["name"]).startswith("ICG"):
                reasons.append(f"{instance}/{other}")
        if reasons:
            problems.append(f"net {net} of {name} is a clock net ({', '.join(reasons[:3])})")
    report.faults_of("clocks", problems)
    if clocks is None:
        report.line(f"clocks: {len(problems)} of {len(seen)} nets on spare pins are clock nets")
        return
    report.line(f"clocks: {len(problems)} of {len(seen)} nets on spare pins other than the flip-flop clocks "
                f"are clock nets")
    check_flop_clocks(layout, masters, clocks, report)


def flop_clock_pins(layout, masters, modules, pins):
    """Clock pins of the spare flip-flops, with their nets."""
    clocks = {}
    for name, index, pin, output, net in pins:
        master = masters[layout["components"][name][0]]
        if modules[index][name][0] == "flop" and not output and master["pins"][pin]["use"] == "CLOCK":
            clocks[(name, pin)] = net
    return clocks


def clock_path(layout, masters, pin_nets, net):
    """Walk from a net back through buffers, inverters and clock gates: the port reached or where the
    walk stopped, the clock gates passed, the polarity and the number of cells passed."""
    nets = layout["nets"]
    components = layout["components"]
    gates = []
    inverted = False
    cells = 0
    seen = set()
    while True:
        if net in seen:
            return {"stop": "a loop", "gates": gates}
        seen.add(net)
        connections = nets[net][0]
        drivers = []
        ports = []
        for instance, pin in connections:
            if instance == "PIN":
                ports.append(pin)
                continue
            master = masters.get(components.get(instance, ("",))[0])
            if master is not None and master["pins"].get(pin, {}).get("direction", "").startswith("OUTPUT"):
                drivers.append((instance, pin))
        if not drivers:
            if ports:
                return {"port": ports[0], "gates": gates, "inverted": inverted, "cells": cells}
            return {"stop": f"net {net} without a driver", "gates": gates}
        if len(drivers) > 1:
            return {"stop": f"net {net} with {len(drivers)} drivers", "gates": gates}
        instance, pin = drivers[0]
        master = components[instance][0]
        if kind_of(masters[master]) == "tie":
            return {"tie": instance, "gates": gates}
        kind = CLOCK_CELL.match(VT_SUFFIX.sub("", master))
        if not kind:
            return {"stop": f"{instance}/{pin} {master}", "gates": gates}
        if kind.group(1) == "ICG":
            gates.append(instance)
        elif kind.group(1) == "INV":
            inverted = not inverted
        source = "CLK" if kind.group(1) == "ICG" else "A"
        net = pin_nets.get((instance, source))
        if net is None:
            return {"stop": f"{instance}/{source} on no net", "gates": gates}
        cells += 1


def check_flop_clocks(layout, masters, clocks, report, port="clk"):
    """Under the leaf rule every spare flip-flop's clock is on an ungated net of the port's tree,
    with the root's polarity. Before the tree is built, its registers hang on the port's own net,
    and so do the spares."""
    nets = layout["nets"]
    components = layout["components"]
    pin_nets = {}
    for net, (connections, _) in nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                pin_nets[(instance, pin)] = net
    roots = [net for net, (connections, _) in nets.items() if ("PIN", port) in connections]
    if len(roots) != 1:
        report.fault(f"clocks: port {port} is on {len(roots)} nets")
        return
    root = roots[0]
    loads = [components[i][0] for i, _ in nets[root][0] if i != "PIN" and not i.startswith("spare_")]
    built = bool(loads) and all(CLOCK_CELL.match(VT_SUFFIX.sub("", m)) and not m.startswith("ICG") for m in loads)

    problems = []
    leaves = set()
    for (name, pin), net in sorted(clocks.items()):
        if net is None:
            problems.append(f"{name}/{pin} is open")
            continue
        path = clock_path(layout, masters, pin_nets, net)
        if "tie" in path:
            problems.append(f"{name}/{pin} is tied by {path['tie']} on net {net}")
        elif path["gates"]:
            problems.append(f"{name}/{pin} is on net {net} behind clock gate {path['gates'][0]}")
        elif "stop" in path:
            problems.append(f"{name}/{pin} is on net {net} which is not on the {port} tree (the walk stops at {path['stop']})")
        elif path["port"] != port:
            problems.append(f"{name}/{pin} is on net {net} of port {path['port']}")
        elif path["inverted"]:
            problems.append(f"{name}/{pin} is on net {net} of inverted polarity")
        elif path["cells"] == 0 and built:
            problems.append(f"{name}/{pin} is on net {net} of port {port} and not on a leaf of its tree")
        else:
            leaves.add(net)
    report.faults_of("clocks", problems)
    placed = len(clocks) - len(problems)
    if built:
        report.line(f"clocks: {placed} of {plural(len(clocks), 'spare flip-flop')} on ungated {port} leaf nets "
                    f"({plural(len(leaves), 'net')})")
    else:
        report.line(f"clocks: {placed} of {plural(len(clocks), 'spare flip-flop')} on ungated {port} nets "
                    f"({plural(len(leaves), 'net')}), the tree not built yet")


def check_netlist(layout, pins, spares, netlist, report):
    if netlist is None:
        report.line("netlist: not given, not checked")
        return
    path, instances = netlist
    components = layout["components"]
    def_pins = defaultdict(dict)
    for name, _, pin, _, net in pins:
        if net is not None:
            def_pins[name][pin] = plain(net)
    problems = []
    for name in sorted(spares):
        if name not in instances:
            problems.append(f"{name} is not in the netlist")
            continue
        master, verilog_pins = instances[name]
        if master != components[name][0]:
            problems.append(f"{name} is {master} in the netlist, {components[name][0]} in the layout")
        for pin in sorted(set(verilog_pins) | set(def_pins[name])):
            if verilog_pins.get(pin) != def_pins[name].get(pin):
                problems.append(f"{name}/{pin} is on {verilog_pins.get(pin) or 'no net'} in the netlist, "
                                f"{def_pins[name].get(pin) or 'no net'} in the layout")
    for name in sorted(set(instances) - set(spares)):
        problems.append(f"{name} is in the netlist, not in the layout")
    report.faults_of("netlist", problems)
    report.line(f"netlist: {len(spares)} spare cells of the layout against {len(instances)} in {path}")


def check_reference(layout, spares, reference, report):
    if reference is None:
        report.line("reference: not given, not checked")
        return
    components = layout["components"]
    theirs = {name: value for name, value in reference["components"].items() if name.startswith("spare_")}
    problems = []
    if reference["units"] != layout["units"]:
        problems.append(f"units {reference['units']} in the reference, {layout['units']} in the layout")
    for name in sorted(set(spares) | set(theirs)):
        if name not in theirs:
            problems.append(f"{name} is added")
        elif name not in components:
            problems.append(f"{name} is removed")
        else:
            master, _, x, y, orient = components[name]
            old_master, _, old_x, old_y, old_orient = theirs[name]
            if master != old_master:
                problems.append(f"{name} is {master}, {old_master} in the reference")
            if (x, y, orient) != (old_x, old_y, old_orient):
                problems.append(f"{name} is at ({x} {y}) {orient}, ({old_x} {old_y}) {old_orient} in the reference")
    report.faults_of("reference", problems)
    report.line(f"reference: {len(spares)} spare cells against {len(theirs)} in {reference['path']}")


def summary(layout, cells, modules):
    units2 = layout["units"] ** 2
    rows = defaultdict(lambda: [0, 0])
    for names in modules.values():
        for name, (function, _) in names.items():
            master = layout["components"][name][0]
            rows[(function, master)][0] += 1
            if name in cells:
                box = cells[name]
                rows[(function, master)][1] += (box[2] - box[0]) * (box[3] - box[1])
    print(f"{'function':<10}{'master':<24}{'cells':>7}{'area um2':>11}")
    order = {f: i for i, f in enumerate(FUNCTIONS + ("tie",))}
    for (function, master), (count, area) in sorted(rows.items(), key=lambda r: (order.get(r[0][0], 99), r[0][1])):
        print(f"{function:<10}{master:<24}{count:>7}{area / units2:>11.3f}")
    count = sum(r[0] for r in rows.values())
    area = sum(r[1] for r in rows.values())
    print(f"{'total':<34}{count:>7}{area / units2:>11.3f}")
    sizes = sorted(len(names) for names in modules.values())
    print(f"{len(modules)} modules of {sizes[0]} to {sizes[-1]} cells, {area / units2 / len(modules):.3f} um2 a module")


def run(args, report):
    named = [args.layout] + args.lef + [p for p in (args.netlist, args.chains, args.reference, args.used) if p]
    named += args.config
    missing = [path for path in named if not os.path.isfile(path)]
    for path in missing:
        report.fault(f"{path} does not exist")
    if missing:
        return

    recipe = parse_recipe(args.recipe, "--recipe") if args.recipe else read_recipe(args.config)
    flop_clock = read_flop_clock(args.config)
    masters = read_lefs(args.lef)
    layout = read_def(args.layout)
    netlist = (args.netlist, read_netlist(args.netlist)) if args.netlist else None
    chains = (args.chains, read_chains(args.chains)) if args.chains else None
    reference = read_def(args.reference, with_nets=False) if args.reference else None

    components = layout["components"]
    unknown = Counter(master for master, *_ in components.values() if master not in masters)
    report.faults_of("master not in the LEFs", [f"{m} ({plural(c, 'component')})" for m, c in sorted(unknown.items())])
    kinds = Counter(kind_of(masters[master]) for master, *_ in components.values() if master in masters)
    die = layout["die"]
    units = layout["units"]
    report.line(f"layout: {args.layout}, die {(die[2] - die[0]) / units:g} x {(die[3] - die[1]) / units:g} um, "
                f"{len(components)} components ({plural(kinds['macro'], 'macro')}, {kinds['physical']} fillers, decaps and taps), "
                f"{len(layout['nets'])} nets")

    modules = find_modules(layout, report)
    if not modules:
        report.fault("no module found, no component is named spare_<k>_<function>_<i>")
        return
    cells = geometry(layout, masters)

    check_recipe(layout, masters, recipe, modules, report)
    check_reach(layout, masters, cells, modules, args.bound, report)
    check_area(layout, masters, cells, modules, args.area[0], args.area[1], report)
    check_kind(layout, masters, modules, report)
    pins, spares = spare_pins(layout, masters, modules)
    used = read_used(args.used) if args.used else frozenset()
    if used:
        check_used(layout, modules, pins, spares, used, report)
    # under the leaf rule the flip-flop clocks are held to a rule of their own, not tied
    clocks = flop_clock_pins(layout, masters, modules, pins) if flop_clock == "leaf" else None
    check_ties(layout, modules, pins, spares, report, used, clocks or frozenset())
    check_loads(layout, modules, pins, report, used)
    check_scan_and_clocks(layout, masters, pins, spares, chains, args.clock_ports.split(), report, clocks)
    check_netlist(layout, pins, spares, netlist, report)
    check_reference(layout, spares, reference, report)
    summary(layout, cells, modules)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", nargs="?", help="layout DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, repeated")
    parser.add_argument("--netlist", help="the layout's Verilog netlist")
    parser.add_argument("--chains", help="scan chain list (chain, position, instance, clock)")
    parser.add_argument("--reference", help="DEF of the layout after the spare stage, or of an earlier stage")
    parser.add_argument("--recipe", help="module recipe as MASTER:COUNT words, in place of SPARE_MODULE")
    parser.add_argument("--config", action="append",
                        help="make file setting SPARE_MODULE and SPARE_FLOP_CLOCK, repeated, the last wins")
    parser.add_argument("--rule", action="store_true",
                        help="print the spare flip-flop clock rule of the settings (tie or leaf) and stop")
    parser.add_argument("--bound", type=float, default=30.0, help="reach of a module in um (Manhattan)")
    parser.add_argument("--area", type=float, nargs=2, default=(1.0, 3.0), metavar=("LOW", "HIGH"),
                        help="share of the standard-cell area in percent")
    parser.add_argument("--clock-ports", default="clk pclk")
    parser.add_argument("--used", help="spare cells that a metal change connected, from its report")
    args = parser.parse_args()
    args.config = args.config or ["flow/config.mk"]
    if args.rule:
        try:
            print(read_flop_clock(args.config))
        except CannotRun as error:
            print(f"spares: fault: cannot run: {error}")
            return 1
        return 0
    if args.layout is None or not args.lef:
        parser.error("a layout DEF and at least one --lef are required")

    report = Report()
    try:
        run(args, report)
    except CannotRun as error:
        report.fault(f"cannot run: {error}")
    if report.faults:
        print(f"spares: FAIL ({plural(report.faults, 'fault')})")
        return 1
    print("spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
