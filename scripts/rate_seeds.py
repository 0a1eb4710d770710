#!/usr/bin/env python3
"""Rate of the workload run on each seed, and over all seeds, from the bench's logs."""
import re
import statistics
import sys

WINDOW = re.compile(r"accepted (\d+) descriptors in (\d+) cycles, \d+ out of order of \d+ generated, "
                    r"one in (\d+) (at random|exactly)")
WORST = re.compile(r"worst 1000-cycle window (\d+) descriptors")
FIGURE = re.compile(r"FIGURE descriptors_per_kcycle (\d+)$")
SEED = re.compile(r"run workload seed (\d+)")


def read_log(path):
    seed = rate = worst = figure = None
    passed = False
    with open(path) as log:
        for line in log:
            line = line.strip()
            if seed is None and SEED.match(line):
                seed = int(SEED.match(line).group(1))
            elif rate is None and line.startswith("accepted "):
                window = WINDOW.match(line)
                if not window:
                    sys.exit(f"{path}: unparsed window line: {line}")
                if window.group(4) != "at random":
                    sys.exit(f"{path}: the first window has evenly spaced early segments")
                rate = int(window.group(1)) * 1000 / int(window.group(2))
                cycles = int(window.group(2))
                one_in = int(window.group(3))
            elif worst is None and line.startswith("worst "):
                match = WORST.match(line)
                if not match:
                    sys.exit(f"{path}: unparsed line: {line}")
                worst = int(match.group(1))
            elif figure is None and FIGURE.match(line):
                figure = int(FIGURE.match(line).group(1))
            elif line.startswith("BENCH FAIL"):
                sys.exit(f"{path}: {line}")
            elif line == "BENCH PASS":
                passed = True
    if None in (seed, rate, worst, figure) or not passed:
        sys.exit(f"{path}: no complete workload run (seed, window, worst window, figure and BENCH PASS)")
    return {"seed": seed, "rate": rate, "worst": worst, "figure": figure, "cycles": cycles, "one_in": one_in}


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: rate_seeds.py LOG...")
    runs = [read_log(path) for path in sys.argv[1:]]
    if len({(run["cycles"], run["one_in"]) for run in runs}) != 1:
        sys.exit("the logs differ in window or ratio")

    print("seed  per 1000 cycles  printed  worst 1000-cycle window")
    for run in sorted(runs, key=lambda run: run["seed"]):
        print(f"{run['seed']:4d}  {run['rate']:15.2f}  {run['figure']:7d}  {run['worst']:5d}")
    rates = [run["rate"] for run in runs]
    below = sum(1 for run in runs if run["figure"] < 999)
    print(f"{len(runs)} seeds, {runs[0]['cycles']} cycles each, one in {runs[0]['one_in']} early at random: "
          f"{min(rates):.2f} to {max(rates):.2f} per 1000 cycles, mean {statistics.mean(rates):.2f}, "
          f"{below} printed below 999, worst 1000-cycle window {min(run['worst'] for run in runs)}")


if __name__ == "__main__":
    main()
