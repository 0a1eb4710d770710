#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
INPUT_PINS = {
    "A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "CI", "D", "E", "CLK", "ENA",
    "SE", "SI", "RESETN", "SETN", "clk", "addr_in", "ce_in", "wd_in", "we_in", "rclk", "wclk",
    "raddr_in", "ren_in", "waddr_in", "wdata_in", "wen_in", "wmask_in",
}
MACROS = ("fakeram7_256x256", "fakeregfile_64x64")

UNITS = [
    ("queue_distributor", r"u_distributor\.g_lane\[\d\]\.g_present\.u_queue\."),
    ("queue_release", r"u_release_merge\.g_source\[\d\]\.g_present\.u_queue\."),
    ("engine", r"g_engine\[(\d)\]\."),
    ("through", r"u_through_stage\."),
    ("distributor", r"u_distributor\."),
    ("release", r"u_release_merge\."),
    ("apb", r"u_apb\.|u_registers\."),
    ("resets", r"u_clk_reset_sync\.|u_pclk_reset_sync\."),
    ("top", r"[\w$]+$"),
]

ROWS = [
    ("queue storage", ["queue_distributor", "queue_release"]),
    ("  distributor's engine queues", ["queue_distributor"]),
    ("  release merge's queues", ["queue_release"]),
    ("engines", ["engine0", "engine1", "engine2", "engine3"]),
    ("  engine 0", ["engine0"]),
    ("  engine 1", ["engine1"]),
    ("  engine 2", ["engine2"]),
    ("  engine 3", ["engine3"]),
    ("through stage", ["through"]),
    ("the rest", ["distributor", "release", "apb", "resets", "top", "unattributed"]),
    ("  distributor outside its queues", ["distributor"]),
    ("  release merge outside its queues", ["release"]),
    ("  APB slave and core registers", ["apb"]),
    ("  reset synchronizers, top level", ["resets", "top"]),
    ("  shared logic, not attributed", ["unattributed"]),
]

ANONYMOUS = re.compile(r"_\d+_$")
STATEMENT = re.compile(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def fail(message):
    sys.exit(f"synth_breakdown: {message}")


def unit_of(name):
    for unit, pattern in UNITS:
        match = re.match(pattern, name)
        if match:
            return unit + match.group(1) if unit == "engine" else unit
    fail(f"no unit for cell {name}")


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(str(error))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, re.S)
    end = text.rfind("endmodule")
    if not header or end < header.end():
        fail(f"no module in {path}")
    if text.count("endmodule") != 1:
        fail(f"{path} is not flat: {text.count('endmodule')} modules")

    inputs, outputs, cells = set(), set(), []
    for statement in text[header.end():end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "wire"):
            declared = re.match(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if not declared:
                fail(f"unparsed declaration: {statement[:80]}")
            names = [name.strip() for name in declared.group(5).split(",")]
            if declared.group(2):
                high, low = int(declared.group(3)), int(declared.group(4))
                names = [f"{name}[{bit}]" for name in names for bit in range(min(low, high), max(low, high) + 1)]
            if keyword == "input":
                inputs.update(names)
            elif keyword == "output":
                outputs.update(names)
            continue
        instance = STATEMENT.match(statement)
        if not instance:
            fail(f"unparsed statement: {statement[:80]}")
        cell, name, body = instance.groups()
        pins = CONNECTION.findall(body)
        if not pins or CONNECTION.sub("", body).replace(",", "").strip():
            fail(f"unparsed connections of {name}")
        driven, read = [], []
        for pin, nets in pins:
            if pin in OUTPUT_PINS:
                side = driven
            elif pin in INPUT_PINS:
                side = read
            else:
                fail(f"pin {pin} of {cell} is neither a known input nor output")
            for net in nets.strip().strip("{}").split(","):
                net = net.strip()
                if net and not re.match(r"\d+'[bh]", net):
                    side.append(net)
        cells.append((cell, name.lstrip("\\"), driven, read))
    if not cells:
        fail(f"no cells in {path}")
    return inputs, outputs, cells


def reach(roots, neighbours):
    # post-order walk, so that a cell's mask is the union of its neighbours' masks
    mask = {}
    for root in roots:
        if root in mask:
            continue
        mask[root] = None
        stack = [(root, 0)]
        while stack:
            index, position = stack[-1]
            steps = neighbours[index]
            if position < len(steps):
                stack[-1] = (index, position + 1)
                kind, value = steps[position]
                if kind == "cell" and value not in mask:
                    mask[value] = None
                    stack.append((value, 0))
                elif kind == "cell" and mask[value] is None:
                    fail(f"combinational loop through cell {value}")
                continue
            union = 0
            for kind, value in steps:
                union |= value if kind == "unit" else mask[value]
            mask[index] = union
            stack.pop()
    return mask


def attribute(inputs, outputs, cells):
    driver, loads = {}, {}
    for index, (_, _, driven, read) in enumerate(cells):
        for net in driven:
            if net in driver:
                fail(f"net {net} has two drivers")
            driver[net] = index
        for net in read:
            loads.setdefault(net, []).append(index)

    named = {}
    for index, (cell, name, _, _) in enumerate(cells):
        if not ANONYMOUS.match(name):
            named[index] = unit_of(name)
        elif cell.startswith(("DFF", "SDF", "ICG")):
            fail(f"register or clock gate {name} has no unit in its name")
    unit_names = sorted(set(named.values())) + ["port"]
    bit = {unit: 1 << position for position, unit in enumerate(unit_names)}

    def step(index):
        return ("unit", bit[named[index]]) if index in named else ("cell", index)

    anonymous = [index for index in range(len(cells)) if index not in named]
    ahead, behind = {}, {}
    for index in anonymous:
        _, name, driven, read = cells[index]
        ahead[index] = [("unit", bit["port"]) for net in driven if net in outputs]
        ahead[index] += [step(load) for net in driven for load in loads.get(net, [])]
        behind[index] = []
        for net in read:
            if net in inputs:
                behind[index].append(("unit", bit["port"]))
            elif net in driver:
                behind[index].append(step(driver[net]))
            else:
                fail(f"net {net} into {name} has no driver")
    ahead = reach(anonymous, ahead)
    behind = reach(anonymous, behind)

    def single(mask):
        mask &= ~bit["port"]
        if mask and mask & (mask - 1) == 0:
            return unit_names[mask.bit_length() - 1]
        return None

    # cells that synthesis named go to the one unit whose cells they feed, or failing that
    # to the one unit that feeds them; logic shared between units stays unattributed
    unit = dict(named)
    attributed = 0
    for index in anonymous:
        cell, _, _, read = cells[index]
        sources = [driver.get(net) for net in read]
        # an inverter or buffer on a register's output belongs to the register
        if len(sources) == 1 and sources[0] in named and cell.startswith(("INV", "BUF")):
            unit[index] = named[sources[0]]
        else:
            unit[index] = single(ahead[index]) or single(behind[index]) or "unattributed"
        if unit[index] != "unattributed":
            attributed += 1
    return unit, attributed, len(anonymous)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    inputs, outputs, cells = read_netlist(arguments.netlist)
    unit, attributed, anonymous = attribute(inputs, outputs, cells)

    inverted = set()
    for cell, _, _, read in cells:
        if cell.startswith("INV"):
            inverted.update(read)

    counts, registers, macros = {}, {}, 0
    buffers_ties = registers_inverted = 0
    for index, (cell, _, driven, _) in enumerate(cells):
        if cell in MACROS:
            macros += 1
            continue
        if not cell.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
            fail(f"unknown cell {cell}")
        counts[unit[index]] = counts.get(unit[index], 0) + 1
        if cell.startswith(("DFF", "SDF")):
            registers[unit[index]] = registers.get(unit[index], 0) + 1
            registers_inverted += any(net in inverted for net in driven)
        if cell.startswith(("BUF", "TIE")):
            buffers_ties += 1

    total = sum(counts.values())
    print(f"{'unit':36} {'cells':>8} {'share':>7} {'registers':>10}")
    for label, keys in ROWS:
        cells_in_row = sum(counts.get(key, 0) for key in keys)
        registers_in_row = sum(registers.get(key, 0) for key in keys)
        print(f"{label:36} {cells_in_row:8d} {100.0 * cells_in_row / total:6.1f}% {registers_in_row:10d}")
    print(f"{'total':36} {total:8d} {100.0:6.1f}% {sum(registers.values()):10d}")
    print(f"buffers and ties {buffers_ties}, without them {total - buffers_ties}; macros {macros}")
    print(f"registers driving an inverter {registers_inverted}")
    print(f"synthesis-named cells {anonymous}, of them {attributed} attributed by connection")


if __name__ == "__main__":
    main()
