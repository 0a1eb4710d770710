import bisect
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.name() == name)]


class LibertyError(Exception):
    pass


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(text):
    items = tokens(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(items):
            raise LibertyError("file ends inside a group")
        item = items[position]
        if expected is not None and item != expected:
            raise LibertyError(f"expected {expected!r}, found {item!r} at token {position}")
        position += 1
        return item

    def body(group):
        while True:
            if position >= len(items):
                raise LibertyError(f"group {group.kind} {group.name()} is not closed")
            if items[position] == "}":
                take()
                return
            keyword = take()
            if items[position] == ":":
                take()
                value = []
                while items[position] != ";":
                    value.append(take())
                take(";")
                group.attrs[keyword] = unquote(" ".join(value))
                continue
            take("(")
            args = []
            while items[position] != ")":
                item = take()
                if item != ",":
                    args.append(unquote(item))
            take(")")
            if items[position] == "{":
                take()
                child = Group(keyword, args)
                body(child)
                group.groups.append(child)
            else:
                if items[position] == ";":
                    take()
                group.complex.setdefault(keyword, []).append(args)

    top = Group("file", [])
    while position < len(items):
        keyword = take()
        take("(")
        args = []
        while items[position] != ")":
            item = take()
            if item != ",":
                args.append(unquote(item))
        take(")")
        take("{")
        group = Group(keyword, args)
        body(group)
        top.groups.append(group)
    if len(top.find("library")) != 1:
        raise LibertyError("no single library group")
    return top.find("library")[0]


def read(path):
    with open(path) as stream:
        return parse(stream.read())


def numbers(text):
    return [float(item) for item in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name())
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            index = group.complex.get(f"index_{axis}") or (template.complex.get(f"index_{axis}") if template else None)
            if index:
                self.indices.append(numbers(index[0][0]))
                variable = template.attrs.get(f"variable_{axis}") if template else None
                self.variables.append(variable)
        rows = [numbers(row) for row in group.complex["values"][0]]
        if len(self.indices) == 2:
            self.values = rows
        elif len(self.indices) == 1:
            self.values = rows[0]
        else:
            self.values = rows[0][0]
        self.shape_ok = self._check_shape()

    def _check_shape(self):
        if len(self.indices) == 2:
            return (len(self.values) == len(self.indices[0])
                    and all(len(row) == len(self.indices[1]) for row in self.values))
        if len(self.indices) == 1:
            return len(self.values) == len(self.indices[0])
        return True

    def lookup(self, **where):
        """Value at the named variables, linear between and beyond the index points."""
        if not self.indices:
            return self.values
        points = [where[variable] for variable in self.variables]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values, points[0])
        column = [interpolate(self.indices[1], row, points[1]) for row in self.values]
        return interpolate(self.indices[0], column, points[0])


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, point), 1), len(index) - 1)
    low, high = index[upper - 1], index[upper]
    share = (point - low) / (high - low)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def templates(library):
    return {group.name(): group for group in library.find("lu_table_template")}


def cell_pins(cell):
    """Every bit-level pin of a cell, with its bus named where it has one."""
    pins = []
    for group in cell.groups:
        if group.kind == "pin":
            pins.append((group.name(), None, group))
        elif group.kind == "bus":
            for member in group.find("pin"):
                pins.append((member.name(), group, member))
    return pins


def bus_widths(library):
    widths = {}
    for group in library.find("type"):
        widths[group.name()] = (int(group.attrs["bit_from"]), int(group.attrs["bit_to"]))
    return widths
