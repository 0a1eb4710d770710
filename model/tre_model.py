#!/usr/bin/env python3
"""Reference model of the Funchal-TRE port behaviour (doc/interface.rst).

Reads a case file, one action per line, and prints the releases that the
block must produce, in the order in which each engine makes them:

    open ctx=5 seq=1000
    desc ctx=5 seq=1000 len=100 handle=0x10
    close ctx=5
    cap value=2
    id
    # comment

--revision selects the revision, which sets the value that id prints and
what a cap of 0 does. --engines 3 models the three-engine derivative, where
contexts 192 to 255 are dropped with reason 7 and their commands refused. Its
revision is metal by default, and that of the four-engine block is eco.

With --occupancy it runs the sustained workload through the same model and
prints the share of cycles that each engine's front pipeline and slow unit
are busy, under the per-operation costs given in OCCUPANCY_COSTS. One segment
in eight arrives out of order with four engines and one in ten with three,
unless --one-in gives another ratio.
"""

import argparse
import random
import sys

NODES = 448
HOP_LIMIT = 8
MASK32 = 0xFFFFFFFF
MASK40 = 0xFFFFFFFFFF

DELIVERED, NO_PAYLOAD, NO_NODE, AT_CAP, HOPS, NOT_OPEN, NO_ENGINE, FLUSHED = 0, 1, 3, 4, 5, 6, 7, 8
END_CLIPPED = 0x10

# the metal revision changes the ID and takes a cap of 0 as the node count
REVISIONS = ("base", "eco", "metal")
ID_VALUES = {"base": 0x54524501, "eco": 0x54524501, "metal": 0x54524502}


def before(a, b):
    return ((a - b) & MASK32) >> 31 == 1


def level_of(state):
    for level in range(3):
        if (state >> (2 * level)) & 3:
            return level
    return 3


def lfsr_next(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) & 0xFFFF) | feedback


class Segment:
    def __init__(self, seq, length, handle, clipped, level):
        self.seq, self.length, self.handle, self.clipped, self.level = seq, length, handle, clipped, level

    @property
    def end(self):
        return (self.seq + self.length) & MASK32


class Context:
    def __init__(self):
        self.open = False
        self.expected = 0
        self.pending = []

    def search(self, start):
        """Tower reads and predecessor index of a search for start."""
        top = max((s.level for s in self.pending), default=0)
        current, reads = -1, 1
        for level in range(top, -1, -1):
            following = self.next_at(current, level)
            while following is not None and not before(start, self.pending[following].seq):
                current, reads = following, reads + 1
                following = self.next_at(current, level)
        return reads, current

    def next_at(self, index, level):
        for i in range(index + 1, len(self.pending)):
            if self.pending[i].level >= level:
                return i
        return None


class Engine:
    def __init__(self):
        self.lfsr = 0xACE1
        self.used = 0
        self.contexts = [Context() for _ in range(64)]
        # operation counts for the occupancy estimate
        self.descriptors = 0
        self.insert_cycles = 0
        self.released_nodes = 0

    def draw_level(self):
        level = level_of(self.lfsr)
        self.lfsr = lfsr_next(self.lfsr)
        return level


class Block:
    def __init__(self, engines=4, revision="eco"):
        self.engines = [Engine() for _ in range(engines)]
        self.revision = revision
        self.id = ID_VALUES[revision]
        self.cap = NODES
        self.open_seq = 0
        self.releases = []

    def release(self, status, ctx, seq, length, handle):
        self.releases.append((status, ctx, seq & MASK32, length, handle & MASK40))

    def command(self, operation, ctx):
        """Returns True when refused."""
        if ctx >> 6 >= len(self.engines):
            return operation in (1, 2)
        engine = self.engines[ctx >> 6]
        entry = engine.contexts[ctx & 63]
        if operation == 1:
            if entry.open:
                return True
            entry.open, entry.expected, entry.pending = True, self.open_seq, []
        elif operation == 2:
            if not entry.open:
                return True
            for node in entry.pending:
                self.release(FLUSHED, ctx, node.seq, node.length, node.handle)
            engine.used -= len(entry.pending)
            engine.released_nodes += len(entry.pending)
            entry.open, entry.pending = False, []
        return False

    def descriptor(self, ctx, seq, length, handle):
        received = (ctx, seq, length, handle)
        if ctx >> 6 >= len(self.engines):
            self.release(NO_ENGINE, *received)
            return
        engine = self.engines[ctx >> 6]
        engine.descriptors += 1
        entry = engine.contexts[ctx & 63]
        end = (seq + length) & MASK32
        if not entry.open:
            self.release(NOT_OPEN, *received)
            return
        if not before(entry.expected, end):
            self.release(NO_PAYLOAD, *received)
            return

        if not before(entry.expected, seq):
            trim = (entry.expected - seq) & MASK32
            seq, length, handle = entry.expected, length - trim, handle + trim
            status = DELIVERED
            if entry.pending and before(entry.pending[0].seq, end):
                length, status = (entry.pending[0].seq - seq) & MASK32, END_CLIPPED
            self.release(status, ctx, seq, length, handle)
            entry.expected = (seq + length) & MASK32
            while entry.pending and entry.pending[0].seq == entry.expected:
                node = entry.pending.pop(0)
                self.release(END_CLIPPED if node.clipped else DELIVERED, ctx, node.seq, node.length, node.handle)
                entry.expected = node.end
                engine.used -= 1
                engine.released_nodes += 1
            return

        cap = NODES if self.cap == 0 and self.revision == "metal" else min(self.cap, NODES)
        if length == 0 or len(entry.pending) >= cap or engine.used >= NODES:
            reason = NO_PAYLOAD if length == 0 else AT_CAP if len(entry.pending) >= cap else NO_NODE
            self.release(reason, *received)
            return

        if not entry.pending or not before(seq, entry.pending[-1].end):
            level = engine.draw_level()
            entry.pending.append(Segment(seq, length, handle, False, level))
            engine.used += 1
            # an append reads the tail predecessors that it rewrites
            engine.insert_cycles += 2 * (level + 1) + (level + 2) + 1
            return

        reads, predecessor = entry.search(seq)
        if reads > HOP_LIMIT:
            engine.insert_cycles += 2 * reads
            self.release(HOPS, *received)
            return
        gap_start = entry.expected if predecessor < 0 else entry.pending[predecessor].end
        clipped = False
        if before(seq, gap_start):
            trim = (gap_start - seq) & MASK32
            if trim >= length:
                self.release(NO_PAYLOAD, *received)
                return
            seq, length, handle = gap_start, length - trim, handle + trim
        if predecessor + 1 < len(entry.pending):
            successor = entry.pending[predecessor + 1].seq
            if before(successor, (seq + length) & MASK32):
                length, clipped = (successor - seq) & MASK32, True
                if length == 0:
                    self.release(NO_PAYLOAD, *received)
                    return
        level = engine.draw_level()
        entry.pending.insert(predecessor + 1, Segment(seq, length, handle, clipped, level))
        engine.used += 1
        engine.insert_cycles += 2 * reads + (level + 2) + 1


def parse_fields(words):
    fields = {}
    for word in words:
        key, _, value = word.partition("=")
        fields[key] = int(value, 0)
    return fields


def run_case(lines, engines, revision="eco"):
    block = Block(engines, revision)
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        action, fields = words[0], parse_fields(words[1:])
        if action == "open":
            if "seq" in fields:
                block.open_seq = fields["seq"] & MASK32
            if block.command(1, fields["ctx"]):
                print(f"refused open ctx={fields['ctx']}")
        elif action == "close":
            if block.command(2, fields["ctx"]):
                print(f"refused close ctx={fields['ctx']}")
        elif action == "cap":
            block.cap = fields["value"] & 0x1FF
        elif action == "id":
            print(f"id 0x{block.id:08x}")
        elif action == "desc":
            block.descriptor(fields["ctx"], fields["seq"] & MASK32, fields["len"], fields.get("handle", 0))
        else:
            sys.exit(f"line {number}: unknown action {action}")
        for status, ctx, seq, length, handle in block.releases:
            print(f"release ctx={ctx} seq=0x{seq:08x} len={length} handle=0x{handle:010x} status=0x{status:02x}")
        block.releases.clear()


# cycles of each kind of operation, the in-order fast path in the front pipeline, the rest in the slow unit
OCCUPANCY_COSTS = """\
front pipeline: 1 cycle for every descriptor
slow unit, insert: 2 cycles per tower read, 1 per write (new node and one predecessor per level), 1 context write
slow unit, head release and close: 2 cycles per released node"""


def occupancy(engines, out_of_order_one_in, descriptors, seed, revision="eco"):
    rng = random.Random(seed)
    block = Block(engines, revision)
    contexts = list(range(engines * 64))
    flow, gap = {}, {}
    for ctx in contexts:
        block.open_seq = rng.getrandbits(32)
        block.command(1, ctx)
        flow[ctx] = block.open_seq
    recent = []
    out_of_order = 0
    for count in range(1, descriptors + 1):
        for _ in range(16):
            ctx = rng.choice(contexts)
            if ctx not in recent:
                break
        recent = (recent + [ctx])[-32:]
        if ctx in gap:
            block.descriptor(ctx, *gap.pop(ctx), rng.getrandbits(40))
        elif out_of_order * out_of_order_one_in < count:
            out_of_order += 1
            first, second = rng.randint(64, 1460), rng.randint(64, 1460)
            gap[ctx] = (flow[ctx], first)
            block.descriptor(ctx, (flow[ctx] + first) & MASK32, second, rng.getrandbits(40))
            flow[ctx] = (flow[ctx] + first + second) & MASK32
        else:
            length = rng.randint(64, 1460)
            block.descriptor(ctx, flow[ctx], length, rng.getrandbits(40))
            flow[ctx] = (flow[ctx] + length) & MASK32
        block.releases.clear()
    print(OCCUPANCY_COSTS)
    print(f"{engines} engines, one descriptor per cycle for {descriptors} cycles, "
          f"one in {out_of_order_one_in} out of order")
    print("engine  descriptors  front  slow unit")
    busiest = 0.0
    for index, engine in enumerate(block.engines):
        front = engine.descriptors / descriptors
        slow = (engine.insert_cycles + 2 * engine.released_nodes) / descriptors
        busiest = max(busiest, front, slow)
        print(f"{index:6d}  {engine.descriptors:11d}  {front:5.2f}  {slow:9.2f}")
    print(f"busiest unit {busiest:.2f} of its cycles, so every engine keeps up" if busiest < 1
          else f"busiest unit {busiest:.2f} of its cycles: an engine falls behind")
    return block


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("case", nargs="?", help="case file (default: standard input)")
    parser.add_argument("--engines", type=int, default=4, choices=(3, 4))
    parser.add_argument("--revision", choices=REVISIONS)
    parser.add_argument("--occupancy", action="store_true")
    parser.add_argument("--one-in", type=int, dest="one_in")
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    revision = arguments.revision or ("metal" if arguments.engines == 3 else "eco")
    if arguments.occupancy:
        one_in = arguments.one_in or (8 if arguments.engines == 4 else 10)
        occupancy(arguments.engines, one_in, arguments.cycles, arguments.seed, revision)
        return
    with open(arguments.case) if arguments.case else sys.stdin as source:
        run_case(source.readlines(), arguments.engines, revision)


if __name__ == "__main__":
    main()
