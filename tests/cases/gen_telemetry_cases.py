#!/usr/bin/env python3
# Muted telemetry case generator

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as base
import gen_mute_cases as mute
from gen_cases import CaseError, ELEMENTS, PARTITIONS, THRESHOLD_MAX, background, beam_word, weight_word

COMMAND = "python3 tests/cases/gen_telemetry_cases.py"
RELEASE = "1.3"

# Program marks of a pinned mute write and of the probe sample that places it
FRAME_PIN = 1 << 108
MARK_PROBE = 1 << 85
PROBE_OFFSET_SHIFT = 86
PROBE_ITERATION = 1 << 88
PROBE_ELEMENT = 1 << 89

PEAK = 0x200
DROP = 0x210
SHAPE = 2
THRESHOLD = 8000

# Even elements listen to beam 0 and odd ones to beam 1
PLAIN = [weight_word([(100, 0), (0, 0), (0, 0), (0, 0)]) if e % 2 == 0 else
         weight_word([(0, 0), (100, 0), (0, 0), (0, 0)]) for e in range(ELEMENTS)]


def counter(kind, element, iteration):
    return kind + 2 * element + iteration


def spike(rng, even=True, odd=True):
    # a peak on the even elements, the odd ones or both, over a quiet background
    beams = [(rng.randint(-40, 40), rng.randint(-40, 40)) for _ in range(4)]
    if even:
        beams[0] = (rng.choice((-1, 1)) * rng.randint(400, 430), rng.randint(-40, 40))
    if odd:
        beams[1] = (rng.randint(-40, 40), rng.choice((-1, 1)) * rng.randint(400, 430))
    return beam_word(beams)


def quiet(rng, count):
    return [background(rng, 40) for _ in range(count)]


def configure(case, first, second, nodes=range(1, PARTITIONS + 1)):
    # plain weights on dwell 0, one shape, and the thresholds of both iterations
    base.write_weights(case, 0, PLAIN)
    taps = base.pulse_shape(3.0)
    for node in range(1, PARTITIONS + 1):
        base.write_shape(case, node, SHAPE, taps)
        case.write(node, 0x202, SHAPE)
        case.write(node, 0x203, SHAPE)
    set_thresholds(case, first, second, nodes)


def set_thresholds(case, first, second, nodes=range(1, PARTITIONS + 1)):
    for node in range(1, PARTITIONS + 1):
        case.write(node, 0x200, first if node in nodes else THRESHOLD_MAX)
        case.write(node, 0x201, second if node in nodes else THRESHOLD_MAX)


def clear_counters(case):
    for address in range(0x200, 0x220):
        case.write(0, address, 0)


def read_counters(case, elements=range(ELEMENTS), iterations=(0, 1)):
    for element in elements:
        for iteration in iterations:
            case.read(0, counter(PEAK, element, iteration), from_model=True)
            case.read(0, counter(DROP, element, iteration), from_model=True)


def spiky(rng, count, every, first=10):
    data = quiet(rng, count)
    for index in range(first, count, every):
        data[index] = spike(rng)
    return data


# Sections
def traffic_section(case):
    # Mutes set and cleared in mid-traffic. Each write lands between the telemetry pulses of
    # two spikes, so the model places every pulse on one side of it.
    rng = case.random
    case.peaks_possible = True
    actions = {
        90: lambda: mute.set_mute(case, 1, 1, read=False),
        250: lambda: mute.set_mute(case, 2, 2, read=False),
        410: lambda: mute.set_mute(case, 3, 3, read=False),
        730: lambda: mute.set_mute(case, 1, 0, read=False),
        890: lambda: mute.set_mute(case, 3, 1, read=False),
        1050: lambda: mute.set_mute(case, 2, 0, read=False),
    }
    mute.stream_with(case, spiky(rng, 1280, 160), actions)
    case.gap(600)
    mute.read_mutes(case)
    read_counters(case, iterations=(0,))
    case.wait_ring()


def probe(case, node, value, offset, iteration, element, both):
    # one pinned mute write and the probe sample whose pulse is loaded offset cycles from it
    rng = case.random
    case.close_epoch()
    case.frame(node, mute.MUTE, write=True, data=value, flags=FRAME_PIN)
    marks = MARK_PROBE | (offset + 1) << PROBE_OFFSET_SHIFT
    if iteration:
        marks |= PROBE_ITERATION
    if element:
        marks |= PROBE_ELEMENT
    case.sample(spike(rng, even=True, odd=both), marks=marks)
    case.gap(1)
    case.stream(quiet(rng, 20))
    case.gap(600)
    case.read(0, counter(PEAK, 2 * (node - 1), iteration), from_model=True)
    case.read(0, counter(DROP, 2 * (node - 1) + 1, iteration), from_model=True)


def edge_section(case):
    # Writes placed one cycle before, at and one cycle after the load of a pulse, on both
    # bits, both iterations, setting and clearing. A spike on both beams gives element 2k a
    # peak and element 2k + 1 a drop one cycle later, since the one generator is taken.
    rng = case.random
    for iteration in (0, 1):
        set_thresholds(case, THRESHOLD if iteration == 0 else THRESHOLD_MAX,
                       THRESHOLD if iteration == 1 else THRESHOLD_MAX, nodes=(1,))
        clear_counters(case)
        case.wait_ring()
        case.stream(quiet(rng, 40))
        case.gap(600)
        for offset in (-1, 0, 1):
            probe(case, 1, 1, offset, iteration, 0, False)
            probe(case, 1, 3, offset, iteration, 1, True)
            probe(case, 1, 2, offset, iteration, 0, False)
            probe(case, 1, 0, offset, iteration, 1, True)
        case.wait_ring()


def pair_section(case):
    # Element 4 muted while its peaks take the generator from element 5, in partition 2,
    # beside partition 3 unmuted with the same traffic
    rng = case.random
    set_thresholds(case, THRESHOLD, THRESHOLD_MAX, nodes=(3, 4))
    clear_counters(case)
    mute.set_mute(case, 3, 1)
    case.wait_ring()
    data = quiet(rng, 1400)
    for index in range(20, 1300, 200):
        data[index] = spike(rng, even=True, odd=False)
        data[index + 30] = spike(rng, even=False, odd=True)
        data[index + 150] = spike(rng, even=False, odd=True)
    case.peaks_possible = True
    case.stream(data)
    case.gap(600)
    read_counters(case, elements=range(4, 8), iterations=(0,))
    mute.set_mute(case, 3, 0)
    case.wait_ring()


def reset_section(case):
    # Telemetry of muted elements before a core reset, and counted again after it
    rng = case.random
    set_thresholds(case, THRESHOLD, THRESHOLD_MAX)
    for node, value in zip(range(1, PARTITIONS + 1), (1, 2, 3, 0)):
        mute.set_mute(case, node, value)
    clear_counters(case)
    case.wait_ring()
    case.peaks_possible = True
    case.stream(spiky(rng, 700, 160))
    case.gap(600)
    read_counters(case, iterations=(0,))
    case.wait_ring()
    case.peaks_possible = False
    case.stream(quiet(rng, 200))
    base.traffic_to(case, rng, case.cycle + 400, level=40)
    case.core_reset(200)
    base.resume_after_reset(case)
    case.stream(quiet(rng, 300))
    case.gap(300)
    mute.read_mutes(case)
    case.wait_ring()
    set_thresholds(case, THRESHOLD, THRESHOLD_MAX)
    for node in range(1, PARTITIONS + 1):
        case.write(node, 0x202, SHAPE)
        case.write(node, 0x203, SHAPE)
    case.wait_ring()
    case.peaks_possible = True
    case.stream(spiky(rng, 700, 160))
    case.gap(600)
    read_counters(case, iterations=(0,))
    case.wait_ring()


def telemetry_sections(case):
    case.wait_ring()
    configure(case, THRESHOLD, THRESHOLD_MAX)
    clear_counters(case)
    case.wait_ring()
    traffic_section(case)
    edge_section(case)
    pair_section(case)
    reset_section(case)


# Runs
def case_tlm_workload(seed):
    case = mute.case_mute_workload(seed)
    case.name = "tlm_workload"
    case.title = "the release 1.1 mute workload run, its counters as release 1.3 counts them"
    return case


def case_tlm_ring(seed):
    def sections(case):
        mute.mute_section(case)
        telemetry_sections(case)

    def clear_all(case):
        for node in range(1, PARTITIONS + 1):
            if case.registers.mute[node - 1]:
                mute.set_mute(case, node, 0)
        case.wait_ring()

    return mute.extend(base.case_ring, seed, "tlm_ring",
                       "the release 1.1 mute ring run, then muted telemetry: mutes set and cleared in mid-traffic "
                       "with every counter read back, mute writes placed one cycle before, at and after the load "
                       "of a telemetry pulse, one element of a pair muted with its partner's drops read back, and a "
                       "core reset while muted",
                       before_traffic=clear_all, before_end=sections)


RUNS = {
    "tlm_workload": (case_tlm_workload, "workload"),
    "tlm_ring": (case_tlm_ring, "ring"),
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
        handle.write("%s: %s. Generated by %s, which runs the model of release %s for expected.hex; "
                     "do not edit.\n%s" % (name, case.title[0].upper() + case.title[1:], base.generated_by(COMMAND, name),
                                           RELEASE, base.period_notes(name)))

    # run the model of release 1.3 for the expected samples
    expected = os.path.join(folder, "expected.hex")
    command = [sys.executable, base.MODEL, program, "-o", expected, "--release", RELEASE, "--period-ns", repr(base.CLK_NS)]
    done = subprocess.run(command, cwd=base.ROOT, capture_output=True, text=True)
    for line in done.stdout.splitlines():
        if any(word in line for word in ("warning", "mismatch", "FAIL", "wrote", "mute", "probe", "iteration")):
            print("%s: %s" % (name, line))
    if done.returncode != 0:
        raise CaseError("%s: the model failed (exit %d)" % (name, done.returncode))


def main():
    parser = argparse.ArgumentParser(description="Write program.hex and expected.hex of the muted telemetry runs")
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
