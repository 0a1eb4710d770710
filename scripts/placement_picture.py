"""Draws the placement of a layout DEF as a PNG, its standard cells coloured by unit."""
import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict

import numpy as np
import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("engine 0", 0x1f77b4),
    ("engine 1", 0xff7f0e),
    ("engine 2", 0x2ca02c),
    ("engine 3", 0xd62728),
    ("distributor", 0x9467bd),
    ("release merge", 0x8c564b),
    ("through stage", 0x17becf),
    ("registers", 0xbcbd22),
    ("APB", 0xe377c2),
    ("clock tree", 0x000000),
    ("other", 0xffc400),
    ("spare", 0xff00ff),
    ("unknown", 0xb4b4b4),
]
UNIT = {name: index for index, (name, _) in enumerate(UNITS)}
# the units before spare are the ones that vote for an unnamed neighbour
VOTERS = UNIT["spare"]

UNIT_PREFIXES = [
    ("u_distributor.", "distributor"),
    ("u_release_merge.", "release merge"),
    ("u_through_stage.", "through stage"),
    ("u_registers.", "registers"),
    ("u_apb.", "APB"),
]
ENGINE = re.compile(r"g_engine\\?\[(\d+)\\?\]\.")
CLOCK_NAME = re.compile(r"(clkbuf|clkload|clock_root|sram_clock)")
SPARE = re.compile(r"(spare_\d+)_")
PHYSICAL_MASTER = re.compile(r"(FILLER|DECAP|TAPCELL|TAP_|ENDCAP)")
PHYSICAL_CLASS = ("SPACER", "WELLTAP", "ENDCAP")

PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
USE = re.compile(r"\+\s*USE\s+(\w+)")
WIRING = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER)\s")
PIN_LAYER = re.compile(r"\+\s*LAYER\s+\S+(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?"
                       r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")

# pins of the scan chain and its enable say nothing about the unit
SKIPPED_PINS = {"SI", "SE"}
CLOCK_SINKS = {"CLK"}
FANOUT_LIMIT = 40
ROUNDS = 6

CHAR_WIDTH = 0.75
TITLE_PX = 22
LEGEND_PX = 14
LABEL_PX = 11
LEADER_PX = 14
MARK_PX = 6
MARGIN_PX = 12


class CannotDraw(Exception):
    pass


def shown(name):
    return name.replace("\\", "")


def section(text, keyword):
    start = re.search(r"^\s*%s\s+\d+\s*;" % keyword, text, re.M)
    if not start:
        return ""
    end = text.find("END " + keyword, start.end())
    if end < 0:
        raise CannotDraw("%s section has no end" % keyword)
    return text[start.end():end]


def chunks(body):
    return re.split(r"\n\s*-\s+", "\n" + body)[1:]


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CannotDraw("cannot read LEF %s: %s" % (path, error))
        name = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name, kind, size = words[1], "", None
            elif words[0] == "CLASS" and name:
                kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and name and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if size:
                    masters[name] = size + (kind,)
                name = None
    if not masters:
        raise CannotDraw("no macro size in " + ", ".join(paths))
    return masters


def unit_of(name):
    match = ENGINE.match(name)
    if match:
        engine = int(match.group(1))
        return UNIT["engine %d" % engine] if engine < 4 else UNIT["other"]
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return UNIT[unit]
    if CLOCK_NAME.match(name):
        return UNIT["clock tree"]
    if name.startswith("spare_"):
        return UNIT["spare"]
    if "." in name or "$" in name:
        return UNIT["other"]
    return -1


class Design:
    def __init__(self, path, masters):
        try:
            text = open(path).read()
        except OSError as error:
            raise CannotDraw("cannot read %s: %s" % (path, error))
        match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        self.name = match.group(1) if match else os.path.basename(path)
        match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        self.units = int(match.group(1)) if match else 1000
        match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not match:
            raise CannotDraw("no DIEAREA in " + path)
        self.die = db.Box(*[int(value) for value in match.groups()])
        self.read_components(section(text, "COMPONENTS"), masters)
        self.read_pins(section(text, "PINS"))
        self.net_text = section(text, "NETS")

    def read_components(self, body, masters):
        self.cells = []
        self.macros = []
        self.unsized = Counter()
        for chunk in chunks(body):
            words = chunk.split(None, 2)
            if len(words) < 2:
                continue
            name, master = words[0], words[1]
            place = PLACEMENT.search(chunk)
            if not place:
                continue
            if master not in masters:
                self.unsized[master] += 1
                continue
            width, height, kind = masters[master]
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(place.group(1)), int(place.group(2))
            box = (x, y, x + round(width * self.units), y + round(height * self.units))
            if kind.startswith(("BLOCK", "RING", "PAD")):
                self.macros.append((name, box))
            elif not PHYSICAL_MASTER.match(master) and not any(word in kind for word in PHYSICAL_CLASS):
                self.cells.append((name, master, box))
        if not self.cells:
            raise CannotDraw("no placed standard cell parsed (%d components of masters without a LEF size)"
                             % sum(self.unsized.values()))
        self.index = {name: number for number, (name, _, _) in enumerate(self.cells)}

    def read_pins(self, body):
        self.pins = []
        for chunk in chunks(body):
            name = chunk.split(None, 1)[0]
            use = USE.search(chunk)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            shape = PIN_LAYER.search(chunk)
            place = PLACEMENT.search(chunk)
            if not shape or not place:
                continue
            x0, y0, x1, y1 = [int(value) for value in shape.groups()]
            x, y = int(place.group(1)), int(place.group(2))
            self.pins.append((name, db.Box(x + x0, y + y0, x + x1, y + y1)))

    def read_nets(self, wanted):
        self.nets = []
        self.clock_cells = set()
        self.wanted = {}
        for chunk in chunks(self.net_text):
            head_end = chunk.find("+")
            head = chunk if head_end < 0 else chunk[:head_end]
            name = head.split(None, 1)[0]
            wiring = WIRING.search(chunk, max(head_end, 0))
            routed = wiring.start() if wiring else -1
            use = USE.search(chunk, max(head_end, 0), routed if routed > 0 else len(chunk))
            use = use.group(1) if use else "SIGNAL"
            connections = CONNECTION.findall(head[len(name):])
            if name in wanted:
                self.wanted[name] = (connections, chunk[routed:] if routed > 0 else "")
            if use == "CLOCK" or name in ("clk", "pclk"):
                self.clock_cells.update(cell for cell, pin in connections if cell != "PIN" and pin not in CLOCK_SINKS)
                continue
            if use != "SIGNAL":
                continue
            members = [self.index[cell] for cell, pin in connections
                       if pin not in SKIPPED_PINS and cell in self.index]
            if 1 < len(members) <= FANOUT_LIMIT:
                self.nets.append(members)

    def classify(self):
        labels = np.array([unit_of(name) for name, _, _ in self.cells], dtype=np.int64)
        self.named = int((labels >= 0).sum())
        for cell in self.clock_cells:
            number = self.index.get(cell)
            if number is not None and labels[number] < 0:
                labels[number] = UNIT["clock tree"]
        net_of = np.repeat(np.arange(len(self.nets)), [len(members) for members in self.nets])
        cell_of = np.fromiter((cell for members in self.nets for cell in members), dtype=np.int64,
                              count=len(net_of))
        self.rounds = 0
        for _ in range(ROUNDS):
            unknown = labels < 0
            if not unknown.any():
                break
            known = (labels[cell_of] >= 0) & (labels[cell_of] < VOTERS)
            counts = np.zeros((len(self.nets), VOTERS))
            np.add.at(counts, (net_of[known], labels[cell_of[known]]), 1)
            votes = np.zeros((len(self.cells), VOTERS))
            for unit in range(VOTERS):
                votes[:, unit] = np.bincount(cell_of, weights=counts[net_of, unit], minlength=len(self.cells))
            settled = unknown & (votes.sum(axis=1) > 0)
            if not settled.any():
                break
            labels[settled] = votes[settled].argmax(axis=1)
            self.rounds += 1
        self.guessed = int((labels >= 0).sum()) - self.named
        labels[labels < 0] = UNIT["unknown"]
        self.labels = labels

    def wires(self):
        segments = []
        vias = []
        for connections, routing in self.wanted.values():
            for piece in re.split(r"\bNEW\b", routing):
                piece = RECT.sub("", piece)
                points = []
                for x, y in POINT.findall(piece):
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                for start, end in zip(points, points[1:]):
                    segments.append((start, end))
                if len(points) == 1:
                    vias.append(points[0])
        return segments, vias


def text_region(string, height, dbu):
    """Text polygons, one line after another downwards, with their bottom left corner at 0, 0."""
    generator = db.TextGenerator.default_generator()
    magnification = height / (generator.height() * generator.dbu())
    region = db.Region()
    lines = string.split("\n")
    for number, line in enumerate(lines):
        shift = round((len(lines) - 1 - number) * height * 1.3 / dbu)
        region += generator.text(line, dbu, magnification).moved(0, shift)
    return region


def text_width(string, height):
    return len(string) * height * CHAR_WIDTH


def spread(items, low, high, gap):
    """Starts of labels (center, size) placed along a line without overlap."""
    order = sorted(range(len(items)), key=lambda number: items[number][0])
    starts = [0.0] * len(items)
    position = low
    for number in order:
        center, size = items[number]
        starts[number] = max(center - size / 2, position)
        position = starts[number] + size + gap
    limit = high
    for number in reversed(order):
        size = items[number][1]
        starts[number] = max(min(starts[number], limit - size), low)
        limit = starts[number] - gap
    return starts


def blend(colour, amount):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(value + (255 - value) * amount) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def edge_of(box, die):
    center = box.center()
    distances = {"W": center.x - die.left, "E": die.right - center.x,
                 "S": center.y - die.bottom, "N": die.top - center.y}
    return min(distances, key=distances.get)


class Picture:
    def __init__(self, design, window, width):
        self.design = design
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / design.units
        self.top = self.layout.create_cell(design.name)
        self.layers = []
        self.window = window
        self.width = width

    def layer(self, colour, frame=None, width=1, hollow=False):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, colour, colour if frame is None else frame, width, hollow))
        return index

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def um(self, pixels):
        return round(pixels * self.dbu_per_px)

    def text(self, layer, string, x, y, pixels):
        region = text_region(string, pixels * self.dbu_per_px * self.layout.dbu, self.layout.dbu)
        bbox = region.bbox()
        region.move(x - bbox.left, y - bbox.bottom)
        self.top.shapes(layer).insert(region)

    def frame(self, pin_labels):
        """Sets the scale and the canvas around the window from the margins that labels need."""
        die, window = self.design.die, self.window
        shows = {"W": window.left <= die.left, "E": window.right >= die.right,
                 "S": window.bottom <= die.bottom, "N": window.top >= die.top}
        label_px = {edge: 0 for edge in "WESN"}
        for edge, label, _ in pin_labels:
            if shows[edge]:
                size = text_width(label, LABEL_PX) if edge in "WE" else LABEL_PX
                label_px[edge] = max(label_px[edge], size + LEADER_PX + MARK_PX)
        self.shows = shows
        left = MARGIN_PX + label_px["W"]
        right = MARGIN_PX + label_px["E"]
        self.dbu_per_px = window.width() / float(self.width - left - right)
        self.legend_rows = self.legend_layout()
        top = MARGIN_PX + TITLE_PX * 2 + label_px["N"]
        bottom = MARGIN_PX + label_px["S"] + len(self.legend_rows) * LEGEND_PX * 1.8
        self.height = int(round(top + bottom + window.height() / self.dbu_per_px))
        self.canvas = db.Box(window.left - self.um(left), window.bottom - self.um(bottom),
                             window.right + self.um(right), window.top + self.um(top))

    def legend_layout(self):
        rows = [[]]
        used = 0
        room = self.width - 2 * MARGIN_PX
        for entry in self.legend:
            size = LEGEND_PX * 1.5 + text_width(entry[0], LEGEND_PX) + LEGEND_PX * 2
            if used + size > room and rows[-1]:
                rows.append([])
                used = 0
            rows[-1].append((entry, used))
            used += size
        return rows

    def save(self, path, oversampling=3):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        index = view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        # the view draws the last layer of its list on top
        for layer, fill, frame, width, hollow in reversed(self.layers):
            node = lay.LayerProperties()
            node.source_layer_index = layer
            node.source_cellview = index
            node.fill_color = fill
            node.frame_color = frame
            node.width = width
            node.dither_pattern = 1 if hollow else 0
            view.insert_layer(view.end_layers(), node)
        canvas = db.DBox(self.canvas.left * self.layout.dbu, self.canvas.bottom * self.layout.dbu,
                         self.canvas.right * self.layout.dbu, self.canvas.top * self.layout.dbu)
        view.save_image_with_options(path, self.width, self.height, 0, oversampling, 0, canvas, False)


def macro_label(name, box, picture):
    """Largest legible form of a macro name that fits inside its outline, or None."""
    full = shown(name)
    shorter = re.sub(r"\.u_ram$", "", full)
    shortest = shorter.replace("u_engine.", "")
    long_side = max(box.width(), box.height()) / picture.dbu_per_px - 8
    short_side = min(box.width(), box.height()) / picture.dbu_per_px - 8
    for string in (full, shorter, shortest):
        for lines in ([string], string.split(".")):
            height = min(long_side / max(len(line) for line in lines) / CHAR_WIDTH,
                         short_side / len(lines) / 1.3, 13)
            if height >= 8:
                return "\n".join(lines), height
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="LAYOUT.def")
    parser.add_argument("picture_path", metavar="OUT.png")
    parser.add_argument("--lef", nargs="+", action="extend", default=[], required=True,
                        help="LEF files with the sizes of every cell and macro")
    parser.add_argument("--title")
    parser.add_argument("--nets", metavar="FILE", help="nets whose routed wires are drawn, one a line")
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="window in um")
    parser.add_argument("--width", type=int, default=2000, help="picture width in pixels")
    arguments = parser.parse_args()
    started = time.time()

    wanted = set()
    if arguments.nets:
        try:
            wanted = {line.strip() for line in open(arguments.nets) if line.strip()}
        except OSError as error:
            raise CannotDraw("cannot read %s: %s" % (arguments.nets, error))
        if not wanted:
            raise CannotDraw("no net named in " + arguments.nets)

    masters = read_lefs(arguments.lef)
    design = Design(arguments.def_path, masters)
    design.read_nets(wanted)
    design.classify()
    if wanted and not design.wanted:
        raise CannotDraw("none of the %d nets of %s is in %s" % (len(wanted), arguments.nets, arguments.def_path))

    die = design.die
    window = die
    if arguments.area:
        x0, y0, x1, y1 = [round(value * design.units) for value in arguments.area]
        window = db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        if window.empty() or window.width() == 0 or window.height() == 0 or not window.overlaps(die):
            raise CannotDraw("the area does not overlap the die")
    if arguments.width < 200:
        raise CannotDraw("a picture narrower than 200 pixels is not legible")

    # pin groups by bus and edge
    groups = defaultdict(list)
    for name, box in design.pins:
        groups[(edge_of(box, die), re.sub(r"\[\d+\]$", "", name))].append(box)
    pin_labels = []
    for (edge, label), boxes in groups.items():
        along = [(box.center().y if edge in "WE" else box.center().x) for box in boxes]
        low, high = min(along), max(along)
        inside = [value for value in along
                  if (window.bottom <= value <= window.top if edge in "WE" else window.left <= value <= window.right)]
        if inside:
            pin_labels.append((edge, label + ("[%d]" % len(boxes) if len(boxes) > 1 else ""), (low + high) / 2))

    counts = Counter(design.labels.tolist())
    spare_modules = defaultdict(list)
    for number, (name, _, box) in enumerate(design.cells):
        if design.labels[number] == UNIT["spare"]:
            match = SPARE.match(name)
            spare_modules[match.group(1) if match else name].append(box)

    picture = Picture(design, window, arguments.width)
    picture.legend = [("%s %d" % (name, counts[index]), index) for index, (name, _) in enumerate(UNITS)
                      if counts[index] or name not in ("spare", "other", "unknown")]
    if spare_modules:
        picture.legend.append(("spare module %d" % len(spare_modules), "spare module"))
    if wanted:
        picture.legend.append(("routed net %d" % len(design.wanted), "net"))
        picture.legend.append(("cell on a drawn net", "net cell"))
    picture.frame(pin_labels)
    dimmed = 0.72 if wanted else 0.0

    # layers, top first
    text_layer = picture.layer(0x000000)
    leader_layer = picture.layer(0x808080)
    legend_spare_layer = picture.layer(0xff00ff, width=3, hollow=True)
    legend_wire_layer = picture.layer(0xe00000)
    legend_cell_layer = picture.layer(0x000000)
    swatch_layers = [picture.layer(colour) for _, colour in UNITS]
    mask_layer = picture.layer(0xffffff)
    net_cell_layer = picture.layer(0x000000)
    wire_layer = picture.layer(0xe00000)
    via_layer = picture.layer(0xe00000)
    spare_box_layer = picture.layer(0xff00ff, width=3, hollow=True)
    die_layer = picture.layer(0x000000, width=2, hollow=True)
    macro_text_layer = picture.layer(0x303030)
    macro_layer = picture.layer(0xf2f2f2, frame=0x404040, width=2)
    net_pin_layer = picture.layer(0xe00000)
    pin_layer = picture.layer(0x1030a0)
    cell_layers = [picture.layer(blend(colour, dimmed)) for _, colour in UNITS]

    # margins kept clear of what lies outside the window
    reach = picture.um(MARK_PX + 1)
    hole = db.Box(window.left - (reach if picture.shows["W"] else 0), window.bottom - (reach if picture.shows["S"] else 0),
                  window.right + (reach if picture.shows["E"] else 0), window.top + (reach if picture.shows["N"] else 0))
    picture.top.shapes(mask_layer).insert(db.Region(picture.canvas) - db.Region(hole))

    # cells
    for number, (name, master, box) in enumerate(design.cells):
        picture.box(cell_layers[design.labels[number]], db.Box(*box))

    # macros
    for name, box in design.macros:
        box = db.Box(*box)
        picture.box(macro_layer, box)
        label = macro_label(name, box, picture)
        if label:
            string, height = label
            region = text_region(string, height * picture.dbu_per_px * picture.layout.dbu, picture.layout.dbu)
            if box.height() > box.width():
                region.transform(db.Trans(db.Trans.R90))
            bbox = region.bbox()
            region.move(box.center().x - bbox.center().x, box.center().y - bbox.center().y)
            picture.top.shapes(macro_text_layer).insert(region)

    # die and pins
    picture.box(die_layer, die)
    mark = picture.um(MARK_PX)
    net_pins = {connection[1] for connections, _ in design.wanted.values()
                for connection in connections if connection[0] == "PIN"}
    for name, box in design.pins:
        edge = edge_of(box, die)
        if edge == "W":
            box = db.Box(die.left - mark, box.bottom, die.left, box.top)
        elif edge == "E":
            box = db.Box(die.right, box.bottom, die.right + mark, box.top)
        elif edge == "S":
            box = db.Box(box.left, die.bottom - mark, box.right, die.bottom)
        else:
            box = db.Box(box.left, die.top, box.right, die.top + mark)
        picture.box(net_pin_layer if name in net_pins else pin_layer, box)

    # pin labels
    label_height = picture.um(LABEL_PX)
    gap = picture.um(3)
    for edge in "WESN":
        if not picture.shows[edge]:
            continue
        labels = [(label, center) for label_edge, label, center in pin_labels if label_edge == edge]
        if edge in "WE":
            items = [(center, label_height) for _, center in labels]
            starts = spread(items, picture.canvas.bottom + gap, picture.canvas.top - picture.um(TITLE_PX * 2), gap)
        else:
            items = [(center, picture.um(text_width(label, LABEL_PX))) for label, center in labels]
            starts = spread(items, picture.canvas.left + gap, picture.canvas.right - gap, picture.um(8))
        for (label, center), (_, size), start in zip(labels, items, starts):
            if edge == "W":
                end = db.Point(die.left - mark - picture.um(LEADER_PX), start + size // 2)
                picture.text(text_layer, label, end.x - picture.um(text_width(label, LABEL_PX) + 3), start, LABEL_PX)
                root = db.Point(die.left - mark, round(center))
            elif edge == "E":
                end = db.Point(die.right + mark + picture.um(LEADER_PX), start + size // 2)
                picture.text(text_layer, label, end.x + picture.um(3), start, LABEL_PX)
                root = db.Point(die.right + mark, round(center))
            elif edge == "S":
                end = db.Point(start + size // 2, die.bottom - mark - picture.um(LEADER_PX))
                picture.text(text_layer, label, start, end.y - label_height - picture.um(2), LABEL_PX)
                root = db.Point(round(center), die.bottom - mark)
            else:
                end = db.Point(start + size // 2, die.top + mark + picture.um(LEADER_PX))
                picture.text(text_layer, label, start, end.y + picture.um(2), LABEL_PX)
                root = db.Point(round(center), die.top + mark)
            picture.top.shapes(leader_layer).insert(db.Edge(root, end))

    # spare modules
    margin = picture.um(3)
    for boxes in spare_modules.values():
        outline = db.Box()
        for box in boxes:
            outline += db.Box(*box)
        picture.box(spare_box_layer, outline.enlarged(margin, margin))

    # routed nets and the cells on them
    dot = picture.um(0.5)
    if design.wanted:
        segments, vias = design.wires()
        for start, end in segments:
            picture.top.shapes(wire_layer).insert(db.Edge(db.Point(*start), db.Point(*end)))
        for x, y in vias:
            picture.box(via_layer, db.Box(x - dot, y - dot, x + dot, y + dot))
        for connections, _ in design.wanted.values():
            for cell, pin in connections:
                number = design.index.get(cell)
                if number is not None:
                    picture.box(net_cell_layer, db.Box(*design.cells[number][2]).enlarged(2 * dot, 2 * dot))

    # title
    canvas = picture.canvas
    title = arguments.title or "%s placement" % design.name
    picture.text(text_layer, title, canvas.left + picture.um(MARGIN_PX), canvas.top - picture.um(TITLE_PX * 1.5),
                 TITLE_PX)
    summary = "%d cells, %d macros, %d pins, %d unnamed cells given the unit of their nets" % (
        len(design.cells), len(design.macros), len(design.pins), design.guessed)
    if design.wanted:
        summary += ", %d nets drawn" % len(design.wanted)
    picture.text(leader_layer, summary,
                 canvas.left + picture.um(MARGIN_PX + text_width(title, TITLE_PX) + TITLE_PX * 1.5),
                 canvas.top - picture.um(TITLE_PX * 1.5), LEGEND_PX)

    # legend
    for row_number, row in enumerate(picture.legend_rows):
        y = canvas.bottom + picture.um(MARGIN_PX + (len(picture.legend_rows) - 1 - row_number) * LEGEND_PX * 1.8)
        for (label, key), offset in row:
            x = canvas.left + picture.um(MARGIN_PX + offset)
            swatch = db.Box(x, y, x + picture.um(LEGEND_PX), y + picture.um(LEGEND_PX))
            if key == "spare module":
                picture.box(legend_spare_layer, swatch)
            elif key == "net":
                middle = (swatch.bottom + swatch.top) // 2
                picture.box(legend_wire_layer, db.Box(swatch.left, middle - dot, swatch.right, middle + dot))
            elif key == "net cell":
                picture.box(legend_cell_layer, swatch)
            else:
                picture.box(swatch_layers[key], swatch)
            picture.text(text_layer, label, x + picture.um(LEGEND_PX * 1.5), y, LEGEND_PX)

    # a picture left from an earlier run must not pass for this one
    os.makedirs(os.path.dirname(os.path.abspath(arguments.picture_path)), exist_ok=True)
    if os.path.exists(arguments.picture_path):
        os.remove(arguments.picture_path)
    picture.save(arguments.picture_path)
    if not os.path.isfile(arguments.picture_path) or os.path.getsize(arguments.picture_path) == 0:
        raise CannotDraw("no picture written to " + arguments.picture_path)

    if design.unsized:
        print("placement picture: %d cells of %d masters without a LEF size are not drawn (%s)" % (
            sum(design.unsized.values()), len(design.unsized), ", ".join(sorted(design.unsized)[:5])))
    print("placement picture: %d cells (%d named, %d by their nets in %d rounds, %d unknown), %d macros, %d pins, "
          "%d spare modules, %d nets drawn, %.1f s, %s" % (
              len(design.cells), design.named, design.guessed, design.rounds, counts[UNIT["unknown"]],
              len(design.macros), len(design.pins), len(spare_modules), len(design.wanted),
              time.time() - started, arguments.picture_path))


if __name__ == "__main__":
    try:
        main()
    except CannotDraw as error:
        sys.exit("placement picture: " + str(error))
