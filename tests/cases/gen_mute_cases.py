#!/usr/bin/env python3
# Element mute case generator

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as base
from gen_cases import CaseError, PARTITIONS, THRESHOLD_MAX, MIN_RESET_RING, background, beam_word

COMMAND = "python3 tests/cases/gen_mute_cases.py"
RELEASE = "1.1"
MUTE = 0x0204

# Peak and drop counters of elements 0 and 1, both iterations
COUNTERS = (0x200, 0x201, 0x202, 0x203, 0x210, 0x211, 0x212, 0x213)


# Register map with the mute register of release 1.1
class MuteRegisters(base.Registers):
    def reset(self):
        super().reset()
        self.mute = [0] * PARTITIONS

    def read(self, node, address, position=0):
        if node > 0 and address == MUTE:
            return self.mute[node - 1]
        return super().read(node, address, position)

    def write(self, node, address, data):
        if node > 0 and address == MUTE:
            self.open_words.discard((node, address))
            self.mute[node - 1] = data & 3
            return
        super().write(node, address, data)


# A release 1.0 run with steps added before its first traffic, at given samples and before its end
class MuteCase(base.Case):
    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.registers = MuteRegisters()
        self.before_traffic = None
        self.at_sample = {}
        self.before_end = None
        self.samples_sent = 0

    def stream(self, data, strobes=(), spacing=2):
        if self.before_traffic is not None:
            action, self.before_traffic = self.before_traffic, None
            action(self)
        super().stream(data, strobes, spacing)

    def sample(self, data, strobe=False, marks=0):
        action = self.at_sample.pop(self.samples_sent, None)
        if action is not None:
            action(self)
        self.samples_sent += 1
        super().sample(data, strobe, marks)

    def end(self):
        if self.before_end is not None:
            action, self.before_end = self.before_end, None
            action(self)
        super().end()


def extend(builder, seed, name, title, **hooks):
    # build a release 1.0 run on the mute register map, with the hooks in place
    def make(*args, **kwargs):
        case = MuteCase(*args, **kwargs)
        for key, value in hooks.items():
            setattr(case, key, value)
        return case

    saved = base.Case
    base.Case = make
    try:
        case = builder(seed)
    finally:
        base.Case = saved
    case.name = name
    case.title = title
    return case


def set_mute(case, node, value, read=True):
    case.write(node, MUTE, value)
    if read:
        case.read(node, MUTE)


def read_mutes(case):
    for node in range(1, PARTITIONS + 1):
        case.read(node, MUTE)


def stream_with(case, data, actions, strobes=()):
    # alternate-cycle samples, with ring frames issued before the samples that actions name
    for index, word in enumerate(data):
        if index in actions:
            actions[index]()
        case.sample(word, index in strobes)
        case.gap(1)


def quiet(rng, count, level=60):
    return [background(rng, level) for _ in range(count)]


def spiky(rng, count, every=40):
    data = quiet(rng, count)
    for index in range(10, count, every):
        data[index] = beam_word([(rng.choice((-1, 1)) * rng.randint(300, 500), rng.randint(-300, 300)) for _ in range(4)])
    return data


# Runs
def case_mute_workload(seed):
    def mute_two(case):
        set_mute(case, 2, 2)
        set_mute(case, 4, 1)
        case.wait_ring()

    def clear_one(case):
        set_mute(case, 2, 0)

    case = extend(base.case_workload, seed, "mute_workload",
                  "the workload run with elements 3 and 6 muted, element 3 cleared two thirds of the way",
                  before_traffic=mute_two, at_sample={2400: clear_one}, before_end=read_mutes)
    return case


def mute_section(case):
    rng = case.random
    case.wait_ring()

    # peaks in partition 0 only, counted from zero
    for node in range(1, PARTITIONS + 1):
        case.write(node, 0x200, 9000 if node == 1 else THRESHOLD_MAX)
        case.write(node, 0x201, THRESHOLD_MAX)
    for address in COUNTERS:
        case.write(0, address, 0)
    case.wait_ring()
    case.peaks_possible = True

    # each element muted alone in turn, under traffic with peaks
    step = 300
    actions = {0: lambda: set_mute(case, 1, 1)}
    for element in range(1, 8):
        node = element // 2 + 1
        previous = (element - 1) // 2 + 1

        def move(node=node, previous=previous, bit=element % 2):
            if node != previous:
                set_mute(case, previous, 0)
            set_mute(case, node, 1 << bit)

        actions[step * element] = move
    actions[step * 8] = lambda: set_mute(case, 4, 0)
    stream_with(case, spiky(rng, step * 9), actions)
    case.gap(600)

    # the peak and drop counters of partition 0, which count peaks of muted elements too
    for address in COUNTERS:
        case.read(0, address, from_model=True)
    case.wait_ring()

    # all eight muted, then all cleared, in mid-traffic
    actions = {100: lambda: [set_mute(case, node, 3) for node in range(1, PARTITIONS + 1)],
               700: lambda: [set_mute(case, node, 0) for node in range(1, PARTITIONS + 1)]}
    stream_with(case, spiky(rng, 1200), actions)
    case.gap(300)
    case.wait_ring()

    # set and clear writes every 61 samples, with a dwell switch every fourth sample and a
    # one-cycle slip half way, so that the writes meet both cycles of a pair and both
    # parities of the beam input
    case.write(1, 0x200, THRESHOLD_MAX)
    case.wait_ring()
    case.peaks_possible = False
    spacing = 61
    count = 24
    actions = {}
    for index in range(count):
        node = index // 2 % PARTITIONS + 1
        value = (1, 2, 3)[index // 2 % 3] if index % 2 == 0 else 0

        def write(node=node, value=value):
            set_mute(case, node, value, read=False)

        actions[20 + spacing * index] = write
    length = 40 + spacing * count
    half = 20 + spacing * count // 2 - spacing // 2
    strobes = set(range(0, length, 4))
    first = quiet(rng, half)
    second = quiet(rng, length - half)
    stream_with(case, first, actions, strobes)
    case.gap(1)
    later = {index - half: action for index, action in actions.items() if index >= half}
    stream_with(case, second, later, {index - half for index in strobes if index >= half})
    case.gap(300)
    case.wait_ring()

    # ring_rst_n alone keeps the mute, rst_n alone clears it
    for node, value in zip(range(1, PARTITIONS + 1), (3, 1, 2, 3)):
        set_mute(case, node, value, read=False)
    case.wait_ring()
    case.stream(quiet(rng, 200))
    case.ring_reset(MIN_RESET_RING)
    case.stream(quiet(rng, 100))
    read_mutes(case)
    case.stream(quiet(rng, 400))
    base.traffic_to(case, rng, case.cycle + 400, level=60)
    case.core_reset(200)
    base.resume_after_reset(case)
    case.stream(quiet(rng, 300))
    case.gap(300)
    read_mutes(case)

    # the register works again after the reset
    actions = {100: lambda: set_mute(case, 1, 2), 400: lambda: set_mute(case, 1, 0)}
    stream_with(case, quiet(rng, 700), actions)
    case.gap(300)
    case.wait_ring()

    # the addresses one bit away from 0x0204 read zero and ignore writes, so no decode may
    # leave an address bit out. Two of them, 0x0200 and the weight word 0x0004, are listed.
    neighbours = [MUTE ^ (1 << bit) for bit in range(16) if MUTE ^ (1 << bit) not in (0x0200, 0x0004)]
    for address in neighbours:
        case.write(1, address, 0xFFFF_FFFF_FFFF_FFFF)
    case.read(1, MUTE)
    set_mute(case, 1, 1)
    for address in neighbours:
        case.read(1, address)
    set_mute(case, 1, 0)
    case.wait_ring()


def case_mute_ring(seed):
    def clear_all(case):
        for node in range(1, PARTITIONS + 1):
            if case.registers.mute[node - 1]:
                set_mute(case, node, 0)
        case.wait_ring()

    return extend(base.case_ring, seed, "mute_ring",
                  "the ring run with 0x0204 as the mute register, then each element muted alone, all eight, "
                  "set and clear writes on both cycles of a pair and around dwell switches, each reset alone, "
                  "and the unlisted addresses one bit away from 0x0204",
                  before_traffic=clear_all, before_end=mute_section)


RUNS = {
    "mute_workload": (case_mute_workload, "workload"),
    "mute_ring": (case_mute_ring, "ring"),
}


def generate(name, seed, folder):
    builder = RUNS[name][0]
    case = builder(seed)
    lines = case.finish()
    if any(frame.from_model for frame in case.frames):
        module = base.load_model()
        lines = case.finish(base.model_values(module, lines, case, RELEASE))
    os.makedirs(folder, exist_ok=True)
    program = os.path.join(folder, "program.hex")
    with open(program, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%s: %d program words, about %d clk cycles, %d frames, %d samples taken, %d dropped"
          % (name, len(lines), case.cycle, len(case.frames), len(case.samples), case.overrun), flush=True)
    for note in case.notes:
        print("%s: %s" % (name, note))
    with open(os.path.join(folder, "README"), "w") as handle:
        handle.write("%s: %s. Generated by %s, which runs the model for expected.hex; do not edit.\n%s"
                     % (name, case.title[0].upper() + case.title[1:], base.generated_by(COMMAND, name),
                        base.period_notes(name)))

    # run the model of release 1.1 for the expected samples
    expected = os.path.join(folder, "expected.hex")
    command = [sys.executable, base.MODEL, program, "-o", expected, "--release", RELEASE, "--period-ns", repr(base.CLK_NS)]
    done = subprocess.run(command, cwd=base.ROOT, capture_output=True, text=True)
    for line in done.stdout.splitlines():
        if "warning" in line or "mismatch" in line or "FAIL" in line or "wrote" in line or "mute" in line:
            print("%s: %s" % (name, line))
    if done.returncode != 0:
        raise CaseError("%s: the model failed (exit %d)" % (name, done.returncode))


def main():
    parser = argparse.ArgumentParser(description="Write program.hex and expected.hex of the mute runs")
    parser.add_argument("--only", nargs="*", choices=sorted(RUNS), help="runs to write")
    parser.add_argument("--seed", type=int, default=2024, help="base seed, as for the release 1.0 runs")
    parser.add_argument("--out", help="folder of the case folders, by default the one for the period")
    parser.add_argument("--period-ns", type=float, default=base.BASE_CLK_NS, help="clk period of the bench runs")
    args = parser.parse_args()
    try:
        base.configure(args.period_ns)
    except CaseError as error:
        print("FAIL %s" % error, flush=True)
        return 1
    out = args.out or base.default_out(args.period_ns)
    print("cases at a clk period of %g ns into %s" % (base.CLK_NS, os.path.relpath(out, base.ROOT)), flush=True)
    failed = 0
    for name, (_, original) in RUNS.items():
        if args.only and name not in args.only:
            continue

        # the seed of the release 1.0 run, so the shared part is the same
        seed = args.seed + 101 * list(base.RUNS).index(original)
        try:
            generate(name, seed, os.path.join(out, name))
        except CaseError as error:
            print("FAIL %s" % error, flush=True)
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
