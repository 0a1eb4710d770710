#!/usr/bin/env python3
import re
import sys

import liberty

# The sign-off configuration allows these inputs to go unread: registers are whole words,
# and an access starts on apb_psel.
UNREAD = {"apb_paddr[0]", "apb_paddr[1]", "apb_penable"}

CHECKS = {"setup": ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling"),
          "hold": ("hold_rising", "hold_falling", "removal_rising", "removal_falling")}
OUTPUTS = ("rising_edge", "falling_edge")


def read_constraints(path):
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    found = {"clocks": {}, "inputs": {}, "outputs": {}, "constant": {}, "bounded": set(),
             "no_setup": set(), "no_hold": set()}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        ports = re.findall(r"get_ports \{([^}]+)\}", line)
        if words[0] == "create_clock":
            name = words[words.index("-name") + 1]
            for port in ports:
                found["clocks"][port] = name
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line)
            if not clock or len(ports) != 1:
                sys.exit(f"check_views_liberty: cannot read {line[:120]}")
            side = "inputs" if words[0] == "set_input_delay" else "outputs"
            found[side].setdefault(ports[0], set()).add(clock.group(1))
        elif words[0] == "set_case_analysis":
            for port in ports:
                found["constant"][port] = words[1]
        elif words[0] == "set_max_delay" and "-to" not in words:
            found["bounded"].update(ports)
        elif words[0] == "set_false_path" and "-to" not in words:
            if "-hold" in words:
                found["no_hold"].update(ports)
            elif "-setup" in words:
                found["no_setup"].update(ports)
            else:
                found["no_setup"].update(ports)
                found["no_hold"].update(ports)
    if not found["clocks"] or not found["inputs"] or not found["outputs"]:
        sys.exit(f"check_views_liberty: no clocks, input delays or output delays in {path}")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_views_liberty.py MODEL.lib FUNC.sdc")
    model_path, sdc_path = sys.argv[1:]
    try:
        library = liberty.read(model_path)
    except (liberty.LibertyError, OSError) as error:
        print(f"LIBERTY CHECK FAIL: cannot read {model_path}: {error}")
        sys.exit(2)
    constraints = read_constraints(sdc_path)
    templates = liberty.templates(library)
    cells = library.find("cell")
    if len(cells) != 1:
        sys.exit(f"check_views_liberty: {len(cells)} cells in {model_path}, where the model has one")
    pins = {name: group for name, _, group in liberty.cell_pins(cells[0])}
    problems = []
    notes = []

    # arcs of every pin, with their tables read
    arcs = {}
    for name, group in pins.items():
        arcs[name] = []
        for timing in group.find("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            related = timing.attrs.get("related_pin", "")
            for table in timing.groups:
                if "values" not in table.complex or not liberty.Table(table, templates).shape_ok:
                    problems.append(f"{name}: {kind} table {table.kind} is empty or malformed")
            arcs[name].append((kind, related, "sdf_cond" in timing.attrs))
            if related and related not in pins:
                problems.append(f"{name}: {kind} arc against {related}, which is no pin of the model")

    def related(name, kinds):
        return {clock for kind, clock, _ in arcs[name] if kind in kinds}

    # ports of the constraints that the model lacks
    for port in sorted(set(constraints["inputs"]) | set(constraints["outputs"]) | set(constraints["clocks"])
                       | set(constraints["constant"]) | constraints["bounded"]):
        if port not in pins:
            problems.append(f"{port}: constrained in the SDC, not in the model")

    counts = {"inputs": 0, "outputs": 0}
    for name, group in sorted(pins.items()):
        direction = group.attrs.get("direction")
        if name in constraints["clocks"]:
            clock = constraints["clocks"][name]
            if group.attrs.get("clock") != "true":
                problems.append(f"{name}: clock {clock} in the SDC, not marked as a clock in the model")
            tree = {}
            for timing in group.find("timing"):
                kind = timing.attrs.get("timing_type")
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    table = timing.find("cell_rise")
                    if table:
                        tree[kind] = liberty.Table(table[0], templates).lookup(input_net_transition=0.0)
            if len(tree) != 2:
                problems.append(f"{name}: the model gives no insertion delay for clock {clock} "
                                f"(no min_clock_tree_path and max_clock_tree_path)")
            else:
                notes.append(f"clock {clock} at {name}: insertion delay {tree['min_clock_tree_path']:.2f} to "
                             f"{tree['max_clock_tree_path']:.2f} ps (min and max clock tree path, rise, 0 ps slew)")
        elif name in constraints["constant"]:
            notes.append(f"{name}: held at {constraints['constant'][name]} by case analysis, {len(arcs[name])} arcs")
        elif name in UNREAD:
            notes.append(f"{name}: unread input, {len(arcs[name])} arcs")
        elif name in constraints["inputs"] and direction == "input":
            counts["inputs"] += 1
            for clock in sorted(constraints["inputs"][name]):
                for check in ("setup", "hold"):
                    if name in constraints[f"no_{check}"]:
                        continue
                    if clock not in related(name, CHECKS[check]):
                        problems.append(f"{name}: no {check} check against {clock}")
        elif name in constraints["outputs"] and direction == "output":
            counts["outputs"] += 1
            for clock in sorted(constraints["outputs"][name]):
                groups = [early for kind, related_pin, early in arcs[name] if kind in OUTPUTS and related_pin == clock]
                if not groups:
                    problems.append(f"{name}: no clock-to-output arc from {clock}")
                elif True not in groups or False not in groups:
                    problems.append(f"{name}: no {'early' if False in groups else 'late'} clock-to-output arc from {clock}")
        elif name in constraints["bounded"] and direction == "input":
            clocks = related(name, CHECKS["setup"])
            if not clocks:
                problems.append(f"{name}: reset with no recovery or setup check against a clock")
            else:
                notes.append(f"{name}: reset, checked against {', '.join(sorted(clocks))}")
        else:
            problems.append(f"{name}: {direction} with no clock in the SDC and {len(arcs[name])} arcs")

    print(f"liberty {library.name()}: {len(pins)} pins, {counts['inputs']} clocked inputs, {counts['outputs']} clocked outputs")
    for note in notes:
        print(f"liberty: {note}")
    for problem in problems[:20]:
        print(f"liberty: {problem}")
    if len(problems) > 20:
        print(f"liberty: {len(problems) - 20} more")
    if problems:
        print(f"LIBERTY CHECK FAIL: {len(problems)} problems in {model_path}")
        sys.exit(1)
    print("LIBERTY CHECK PASS: every clocked input has its setup and hold checks, every output its "
          "clock-to-output arcs, every clock its insertion delay")


if __name__ == "__main__":
    main()
