#!/usr/bin/env python3

import argparse
import os
import re
import sys

SETUP_GROUPS = [
    "engine search loop", "SRAM read", "SRAM write", "distributor to engine", "release merge",
    "ports, inputs", "ports, outputs", "through stage, in", "through stage, out", "shift",
]
LAYOUT_REPORTS = {
    ("setup", "func", "SS"): "setup_func_SS.rpt",
    ("setup", "shift", "SS"): "setup_shift_SS.rpt",
    ("hold", "func", "FF"): "hold_func_FF.rpt",
    ("hold", "shift", "FF"): "hold_shift_FF.rpt",
}
# the group reports time sign-off's own layout, wires and constraints, so their worst slack
# must agree with sign-off's
TOLERANCE_NS = 0.001

NUMBER = r"-?\d+(?:\.\d+)?"
STAGE = re.compile(rf"^\s*(?:(\d+)\s+({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+([v^])\s+(\S+)\s+\(([^)]+)\)$")
KEYWORD = re.compile(
    rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[v^]\s+)?(clock \S+ \((?:rise|fall) edge\)|clock source latency|"
    r"clock network delay \((?:ideal|propagated)\)|clock uncertainty|clock reconvergence pessimism|"
    r"library (?:setup|hold|recovery|removal) time|input external delay|output external delay|max_delay|min_delay|"
    r"data check (?:setup|hold) time)$")
TOTAL = re.compile(rf"^\s*({NUMBER})\s+data (arrival|required) time$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
KNOWN = [
    re.compile(r"^$"),
    re.compile(r"^-+$"),
    re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$"),
    re.compile(r"^\[WARNING STA-1010\] No common period was found between clocks \S+ and \S+\.$"),
]


class ReportError(Exception):
    pass


def parse_report(path, grouped):
    """Paths of a full_clock_expanded report, each a dict; grouped reports carry Group: lines."""
    if not os.path.isfile(path):
        raise ReportError(f"missing report {path}")
    paths = []
    group = None
    current = None
    section = "arrival"
    for number, raw in enumerate(open(path), 1):
        line = raw.rstrip("\n")
        where = f"{path}:{number}"
        match = re.match(r"^Group: (.+)$", line)
        if grouped and match:
            group = match.group(1)
            continue
        match = re.match(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$", line)
        if match:
            if match.group(1) == "Startpoint":
                current = {"group": group, "start": match.group(2), "start_kind": match.group(3) or "",
                           "arrival": [], "required": [], "file": where}
                section = "arrival"
                paths.append(current)
            else:
                current["end"] = match.group(2)
                current["end_kind"] = match.group(3) or ""
            continue
        if current is None:
            if any(pattern.match(line) for pattern in KNOWN) or line == "No paths found.":
                continue
            raise ReportError(f"unparsed line {where}: {line}")
        match = re.match(r"^\s+\((.*)\)$", line)
        if match:
            key = "end_kind" if "end" in current else "start_kind"
            current[key] = match.group(1)
            continue
        match = re.match(r"^Path (Group|Type): (.+)$", line)
        if match:
            current["path_" + match.group(1).lower()] = match.group(2)
            continue
        match = STAGE.match(line)
        if match:
            fanout, _cap, _slew, delay, time, _edge, pin, cell = match.groups()
            current[section].append({"driver": fanout is not None, "delay": float(delay),
                                     "time": float(time), "pin": pin, "cell": cell})
            continue
        match = KEYWORD.match(line)
        if match:
            current[section].append({"keyword": match.group(3), "delay": float(match.group(1)),
                                     "time": float(match.group(2))})
            continue
        match = TOTAL.match(line)
        if match:
            if match.group(2) == "arrival":
                section = "required"
            else:
                section = "summary"
            continue
        match = SLACK.match(line)
        if match:
            current["slack"] = float(match.group(1))
            continue
        if any(pattern.match(line) for pattern in KNOWN):
            continue
        raise ReportError(f"unparsed line {where}: {line}")
    for entry in paths:
        if "slack" not in entry or "end" not in entry or not entry["arrival"]:
            raise ReportError(f"incomplete path at {entry['file']}")
    return paths


def read_slacks(path):
    """Worst slack of each endpoint by side, and the worst of each side, from sta.tsv."""
    if not os.path.isfile(path):
        raise ReportError(f"missing {path}")
    slacks = {"max": {}, "min": {}}
    worst = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack":
            side, value, end = fields[1], float(fields[4]), fields[5]
            if end not in slacks[side] or value < slacks[side][end]:
                slacks[side][end] = value
        elif fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
    if set(worst) != {"max", "min"} or not slacks["max"] or not slacks["min"]:
        raise ReportError(f"no slacks in {path}")
    return slacks, worst


def kind_of_cell(pin, cell):
    instance = pin.rsplit("/", 1)[0]
    if cell in ("in", "out"):
        return "port"
    if cell.startswith(("fakeram", "fakeregfile")):
        return "SRAM clock-to-output"
    if "DFF" in cell or cell.startswith("SDF"):
        return "clock-to-output"
    if re.match(r"^hold\d+$", instance):
        return "hold cells"
    if re.match(r"^(input|output)\d+$", instance):
        return "port buffers"
    if re.match(r"^(rebuffer|split|clone|load_slew|slew|wire|max_cap|max_length|fanout)\d+$", instance):
        return "repair buffers"
    return "logic"


def clock_latency(stages, owner):
    """Clock arrival at the register pin of owner, or at the reference pin of a port's delay."""
    edge = next((stage["time"] for stage in stages if stage.get("keyword", "").endswith(" edge)")), 0.0)
    for index, stage in enumerate(stages):
        if stage.get("pin", "").startswith(owner + "/"):
            return stage["time"] - edge, index
        if stage.get("keyword") in ("input external delay", "output external delay"):
            return stages[index - 1]["time"] - edge, None
    return None, None


def describe(path):
    """Stage kinds of the data path, largest first, with the clock skew."""
    start_latency, start_index = clock_latency(path["arrival"], path["start"])
    if start_index is None:
        ports = [index for index, stage in enumerate(path["arrival"]) if stage.get("pin") == path["start"]]
        if not ports:
            raise ReportError(f"no start pin in the path at {path['file']}")
        data = path["arrival"][ports[0]:]
    else:
        data = path["arrival"][start_index + 1:]
    end_latency, _ = clock_latency(path["required"], path["end"])
    totals = {}
    counts = {}
    for stage in data:
        if "pin" not in stage:
            continue
        if stage["driver"]:
            kind = kind_of_cell(stage["pin"], stage["cell"])
        elif stage["cell"] == "in":
            kind = "port"
        else:
            kind = "wire"
        totals[kind] = totals.get(kind, 0.0) + stage["delay"]
        counts[kind] = counts.get(kind, 0) + 1
    for stage in path["arrival"] + path["required"]:
        keyword = stage.get("keyword", "")
        if keyword in ("input external delay", "output external delay"):
            totals["port budget"] = totals.get("port budget", 0.0) + abs(stage["delay"])
    words = []
    for kind, delay in sorted(totals.items(), key=lambda item: -item[1])[:3]:
        if kind in ("logic", "repair buffers", "hold cells", "port buffers"):
            words.append(f"{kind} {delay * 1000:.0f} ({counts[kind]})")
        else:
            words.append(f"{kind} {delay * 1000:.0f}")
    text = ", ".join(words)
    if start_latency is not None and end_latency is not None:
        text += f"; skew {(end_latency - start_latency) * 1000:+.0f}"
    return text


def group_of(start, end):
    names = (start, end)
    if start.endswith(".u_ram"):
        return "SRAM read"
    if end.endswith(".u_ram"):
        return "SRAM write"
    if any(name.startswith("u_through_stage.") for name in names):
        return "through stage"
    if "." not in start or "." not in end:
        return "ports"
    if start.startswith("u_distributor.") and end.startswith("g_engine["):
        return "distributor to engine"
    if end.startswith("u_release_merge."):
        return "release merge"
    if start.startswith("g_engine[") and end.startswith("g_engine["):
        return "engine search loop"
    return "other"


def name(text):
    return f"``{text}``"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description="worst paths by group, for a run record")
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--layout-reports", required=True, help="folder of flow/worst_paths.tcl reports")
    parser.add_argument("--run", default="r06", help="run named in the fragment")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    timing = os.path.join(arguments.signoff, "timing")
    signoff_paths = {}
    slacks = {}
    worst = {}
    for mode in ("func", "shift"):
        for corner, side in (("SS", "setup"), ("FF", "hold")):
            folder = os.path.join(timing, mode, corner)
            signoff_paths[(side, mode, corner)] = parse_report(os.path.join(folder, side + ".rpt"), False)
            slacks[(mode, corner)], worst[(mode, corner)] = read_slacks(os.path.join(folder, "sta.tsv"))

    layout_paths = {}
    for key, file_name in LAYOUT_REPORTS.items():
        layout_paths[key] = parse_report(os.path.join(arguments.layout_reports, file_name), True)

    # worst of each run against sign-off's
    for (side, mode, corner), paths in layout_paths.items():
        measured = min(entry["slack"] for entry in paths if entry["group"] == "all")
        expected = worst[(mode, corner)]["max" if side == "setup" else "min"]
        if abs(measured - expected) > TOLERANCE_NS:
            raise ReportError(f"{side} {mode} {corner}: the group reports' worst slack is {measured * 1000:.1f} ps, "
                              f"sign-off's {expected * 1000:.1f} ps")

    # worst setup path of each group
    setup_rows = []
    for group in SETUP_GROUPS:
        mode = "shift" if group == "shift" else "func"
        found = [entry for entry in layout_paths[("setup", mode, "SS")] if entry["group"] == group]
        if not found:
            raise ReportError(f"no setup path in group {group}")
        path = min(found, key=lambda entry: entry["slack"])
        end_pin = path["arrival"][-1]["pin"]
        at_end = slacks[(mode, "SS")]["max"].get(end_pin)
        if at_end is not None and at_end > path["slack"] + TOLERANCE_NS:
            raise ReportError(f"{end_pin}: sign-off's worst slack {at_end * 1000:.1f} ps is above the group's path")
        setup_rows.append([group, name(path["start"]), name(end_pin), f"{path['slack'] * 1000:+.1f}",
                           "\\-" if at_end is None else f"{at_end * 1000:+.1f}", describe(path)])

    # ten worst hold paths over both modes, each pair once
    hold = {}
    for mode in ("func", "shift"):
        for path in layout_paths[("hold", mode, "FF")]:
            key = (path["start"], path["arrival"][-1]["pin"])
            if key not in hold or path["slack"] < hold[key][1]["slack"]:
                hold[key] = (mode, path)
    hold_rows = []
    for (start, end_pin), (mode, path) in sorted(hold.items(), key=lambda item: item[1][1]["slack"])[:10]:
        at_end = min(slacks[(other, "FF")]["min"].get(end_pin, 1e9) for other in ("func", "shift"))
        hold_rows.append([name(start), name(end_pin), f"{path['slack'] * 1000:+.1f}",
                          "\\-" if at_end == 1e9 else f"{at_end * 1000:+.1f}", describe(path)])
    if len(hold_rows) < 10:
        raise ReportError(f"only {len(hold_rows)} hold paths in the group reports")
    signoff_hold = {(path["start"], path["arrival"][-1]["pin"])
                    for mode in ("func", "shift") for path in signoff_paths[("hold", mode, "FF")]}
    hold_found = sum(1 for key, _ in sorted(hold.items(), key=lambda item: item[1][1]["slack"])[:10]
                     if key in signoff_hold)

    # what the sign-off reports hold by group
    coverage = {}
    for path in signoff_paths[("setup", "func", "SS")]:
        group = group_of(path["start"], path["end"])
        coverage[group] = coverage.get(group, 0) + 1
    report_count = len(signoff_paths[("setup", "func", "SS")])
    groups_seen = ", ".join(f"{group} {count}" for group, count in sorted(coverage.items()))

    lines = [
        f"The sign-off timing reports of run {arguments.run} (``{arguments.signoff}``) list only the few worst "
        f"paths of each clock group: {report_count} setup paths in func at SS ({groups_seen}), and {hold_found} "
        "of the ten worst hold paths at FF. This is too few for the groups below, so the worst path of each "
        "group was timed again by sign-off's own timer (flow/worst_paths.tcl) on the layout, extracted "
        "wires and constraints that sign-off read. Its worst slack in each mode and corner agrees with "
        "sign-off's within 1 ps, and the sign-off column gives sign-off's worst slack at the same endpoint, "
        "from any start. Slacks are in ps. The last column gives the largest stage kinds of the data path "
        "(delay in ps, stages in parentheses) and the clock skew from launch to capture. The SRAM timing "
        "rests on the macros' typical views and is an estimate.",
        "",
    ]
    lines += table("Worst setup path by group, SS (func mode, shift mode for the shift group)",
                   ["Group", "Start", "End", "Slack", "Sign-off", "Limited by"], setup_rows)
    lines += table("Ten worst hold paths, FF (func and shift)",
                   ["Start", "End", "Slack", "Sign-off", "Limited by"], hold_rows)
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (ReportError, StopIteration, KeyError, ValueError) as error:
        print(f"worst paths: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
