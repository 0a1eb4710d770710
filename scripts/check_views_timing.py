#!/usr/bin/env python3
import argparse
import sys

import liberty

TOLERANCE_PS = 5.0


def wrapper(arguments):
    library = liberty.read(arguments.model)
    cell = library.find("cell")[0]
    widths = liberty.bus_widths(library)
    ports = []
    declarations = []
    for group in cell.groups:
        if group.kind not in ("pin", "bus"):
            continue
        name = group.name()
        direction = group.attrs["direction"]
        if group.kind == "bus":
            high, low = widths[group.attrs["bus_type"]]
            declarations.append(f"  {direction} [{high}:{low}] {name};")
        else:
            declarations.append(f"  {direction} {name};")
        ports.append(name)
    with open(arguments.out, "w") as stream:
        stream.write(f"module model_top ({', '.join(ports)});\n")
        stream.write("\n".join(declarations) + "\n")
        connections = ", ".join(f".{name}({name})" for name in ports)
        stream.write(f"  {cell.name()} block ({connections});\nendmodule\n")


def read_table(path):
    rows = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 5:
                sys.exit(f"check_views_timing: cannot read {path}: {line.rstrip()}")
            item, kind, edge, clock, value = words
            rows[(item, kind, edge)] = (clock, None if value == "none" else float(value))
    return rows


def compare(arguments):
    flat, model = read_table(arguments.flat), read_table(arguments.model)
    expected = []
    for port in arguments.ports:
        kinds = [kind for (item, kind, _) in flat if item == port] or ["setup"]
        pairs = ("setup", "hold") if kinds[0] in ("setup", "hold") else ("late", "early")
        expected += [(port, kind, edge) for kind in pairs for edge in ("rise", "fall")]
    clocks = sorted({item for (item, kind, _) in flat if kind.startswith("latency")} | set(arguments.clocks))
    expected += [(clock, kind, edge) for clock in clocks for kind in ("latency_min", "latency_max") for edge in ("rise", "fall")]

    failures = 0
    print(f"{'port or clock':18} {'figure':12} {'edge':5} {'clock':6} {'flat':>9} {'model':>9} {'diff':>7}")
    for key in expected:
        flat_clock, flat_value = flat.get(key, ("none", None))
        model_clock, model_value = model.get(key, ("none", None))
        if flat_value is None or model_value is None:
            verdict, difference = "missing", ""
        elif flat_clock != model_clock:
            verdict, difference = "other clock", ""
        else:
            gap = model_value - flat_value
            difference = f"{gap:+7.2f}"
            verdict = "" if abs(gap) <= arguments.tolerance else "off"
        failures += verdict != ""
        flat_text = "-" if flat_value is None else f"{flat_value:9.2f}"
        model_text = "-" if model_value is None else f"{model_value:9.2f}"
        print(f"{key[0]:18} {key[1]:12} {key[2]:5} {model_clock:6} {flat_text:>9} {model_text:>9} {difference:>7} {verdict}")
    if failures:
        print(f"TIMING CHECK FAIL: {failures} of {len(expected)} figures missing or more than {arguments.tolerance:g} ps apart")
        sys.exit(1)
    print(f"TIMING CHECK PASS: {len(expected)} figures of the model within {arguments.tolerance:g} ps of flat timing")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("wrapper")
    make.add_argument("model")
    make.add_argument("out")
    check = commands.add_parser("compare")
    check.add_argument("flat")
    check.add_argument("model")
    check.add_argument("--ports", nargs="+", required=True)
    check.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    check.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    arguments = parser.parse_args()
    wrapper(arguments) if arguments.command == "wrapper" else compare(arguments)


if __name__ == "__main__":
    main()
