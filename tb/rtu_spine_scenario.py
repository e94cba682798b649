#!/usr/bin/env python3
"""Request sequences and expected outputs for the spine testbench (tb/rtu_spine_tb.sv).

The file is a list of phases. Each starts with a header line and ends with ``end``:

    phase NAME HANDOFF_GAP DISPATCH_GAP READY_MODE RESET_AT LATENCY_MIN LATENCY_MAX WRITE_LIMIT PACED BIST_AT

The gaps are percentages of cycles in which the testbench holds a request back. READY_MODE
selects the receiver on bt_ (0 always ready, 1 random, 2 waits for bt_valid, 3 single-cycle
drops at every phase, 4 a hold of 500 cycles). RESET_AT > 0 asserts rst_n once that many
hand-offs of the phase have been accepted, and the rest of the phase is dropped. LATENCY_MIN
and LATENCY_MAX bound every hand-off's latency in cycles, and WRITE_LIMIT bounds the cycles from
a dispatch transfer to its write in the macro (0 leaves a bound unchecked). PACED = 1 holds
each dispatch until every earlier hand-off has been accepted, so dispatches keep their place
among the hand-offs in time as well. BIST_AT > 0 starts the memory BIST over APB once that many
hand-offs of the phase have been accepted, and the phase ends when it has passed. After every
phase that ends without a reset, the testbench compares a snapshot of the event counters with
its own count of transfers.

Between them, one request per line, in acceptance order, fields in hexadecimal:

    D SLOT RAY                        dispatch
    H SLOT LEVEL MATRIX RAY ERR       hand-off and its expected output
    J SLOT LEVEL MATRIX RAY ERR       hand-off accepted in the same cycle as the next dispatch
    U SLOT LEVEL MATRIX 0 0           hand-off whose output data are not checked
    W 0                               wait until the unit is idle
"""

import argparse
import importlib.util
import os
import random
import sys


def load_model(path):
    spec = importlib.util.spec_from_file_location("rtu_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


class Writer:
    """One phase at a time, with the model's slot state for it."""

    def __init__(self, model, out, rng):
        self.model = model
        self.out = out
        self.rng = rng
        self.slots = None

    def phase(self, name, handoff_gap=0, dispatch_gap=0, ready_mode=0, reset_at=0,
              latency_min=0, latency_max=0, write_limit=0, paced=0, bist_at=0):
        self.slots = self.model.RaySlots()
        self.out.write(f"phase {name} {handoff_gap} {dispatch_gap} {ready_mode} {reset_at} "
                       f"{latency_min} {latency_max} {write_limit} {paced} {bist_at}\n")

    def end(self):
        self.out.write("end\n")

    def ray(self):
        _, word = self.model.random_case(self.rng)
        return word & ((1 << 192) - 1)

    def matrix(self):
        matrix, _ = self.model.random_case(self.rng)
        return matrix

    def dispatch(self, slot, ray=None):
        ray = self.ray() if ray is None else ray
        self.slots.dispatch(slot, ray)
        self.out.write(f"D {slot:02x} {ray:048x}\n")

    def handoff(self, slot, level, kind="H"):
        matrix = self.matrix()
        ray, errors = self.slots.handoff(slot, level, matrix)
        self.out.write(f"{kind} {slot:02x} {level:x} {matrix:096x} {ray:048x} {errors:016x}\n")

    def unchecked(self, slot):
        self.out.write(f"U {slot:02x} 0 {self.matrix():096x} 0 0\n")

    def wait(self):
        self.out.write("W 0\n")


def prime(writer, slots):
    for slot in slots:
        writer.dispatch(slot)
    writer.wait()


def mixed(writer, rng, slots, count, dispatch_share=0.3, nested_share=0.5):
    """Random dispatches and hand-offs on a few slots, so that requests meet often."""
    prime(writer, slots)
    for _ in range(count):
        slot = rng.choice(slots)
        if rng.random() < dispatch_share:
            writer.dispatch(slot)
        else:
            level = rng.randint(1, 3) if rng.random() < nested_share else 0
            writer.handoff(slot, level)


def meetings(writer, rng, rounds):
    """Each row of the table of meetings on one slot, several times over."""
    pool = list(range(256))
    rng.shuffle(pool)
    used = pool[:48]
    prime(writer, used)
    for _ in range(rounds):
        a, b, c, d, e, f = rng.sample(used, 6)
        level = rng.choice([0, 1, 2, 3])

        # Hand-off and dispatch in one cycle
        writer.handoff(a, level, kind="J")
        writer.dispatch(a)
        writer.handoff(a, 0)

        # Dispatch, then a hand-off one cycle later
        writer.dispatch(b)
        writer.handoff(b, 0)

        # Nested hand-off, then a hand-off
        writer.handoff(c, rng.randint(1, 3))
        writer.handoff(c, rng.choice([0, 1]))

        # Nested hand-off, then a dispatch
        writer.handoff(d, rng.randint(1, 3))
        writer.dispatch(d)
        writer.handoff(d, 0)

        # Level-0 hand-off, then a dispatch
        writer.handoff(e, 0)
        writer.dispatch(e)
        writer.handoff(e, 0)

        # Two dispatches
        writer.dispatch(f)
        writer.dispatch(f)
        writer.handoff(f, 0)


def main(argv):
    parser = argparse.ArgumentParser(prog="rtu_spine_scenario.py")
    parser.add_argument("seed", type=int)
    parser.add_argument("out")
    parser.add_argument("--model", default=os.path.join(os.path.dirname(__file__), "..", "model", "rtu_model.py"))
    parser.add_argument("--scale", type=int, default=1, help="multiplies the request counts")
    arguments = parser.parse_args(argv)

    model = load_model(arguments.model)
    rng = random.Random(arguments.seed)
    scale = arguments.scale
    directory = os.path.dirname(arguments.out)
    if directory:
        os.makedirs(directory, exist_ok=True)

    with open(arguments.out, "w") as out:
        writer = Writer(model, out, rng)

        # Sustained level-0 stream: one per cycle at exactly 14 cycles
        writer.phase("sustained", latency_min=14, latency_max=14)
        slots = rng.sample(range(256), 64)
        prime(writer, slots)
        for _ in range(1500 * scale):
            writer.handoff(rng.choice(slots), 0)
        writer.end()

        # Hand-off every cycle with write-backs and dispatches, and no meeting on a slot
        writer.phase("sustained_writes", latency_min=14, paced=1)
        slots = list(range(256))
        prime(writer, slots)
        recent = []
        for _ in range(1500 * scale):
            slot = rng.choice([slot for slot in slots if slot not in recent])
            if rng.random() < 0.25:
                writer.dispatch(slot)
            else:
                writer.handoff(slot, rng.choice([0, 1, 2, 3]))
            recent = (recent + [slot])[-40:]
        writer.end()

        # Meetings on one slot
        writer.phase("meetings")
        meetings(writer, rng, 40 * scale)
        writer.end()

        # Nested traffic on few slots, random gaps and a random receiver
        writer.phase("nested", handoff_gap=20, dispatch_gap=40, ready_mode=1)
        mixed(writer, rng, rng.sample(range(256), 12), 1500 * scale)
        writer.end()

        # Receiver that raises bt_ready only after it sees bt_valid
        writer.phase("waiting_receiver", ready_mode=2)
        mixed(writer, rng, rng.sample(range(256), 24), 800 * scale)
        writer.end()

        # Single-cycle drops of bt_ready at every phase of the pipeline
        writer.phase("ready_drops", handoff_gap=5, ready_mode=3)
        mixed(writer, rng, rng.sample(range(256), 16), 1500 * scale)
        writer.end()

        # A hold of 500 cycles with nested traffic queued behind it
        writer.phase("long_hold", ready_mode=4)
        mixed(writer, rng, rng.sample(range(256), 16), 700 * scale)
        writer.end()

        # Reads to one bank in every cycle while dispatches to other slots of that bank wait
        writer.phase("bank_age", latency_min=14, latency_max=15, write_limit=6, paced=1)
        bank_slots = [4 * word for word in range(64)]
        readers = bank_slots[:32]
        writers = bank_slots[32:]
        prime(writer, readers)
        since_dispatch = 0
        for _ in range(600 * scale):
            # One buffered write at a time, so that each takes exactly one cycle from the reads
            if since_dispatch >= 12 and rng.random() < 0.2:
                writer.dispatch(rng.choice(writers))
                since_dispatch = 0
            else:
                writer.handoff(rng.choice(readers), 0)
                since_dispatch += 1
        writer.end()

        # Memory BIST started in mid-traffic, with a receiver that holds bt_ready low at times
        writer.phase("bist", handoff_gap=10, dispatch_gap=30, ready_mode=1, bist_at=200)
        mixed(writer, rng, rng.sample(range(256), 16), 600)
        writer.end()

        # Core reset in mid-traffic
        writer.phase("reset", handoff_gap=10, dispatch_gap=30, ready_mode=1, reset_at=300)
        mixed(writer, rng, rng.sample(range(256), 16), 1200)
        writer.end()

        # First cycle after the reset: a hand-off to a slot that no dispatch has written since
        # and a dispatch, then ordinary traffic
        writer.phase("after_reset", handoff_gap=10, dispatch_gap=30, ready_mode=1)
        writer.unchecked(rng.randrange(256))
        mixed(writer, rng, rng.sample(range(256), 16), 600 * scale)
        writer.end()

    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
