#!/usr/bin/env python3
# Writes the bad views that the views checks must fail on, cut from a revision's built views:
#   python3 tests/cases/views_bad/generate.py build/views/base tests/cases/views_bad
import re
import sys

TOP = "funchal_tre"
REGION = (338000, 150000, 346000, 177930)


def read(path):
    with open(path) as stream:
        return stream.read()


def write(path, header, text):
    with open(path, "w") as stream:
        stream.write(header + text)


def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:text.index("\n", index) + 1]
    raise ValueError("unclosed group")


def line_start(text, index):
    return text.rindex("\n", 0, index) + 1


def in_region(x1, y1, x2, y2):
    return x1 <= REGION[2] and x2 >= REGION[0] and y1 <= REGION[3] and y2 >= REGION[1]


# abstract and layout
def pin_statements(section):
    return re.findall(r"    - \S+ .*?;\n", section, re.S)


def cut_layout(views):
    lef = read(f"{views}/{TOP}.lef")
    layout = read(f"{views}/{TOP}.def")
    header = layout[layout.index("VERSION"):layout.index("ROW ")]
    vias = layout[layout.index("VIAS "):layout.index("END VIAS")] + "END VIAS\n"
    pins_section = layout[layout.index("\nPINS ") + 1:layout.index("END PINS")]
    statements = {re.match(r"    - (\S+)", statement).group(1): statement for statement in pin_statements(pins_section)}

    # a few signal pins of each edge, by place along it
    places = {}
    for name, statement in statements.items():
        if "USE SIGNAL" not in statement:
            continue
        x, y = map(int, re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement).groups())
        side = "west" if x < 1000 else "east" if x > 440000 else "south" if y < 1000 else "north"
        places.setdefault(side, []).append((y if side in ("west", "east") else x, name))
    chosen = [name for side, count in (("west", 3), ("north", 3), ("south", 2), ("east", 2))
              for _, name in sorted(places[side])[:count]]

    # supply pins cut to their straps in the region
    def supply(statement):
        x, y = map(int, re.search(r"FIXED \( (-?\d+) (-?\d+) \)", statement).groups())
        kept = [line for line in statement.splitlines(keepends=True)
                if "+ LAYER" not in line or in_region(*[int(value) + offset for value, offset in
                                                         zip(re.findall(r"-?\d+", line.split("(", 1)[1]), (x, y, x, y))])]
        return "".join(kept)

    layout_pins = [supply(statements["VDD"]), supply(statements["VSS"])] + [statements[name] for name in chosen]

    # grid wiring of M8 and M9 in the region
    nets = []
    special = layout[layout.index("\nSPECIALNETS ") + 1:layout.index("END SPECIALNETS")]
    for statement in re.findall(r"    - \S+ .*?;\n", special, re.S):
        lines = statement.splitlines()
        kept = []
        for line in lines[1:]:
            match = re.search(r"(?:ROUTED|NEW) (M\d) \d+", line)
            points = [tuple(map(int, pair)) for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
            if not match or match.group(1) not in ("M8", "M9") or not points:
                continue
            xs, ys = [point[0] for point in points], [point[1] for point in points]
            if in_region(min(xs), min(ys), max(xs), max(ys)):
                kept.append(re.sub(r"^\s*(\+ ROUTED|NEW)", "      NEW", line.rstrip(" ;")))
        kept[0] = kept[0].replace("      NEW", "      + ROUTED", 1)
        nets.append(lines[0] + "\n" + "\n".join(kept) + " ;\n")

    layout_text = (header + vias + f"PINS {len(layout_pins)} ;\n" + "".join(layout_pins) + "END PINS\n"
                   + f"SPECIALNETS {len(nets)} ;\n" + "".join(nets) + "END SPECIALNETS\nEND DESIGN\n")

    # the abstract with the same pins and the obstructions over the region
    macro = lef[lef.index("VERSION"):lef.index("  PIN ")]
    lef_pins = {}
    for match in re.finditer(r"  PIN (\S+)\n.*?  END \1\n", lef, re.S):
        lef_pins[match.group(1)] = match.group(0)
    for name in ("VDD", "VSS"):
        kept = [line for line in lef_pins[name].splitlines(keepends=True)
                if line.split()[0] != "RECT" or in_region(*[round(float(value) * 1000) for value in line.split()[1:5]])]
        lef_pins[name] = "".join(kept)
    obstructions = lef[lef.index("  OBS"):lef.index("  END\nEND")]
    layers = re.findall(r"    LAYER (\S+) ;\n((?:     RECT [^\n]*\n)+)", obstructions)
    obstruction = "  OBS\n"
    for layer, rects in layers:
        if layer == "M8":
            rects = "".join(line + "\n" for line in rects.splitlines()
                            if in_region(*[round(float(value) * 1000) for value in line.split()[1:5]]))
        obstruction += f"    LAYER {layer} ;\n{rects}"
    obstruction += "  END\n"
    return macro, {name: lef_pins[name] for name in ["VDD", "VSS"] + chosen}, obstruction, layout_text, chosen


def bad_layout(views, out):
    macro, pins, obstruction, layout_text, chosen = cut_layout(views)
    west = chosen[:2]
    first = re.findall(r"RECT [^\n]*", pins[west[0]])
    second = re.findall(r"RECT [^\n]*", pins[west[1]])
    pins[west[0]] = pins[west[0]].replace(first[0], second[0])
    pins[west[1]] = pins[west[1]].replace(second[0], first[0])
    north = chosen[3]
    layer = re.search(r"LAYER (M\d) ;", pins[north]).group(1)
    pins[north] = pins[north].replace(f"LAYER {layer} ;", f"LAYER {'M7' if layer != 'M7' else 'M5'} ;")
    obstruction = re.sub(r"    LAYER M7 ;\n     RECT [^\n]*\n", "", obstruction)
    grid = obstruction[obstruction.index("    LAYER M8 ;"):]
    column = max((match for match in re.finditer(r"     RECT  (\S+) (\S+) (\S+) (\S+) ;\n", grid)
                  if float(match.group(4)) - float(match.group(2)) > 100), key=lambda match: float(match.group(1)))
    obstruction = obstruction.replace(column.group(0), "")
    obstruction = obstruction.replace("  END\n", "    LAYER M9 ;\n     RECT  0 0 441.234 177.93 ;\n  END\n")
    defects = (f"# {west[0]} and {west[1]} swapped, {north} on the wrong layer, M7 not blocked,\n"
               f"# M8 open under the M9 strap at x {column.group(1)} um, and M9 blocked over the supply pins\n")
    header = f"# generated by tests/cases/views_bad/generate.py from {views}: a cut of the abstract with\n" + defects
    lef_text = macro + "".join(pins.values()) + obstruction + f"END {TOP}\nEND LIBRARY\n"
    write(f"{out}/{TOP}.lef", header, lef_text)
    write(f"{out}/{TOP}.def", f"# generated by tests/cases/views_bad/generate.py from {views}: a cut of the layout\n"
          "# around the supply straps near x 340 um at the north edge, with the abstract's pins\n", layout_text)


# timing models
def cut_model(lib, names, damage):
    cell_at = lib.index('  cell ("')
    header = lib[lib.index("library ("):lib.index("  lu_table_template")]
    cell_head = lib[cell_at:lib.index("    pin(", cell_at)]
    parts = []
    buses = set()
    for name in names:
        bus = re.match(r"(\w+)\[", name)
        start = lib.index(f'    pin("{name}") {{', cell_at)
        text = damage(name, block(lib, start))
        if bus:
            buses.add(bus.group(1))
            bus_start = lib.index(f'    bus("{bus.group(1)}") {{', cell_at)
            bus_head = lib[bus_start:lib.index("    pin(", bus_start)]
            text = bus_head + text + "    }\n"
        parts.append(text)
    body = "".join(parts)
    used = sorted(set(re.findall(r"\((template_\d+)\)", body)), key=lambda name: int(name.split("_")[1]))
    templates = "".join(block(lib, line_start(lib, lib.index(f"lu_table_template({name})"))) for name in used)
    types = "".join(block(lib, line_start(lib, lib.index(f'type ("{bus}")'))) for bus in sorted(buses))
    return header + templates + types + cell_head + body + "  }\n}\n"


def timing_groups(pin):
    return [match.start() for match in re.finditer(r"      timing\(\) \{", pin)]


def edit_group(pin, test, change):
    pieces = []
    last = 0
    for start in timing_groups(pin):
        group = block(pin, start)
        pieces.append(pin[last:start])
        pieces.append(change(group) if test(group) else group)
        last = start + len(group)
    return "".join(pieces) + pin[last:]


def shift_values(group, delta):
    def shifted(match):
        numbers = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + delta:g}", match.group(2))
        return match.group(1) + numbers + ");"
    return re.sub(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{\s*values\()([^;]*)\);", shifted, group)


def bad_liberty(views, out):
    lib = read(f"{views}/{TOP}_slow.lib")
    names = ["clk", "pclk", "desc_in_data[0]", "through_in_data[0]", "apb_pwdata[0]", "rel_out_valid", "rst_n", "presetn", "scan_en"]

    def damage(name, pin):
        if name == "clk":
            return edit_group(pin, lambda group: "clock_tree_path" in group, lambda group: "")
        if name == "desc_in_data[0]":
            return edit_group(pin, lambda group: "hold_rising" in group, lambda group: "")
        if name == "rel_out_valid":
            return edit_group(pin, lambda group: True, lambda group: "")
        if name == "apb_pwdata[0]":
            return edit_group(pin, lambda group: "setup_rising" in group, lambda group: group.replace('"pclk"', '"clk"'))
        return pin

    header = (f"/* generated by tests/cases/views_bad/generate.py from {views}: a cut of the slow model with\n"
              "   no insertion delay at clk, no hold check at desc_in_data[0], no arc at rel_out_valid\n"
              "   and the setup check of apb_pwdata[0] against clk */\n")
    write(f"{out}/model.lib", header, cut_model(lib, names, damage))

    sdc = read(f"{views}/{TOP}_func.sdc").replace("\\\n", " ")
    kept = [line for line in sdc.splitlines() if re.findall(r"get_ports \{([^}]+)\}", line)
            and all(port in names for port in re.findall(r"get_ports \{([^}]+)\}", line))
            and not line.startswith("set_driving_cell") and not line.startswith("set_load")]
    write(f"{out}/func.sdc", f"# generated by tests/cases/views_bad/generate.py from {views}: the lines of the\n"
          "# functional constraints that name only the ports of model.lib\n", "\n".join(kept) + "\n")


def bad_timing(views, out):
    lib = read(f"{views}/{TOP}_slow.lib")
    names = ["clk", "pclk", "desc_in_data[0]", "through_in_data[0]", "apb_pwdata[0]", "rel_out_valid",
             "through_out_data[0]", "apb_prdata[0]"]

    def damage(name, pin):
        if name == "clk":
            return edit_group(pin, lambda group: "max_clock_tree_path" in group, lambda group: shift_values(group, 20))
        if name == "desc_in_data[0]":
            return edit_group(pin, lambda group: "setup_rising" in group, lambda group: shift_values(group, 20))
        if name == "rel_out_valid":
            return edit_group(pin, lambda group: "sdf_cond" not in group, lambda group: shift_values(group, -20))
        return pin

    header = (f"/* generated by tests/cases/views_bad/generate.py from {views}: a cut of the slow model with\n"
              "   the setup check of desc_in_data[0] and the max clock tree path of clk 20 ps up, and the late\n"
              "   clock-to-output arcs of rel_out_valid 20 ps down */\n")
    write(f"{out}/timing.lib", header, cut_model(lib, names, damage))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: generate.py VIEWS_FOLDER OUT_FOLDER")
    bad_layout(*sys.argv[1:])
    bad_liberty(*sys.argv[1:])
    bad_timing(*sys.argv[1:])
