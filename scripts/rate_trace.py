#!/usr/bin/env python3
"""Account for the stall cycles of the workload's measuring window from a queue trace."""
import argparse
import re
import sys

FIELDS = ["cycle", "accepted", "in_valid", "in_ready", "out_valid", "head_engine", "head_valid",
          "queue_credits0", "queue_credits1", "queue_credits2", "credits0", "credits1", "credits2",
          "release0", "release1", "release2", "drop", "slow0", "slow1", "slow2", "c_held"]
ENGINES = 3
LOOK_BACK = 64


def read_window(path, queue_depth, window_cycles):
    rows = []
    window_end = None
    rate = None
    with open(path) as log:
        for line in log:
            if line.startswith("TRACE "):
                values = line.split()[1:]
                if len(values) != len(FIELDS):
                    sys.exit(f"unparsed trace line: {line.strip()}")
                row = dict(zip(FIELDS, map(int, values)))
                for engine in range(ENGINES):
                    row[f"queue{engine}"] = queue_depth - row[f"queue_credits{engine}"]
                rows.append(row)
            elif line.startswith("accepted ") and "one in 10" in line and window_end is None:
                window_end = len(rows)
                counts = re.match(r"accepted (\d+) descriptors in (\d+) cycles", line)
                if not counts:
                    sys.exit(f"unparsed window line: {line.strip()}")
                rate = int(counts.group(1)) * 1000 / int(counts.group(2))
    if window_end is None or window_end < window_cycles:
        sys.exit(f"{path}: no complete measuring window")
    return rows[window_end - window_cycles:window_end], rate


def stall_events(window):
    events = []
    for index, row in enumerate(window):
        if row["in_valid"] and not row["in_ready"]:
            if events and events[-1]["last"] == index - 1:
                events[-1]["last"] = index
            else:
                events.append({"first": index, "last": index})
    return events


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace")
    parser.add_argument("--queue-depth", type=int, default=32, help="operations each engine queue holds")
    parser.add_argument("--window", type=int, default=20480, help="cycles of the measuring window")
    parser.add_argument("--rows", type=int, default=0, help="print the trace rows of the first stall")
    args = parser.parse_args()
    window, rate = read_window(args.trace, args.queue_depth, args.window)
    events = stall_events(window)

    stall_cycles = sum(event["last"] - event["first"] + 1 for event in events)
    idle = sum(1 for row in window if not row["out_valid"])
    print(f"window {args.window} cycles: {rate:.2f} per 1000 cycles, "
          f"{stall_cycles} stall cycles in {len(events)} events, release port idle {idle} cycles")
    for engine in range(ENGINES):
        busy = sum(row[f"slow{engine}"] for row in window)
        dry = sum(1 for row in window if row[f"credits{engine}"] == 0)
        deepest = max(row[f"queue{engine}"] for row in window)
        print(f"engine {engine}: slow unit busy {busy} cycles, out of release credits {dry} cycles, "
              f"input queue at most {deepest}")

    print("event  cycle  length  engine  queue  slow%  no-credit%  held%  idle-before  release-queues")
    previous = 0
    for event in events:
        row = window[event["first"]]
        engine = row["head_engine"]
        span = window[max(0, event["first"] - LOOK_BACK):event["first"]]
        slow = 100 * sum(r[f"slow{engine}"] for r in span) // len(span)
        dry = 100 * sum(1 for r in span if r[f"credits{engine}"] == 0) // len(span)
        held = 100 * sum(1 for r in span if r["c_held"] >> engine & 1) // len(span)
        idle_before = sum(1 for r in window[previous:event["first"]] if not r["out_valid"])
        previous = event["first"]
        releases = "/".join(str(row[f"release{e}"]) for e in range(ENGINES)) + f"/{row['drop']}"
        print(f"{events.index(event):5d}  {row['cycle']:5d}  {event['last'] - event['first'] + 1:6d}  "
              f"{engine:6d}  {row[f'queue{engine}']:5d}  {slow:5d}  {dry:10d}  {held:5d}  "
              f"{idle_before:11d}  {releases}")

    if args.rows and events:
        first = events[0]["first"]
        for row in window[max(0, first - args.rows):first + 4]:
            print(" ".join(str(row[name]) for name in FIELDS))


if __name__ == "__main__":
    main()
