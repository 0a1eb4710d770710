#!/usr/bin/env python3
"""Registers and signals whose function differs between a frozen module and its patched copy."""
import argparse
import os
import re
import subprocess
import sys
import tempfile

SCRIPT = """read_verilog -sv {helpers} {frozen}
prep -flatten -top {top}
rename {top} gold
design -stash gold
read_verilog -sv {helpers} {patched}
prep -flatten -top {top}
rename {top} gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_induct
tee -o {status} equiv_status
"""
UNPROVEN = re.compile(r"Unproven \$equiv \S+: \\(\S+)_gold (?:\[(\d+)\] )?")


def unproven(top, frozen, patched, helpers, work):
    status = os.path.join(work, f"{top}.status")
    script = os.path.join(work, f"{top}.ys")
    with open(script, "w") as stream:
        stream.write(SCRIPT.format(top=top, frozen=frozen, patched=patched, helpers=" ".join(helpers), status=status))
    result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.isfile(status):
        sys.exit(f"metal diff: {top}: the comparison did not run\n{result.stderr[-2000:]}")
    text = open(status).read()
    if "Found" not in text:
        sys.exit(f"metal diff: {top}: no status read")
    names = set()
    for match in UNPROVEN.finditer(text):
        names.add(f"{top}.{match.group(1)}" + (f"[{match.group(2)}]" if match.group(2) else ""))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--module", nargs=3, action="append", required=True, metavar=("TOP", "FROZEN", "PATCHED"))
    parser.add_argument("--helper", action="append", default=[], help="a module file that both copies use")
    parser.add_argument("--expect", required=True, help="file with the signals that must differ, one a line")
    args = parser.parse_args()

    expected = {line.strip() for line in open(args.expect) if line.strip() and not line.startswith("#")}
    found = set()
    with tempfile.TemporaryDirectory() as work:
        for top, frozen, patched in args.module:
            found |= unproven(top, frozen, patched, args.helper, work)
    for name in sorted(found):
        print(f"metal diff: {name} differs")
    faults = [f"{name} differs, not expected" for name in sorted(found - expected)]
    faults += [f"{name} is expected to differ and does not" for name in sorted(expected - found)]
    for fault in faults:
        print(f"metal diff: fault: {fault}")
    if faults:
        print("metal diff: FAIL")
        return 1
    print(f"metal diff: exactly the {len(expected)} expected signals differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
