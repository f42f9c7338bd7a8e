#!/usr/bin/env python3
# Bench case generator

import argparse
import copy
import importlib.util
import math
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
MODEL = os.path.join(ROOT, "model", "dbf_model.py")
COMMAND = "python3 tests/cases/gen_cases.py"

# Register map of these runs. The ring run writes 0x0204 as an unlisted address, which
# release 1.1 made the mute register.
RELEASE = "1.0"

# The clk period of the runs, which configure() sets. The locked runs are at 7.299 ns.
BASE_CLK_NS = 7.299
CLK_NS = BASE_CLK_NS
RING_NS = 40.0
FRAME_BYTES = 21
RING_LOOP = 11
HANDSHAKE_CLK = 32

READ_FILL = 0xC3A596F00F695A3C
THRESHOLD_MAX = 0x1FFFF
GAIN_ONE = 0x400
PARTITIONS = 4
ELEMENTS = 8
BUSY_CYCLES = 256
GENERATORS = 1
MIN_RESET_CLK = 44
MIN_RESET_RING = 8

# Ring cycles that the reset points of a run must cover, from the issue of the open frame
# to the fall of the reset
POINT_RUNS = ("reset_both", "reset_sweep")
POINT_COVER = {"reset_sweep": {"ring_rst_n alone": (8, 28), "both": (8, 32)}}

# Bench conventions, in clk cycles
RESET_LOSS_BEFORE = 292
RESET_GUARD_BEFORE = 278
RESET_IGNORE_AFTER = 68
RESET_GUARD_AFTER = 56
RING_RESUME = 2

# In scan mode both resets come straight from the ports. The top then takes samples from
# 64 or 65 cycles after rst_n rises, and the sender starts a frame as ring_rst_n rises.
SCAN_IGNORE_AFTER = 65
SCAN_GUARD_AFTER = 62
SCAN_RING_RESUME = 0

# With rst_n rising on a falling edge of clk, the top takes its first sample 66 cycles
# later: two synchronizer cycles, then 64 ignored ones. Runs that probe that cycle
# give the model its two synchronizer cycles and write the cycle into each reset.
EXACT_SYNC = 2
EXACT_IGNORE_AFTER = 66

# A drop counter read after loop probes, and the cycles from a peak to its probe
LOOP_CYCLES = 6

# Program word flags beside the fields that the model reads
MARK_IGNORED = 1 << 82
MARK_LOOP_PEAK = 1 << 83
MARK_LOOP_PROBE = 1 << 84
FRAME_EARLY = 1 << 105
FRAME_LOOP = 1 << 106
FRAME_EITHER = 1 << 107

OP_CYCLE = 0x01
OP_FRAME = 0x02
OP_WAIT_RING = 0x03
OP_CORE_RESET = 0x04
OP_RING_RESET = 0x05
OP_IDLE = 0x06
OP_FIGURES = 0x07
OP_END = 0x0F


class CaseError(Exception):
    pass


# Clock period
def configure(period_ns):
    global CLK_NS, MIN_RESET_CLK
    if not 0.0 < period_ns < RING_NS:
        raise CaseError("clk period %g ns is not between 0 and the ring_clk period" % period_ns)
    CLK_NS = period_ns
    MIN_RESET_CLK = load_model().min_reset_cycles(period_ns)


def default_out(period_ns):
    # a speed grade's folder is named by its frequency, any other period by itself
    if period_ns == BASE_CLK_NS:
        return CASES
    megahertz = round(1000.0 / period_ns, 1)
    if megahertz == int(megahertz):
        return os.path.join(CASES, "%dmhz" % megahertz)
    return os.path.join(CASES, ("%gns" % period_ns).replace(".", "p"))


# Reset points against ring frames were laid out in clk cycles at 7.299 ns. Scale them to
# the same time at this period, so that each stays in its ring cycle.
def ring_offset(cycles):
    return int(round(cycles * BASE_CLK_NS / CLK_NS))


def generated_by(command, name):
    if CLK_NS == BASE_CLK_NS:
        return "`%s --only %s`" % (command, name)
    return "`%s --period-ns %g --only %s` for a clk period of %g ns" % (command, CLK_NS, name, CLK_NS)


def period_notes(name):
    # what the README adds at any other period than the locked runs'
    if CLK_NS == BASE_CLK_NS:
        return ""
    ratio = RING_NS / CLK_NS
    step = abs(RING_NS - round(ratio) * CLK_NS)
    text = ("At this period a ring_clk cycle is %.4f clk cycles, so the ring_clk edge moves by %.3f ns against "
            "the clk edges from one ring cycle to the next. A core reset is at least %d clk cycles long, "
            "which is %d ring_clk cycles at %.1f MHz rounded up to whole clk cycles.\n"
            % (ratio, step, MIN_RESET_CLK, MIN_RESET_RING, round(1000.0 / CLK_NS, 1)))
    if name == "reset_first":
        text += ("The bench runs it with +initial_reset=%d +initial_ring_reset=%d, so that the initial resets "
                 "are at their minimum too.\n" % (MIN_RESET_CLK, MIN_RESET_RING))
    if name == "reset_scan":
        text += "The bench runs it with +scan_mode=1.\n"
    return text


# Reset points of a program: each reset, and the clk and ring cycles from the issue of the
# last open frame before it to its fall
def reset_points(lines):
    words = [int(line, 16) for line in lines]
    points = []
    cycle = 0
    opened = None
    for index, word in enumerate(words):
        opcode = word >> 120
        if opcode == OP_CYCLE:
            cycle += 1
        elif opcode == OP_IDLE:
            cycle += word & 0xFFFFFFFF
        elif opcode == OP_FRAME:
            if (word >> 88) & 0xFF < 5 and (word >> 96) & 0xFF == 0xFF:
                opened = cycle
        elif opcode in (OP_CORE_RESET, OP_RING_RESET):
            after = words[index + 1] >> 120 if index + 1 < len(words) else None
            before = words[index - 1] >> 120 if index > 0 else None
            if opcode == OP_RING_RESET and before == OP_CORE_RESET:
                continue
            if opcode == OP_CORE_RESET:
                kind = "both" if after == OP_RING_RESET else "rst_n alone"
            else:
                kind = "ring_rst_n alone"
            if opened is not None:
                points.append((kind, cycle - opened, (cycle - opened) * CLK_NS / RING_NS))
            opened = None
    return points


def point_lines(points):
    lines = []
    for kind in ("rst_n alone", "ring_rst_n alone", "both"):
        rings = [ring for found, _, ring in points if found == kind]
        if rings:
            lines.append("%s: %s" % (kind, " ".join("%.2f" % ring for ring in rings)))
    return lines


def uncovered(name, points):
    # every ring cycle of the span needs a point within half a ring cycle of it
    missing = []
    for kind, (first, last) in POINT_COVER.get(name, {}).items():
        rings = [ring for found, _, ring in points if found == kind]
        gaps = [c for c in range(first, last + 1) if not any(abs(ring - c) < 0.5 for ring in rings)]
        if gaps:
            missing.append("%s misses ring cycles %s of %d to %d" % (kind, " ".join(map(str, gaps)), first, last))
    return missing


# Arithmetic of the plan, used to place peaks with margin
def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def gain_stage(sample, coefficient):
    xi, xq = sample
    ci = signed(coefficient, 12)
    cq = signed(coefficient >> 12, 12)
    gi = saturate(round_shift(xi * ci - xq * cq, 10), 10)
    gq = saturate(round_shift(xi * cq + xq * ci, 10), 10)
    return gi, gq


def working_sample(gained, word):
    si = 0
    sq = 0
    for beam in range(4):
        wi = signed(word >> (16 * beam), 8)
        wq = signed(word >> (16 * beam + 8), 8)
        gi, gq = gained[beam]
        si += gi * wi - gq * wq
        sq += gi * wq + gq * wi
    return saturate(round_shift(si, 2), 16), saturate(round_shift(sq, 2), 16)


def magnitude(sample):
    a = abs(sample[0])
    b = abs(sample[1])
    return max(a, b) + (min(a, b) >> 1)


# Field packing
def beam_word(beams):
    word = 0
    for beam, (i, q) in enumerate(beams):
        word |= ((i & 0x3FF) | ((q & 0x3FF) << 10)) << (20 * beam)
    return word


def beams_of(word):
    return [(signed(word >> (20 * b), 10), signed(word >> (20 * b + 10), 10)) for b in range(4)]


def weight_word(weights):
    word = 0
    for beam, (i, q) in enumerate(weights):
        word |= ((i & 0xFF) | ((q & 0xFF) << 8)) << (16 * beam)
    return word


def gain_word(i, q):
    return (i & 0xFFF) | ((q & 0xFFF) << 12)


def pulse_shape(width, level=1.0):
    taps = []
    for k in range(128):
        d = k - 64
        x = d / width
        s = 1.0 if d == 0 else math.sin(math.pi * x) / (math.pi * x)
        w = math.cos(math.pi * d / 130.0) ** 2
        taps.append(saturate(int(round(32767 * level * s * w)), 16))
    return taps


def pulse_words(taps):
    return [sum((taps[4 * w + i] & 0xFFFF) << (16 * i) for i in range(4)) for w in range(32)]


# Register map shadow
class Registers:
    def __init__(self):
        self.table = [0] * 128
        self.last = 0
        self.gains = [GAIN_ONE] * 4
        self.counters = {}
        self.weights = [[None] * 256 for _ in range(PARTITIONS)]
        self.pulses = [[None] * 256 for _ in range(PARTITIONS)]
        self.open_words = set()
        self.reset()

    def reset(self):
        self.table = [0] * 128
        self.last = 0
        self.gains = [GAIN_ONE] * 4
        self.counters = {address: 0 for address in list(range(0x200, 0x220)) + [0x220, 0x221]}
        self.thresholds = [[THRESHOLD_MAX, THRESHOLD_MAX] for _ in range(PARTITIONS)]
        self.shapes = [[0, 0] for _ in range(PARTITIONS)]
        self.open_words = {(node, address) for node, address in getattr(self, "open_words", ())
                           if node > 0 and address < 0x200}

    def read(self, node, address, position=0):
        if node == 0:
            if address < 0x80:
                return self.table[address]
            if address == 0x80:
                return self.last
            if address == 0x81:
                return position
            if 0x100 <= address <= 0x103:
                return self.gains[address - 0x100]
            if address in self.counters:
                return self.counters[address]
            return 0
        part = node - 1
        if address < 0x100:
            return self.weights[part][address]
        if address < 0x200:
            return self.pulses[part][address - 0x100]
        if address in (0x200, 0x201):
            return self.thresholds[part][address - 0x200]
        if address in (0x202, 0x203):
            return self.shapes[part][address - 0x202]
        return 0

    def write(self, node, address, data):
        self.open_words.discard((node, address))
        if node == 0:
            if address < 0x80:
                self.table[address] = data & 0x7F
            elif address == 0x80:
                self.last = data & 0x7F
            elif 0x100 <= address <= 0x103:
                self.gains[address - 0x100] = data & 0xFFFFFF
            elif address in self.counters:
                self.counters[address] = 0
            return
        part = node - 1
        if address < 0x100:
            self.weights[part][address] = data
        elif address < 0x200:
            self.pulses[part][address - 0x100] = data
        elif address in (0x200, 0x201):
            self.thresholds[part][address - 0x200] = data & 0x1FFFF
        elif address in (0x202, 0x203):
            self.shapes[part][address - 0x202] = data & 7

    def changes(self, node, address, data):
        trial = copy.deepcopy(self)
        trial.write(node, address, data)
        if node == 0 and address in self.counters:
            return self.counters[address] != 0
        return trial.read(node, address) != self.read(node, address) or (
            node == 0 and (trial.table != self.table or trial.last != self.last or trial.gains != self.gains))


# Dwell sequencer
class Sequencer:
    def __init__(self):
        self.position = 0
        self.active = 0
        self.accepted = 0
        self.last_strobe = None
        self.early = 0
        self.switches = 0

    def sample(self, strobe, registers):
        if strobe:
            if self.last_strobe is None or self.accepted - self.last_strobe >= 4:
                self.position = self.position + 1 if self.position < registers.last else 0
                self.active = registers.table[self.position]
                self.last_strobe = self.accepted
                self.switches += 1
            else:
                self.early += 1
        self.accepted += 1
        return self.active


# Input alignment under one assumed phase
class Alignment:
    def __init__(self, parity, sequencer):
        self.parity = parity
        self.sequencer = sequencer
        self.previous_cycle = None
        self.previous_taken = False
        self.carry = False
        self.drops = 0
        self.taken = []

    def sample(self, cycle, data, strobe, registers, gains, weights):
        # a sample waits when it arrives before an odd cycle, and a sample
        # that finds the waiting one in front of it is dropped
        waits = cycle % 2 == self.parity
        if not waits and self.previous_taken and self.previous_cycle == cycle - 1:
            self.drops += 1
            self.carry = self.carry or strobe
            self.previous_cycle = cycle
            self.previous_taken = False
            return
        entry = cycle + (2 if waits else 1)
        dwell = self.sequencer.sample(strobe or self.carry, registers)
        self.carry = False
        self.taken.append((entry, data, dwell, gains, weights, cycle))
        self.previous_cycle = cycle
        self.previous_taken = True


class Frame:
    def __init__(self, **fields):
        self.__dict__.update(fields)


# One bench run
class Case:
    def __init__(self, name, seed, title, scan_mode=False, exact_release=False):
        self.name = name
        self.title = title
        self.scan_mode = scan_mode
        self.exact_release = exact_release
        self.ignore_after = SCAN_IGNORE_AFTER if scan_mode else RESET_IGNORE_AFTER
        self.guard_after = SCAN_GUARD_AFTER if scan_mode else RESET_GUARD_AFTER
        if exact_release:
            self.ignore_after = self.guard_after = EXACT_IGNORE_AFTER
        self.ring_resume = SCAN_RING_RESUME if scan_mode else RING_RESUME
        self.core_sync = 0 if scan_mode else 2
        self.random = random.Random(seed)
        self.words = []
        self.cycle = 0
        self.ring_low = 0.0
        self.ring_high = 0.0
        self.frames = []
        self.core_resets = []
        self.ring_resets = []
        self.registers = Registers()
        self.sequencer = Sequencer()
        self.epoch = None
        self.samples = []
        self.overrun = 0
        self.peaks_possible = False
        self.settled = 0.0
        self.last_valid = -10 ** 6
        self.notes = []
        self.start_epoch()

    # timing helpers
    def now(self):
        return self.cycle * CLK_NS

    def start_epoch(self):
        self.epoch = [Alignment(parity, copy.deepcopy(self.sequencer)) for parity in (0, 1)]

    def close_epoch(self):
        if self.cycle - self.last_valid < 2:
            raise CaseError("%s: epoch closed next to a sample at cycle %d" % (self.name, self.cycle))
        first, second = self.epoch
        if len(first.taken) != len(second.taken) or first.drops != second.drops:
            raise CaseError("%s: sample count depends on the phase near cycle %d" % (self.name, self.cycle))
        for a, b in zip(first.taken, second.taken):
            if a[1] != b[1] or (a[1] != 0 and a[2] != b[2]):
                raise CaseError("%s: the sample of cycle %d depends on the phase" % (self.name, a[5]))
        if self.peaks_possible:
            deltas = [[t[i + 1][0] - t[i][0] for i in range(len(t) - 1)] for t in (first.taken, second.taken)]
            if deltas[0] != deltas[1]:
                raise CaseError("%s: slot spacing depends on the phase while peaks are possible" % self.name)
        for name in ("position", "early", "accepted", "active", "switches"):
            if getattr(first.sequencer, name) != getattr(second.sequencer, name):
                raise CaseError("%s: dwell sequencer depends on the phase (%s)" % (self.name, name))
        self.samples.extend(first.taken)
        self.overrun += first.drops
        self.registers.counters[0x220] = min(0xFFFFFF, self.registers.counters[0x220] + first.drops)
        self.registers.counters[0x221] = min(0xFFFFFF, self.registers.counters[0x221] + first.sequencer.early - self.sequencer.early)
        self.sequencer = first.sequencer
        self.start_epoch()

    def in_guard(self, cycle):
        for fall, rise in self.core_resets:
            if fall - RESET_LOSS_BEFORE <= cycle <= fall - RESET_GUARD_BEFORE:
                return "before"
            if rise + self.guard_after <= cycle < rise + self.ignore_after:
                return "after"
            if fall <= cycle < rise + self.ignore_after:
                return "ignored"
        return None

    # program words
    def emit(self, opcode, payload=0):
        self.words.append((opcode << 120) | payload)

    def sample(self, data, strobe=False, marks=0):
        guard = self.in_guard(self.cycle)
        if guard in ("before", "after"):
            raise CaseError("%s: sample at cycle %d in the guard %s a core reset" % (self.name, self.cycle, guard))
        if marks & MARK_IGNORED and guard != "ignored":
            raise CaseError("%s: sample at cycle %d is marked ignored outside a reset" % (self.name, self.cycle))
        self.emit(OP_CYCLE, marks | (int(strobe) << 81) | (1 << 80) | data)
        if guard is None:
            gains = tuple(self.registers.gains)
            weights = tuple(tuple(self.registers.weights[p]) for p in range(PARTITIONS))
            for alignment in self.epoch:
                alignment.sample(self.cycle, data, strobe, self.registers, gains, weights)
            self.last_valid = self.cycle
        elif strobe:
            raise CaseError("%s: strobe on an ignored sample at cycle %d" % (self.name, self.cycle))
        self.cycle += 1

    def gap(self, cycles=1):
        if cycles <= 0:
            return
        if cycles == 1:
            self.emit(OP_CYCLE, 0)
        else:
            self.emit(OP_IDLE, cycles)
        self.cycle += cycles

    def stream(self, data, strobes=(), spacing=2):
        for index, word in enumerate(data):
            self.sample(word, index in strobes)
            self.gap(spacing - 1)

    def figures(self, end):
        self.emit(OP_FIGURES, int(end))

    def wait_ring(self):
        if self.cycle - self.last_valid < 300:
            raise CaseError("%s: WAIT_RING at cycle %d with samples in flight" % (self.name, self.cycle))
        self.emit(OP_WAIT_RING)
        self.close_epoch()
        done = max(self.now(), self.ring_high + RING_LOOP * RING_NS) + 2 * RING_NS
        self.cycle = int(math.ceil(done / CLK_NS)) + 2
        self.ring_low = self.ring_high = self.now()
        self.settled = min(self.settled, self.cycle)

    def core_reset(self, cycles):
        if cycles < MIN_RESET_CLK:
            raise CaseError("%s: core reset shorter than the minimum" % self.name)
        if any(self.cycle < rise + 300 for _, rise in self.core_resets):
            raise CaseError("%s: core resets too close together" % self.name)
        for cycle in range(max(0, self.cycle - RESET_LOSS_BEFORE), self.cycle - RESET_GUARD_BEFORE + 1):
            if any(alignment.taken and alignment.taken[-1][5] == cycle for alignment in self.epoch):
                raise CaseError("%s: sample at cycle %d in the guard before a core reset" % (self.name, cycle))
        self.emit(OP_CORE_RESET, (EXACT_IGNORE_AFTER << 16 if self.exact_release else 0) | cycles)
        self.close_epoch()
        self.core_resets.append((self.cycle, self.cycle + cycles))
        self.registers.reset()
        self.sequencer = Sequencer()
        self.start_epoch()
        self.peaks_possible = False

    def ring_reset(self, cycles):
        if cycles < MIN_RESET_RING:
            raise CaseError("%s: ring reset shorter than the minimum" % self.name)
        start = self.now()
        self.emit(OP_RING_RESET, cycles)
        self.ring_resets.append((start, cycles))

        # frames not yet started go out after the release
        resume_low = start + (cycles + self.ring_resume) * RING_NS
        resume_high = start + (cycles + self.ring_resume + 1) * RING_NS
        for frame in self.frames:
            if frame.start_high >= start:
                frame.start_high = max(frame.start_high, resume_high)
                resume_high = frame.start_high + FRAME_BYTES * RING_NS
        self.ring_low = resume_low
        self.ring_high = resume_high

    def end(self):
        self.emit(OP_END)
        self.close_epoch()

    # ring frames
    def frame(self, node, address, write=False, data=0, intent="exec", compare=True, hop=None, from_model=False,
              flags=0, command_low=0):
        hop = node if hop is None else hop
        issue = self.now()
        start_low = max(issue, self.ring_low)
        start_high = max(issue + RING_NS, self.ring_high)
        self.ring_low = start_low + FRAME_BYTES * RING_NS
        self.ring_high = start_high + FRAME_BYTES * RING_NS
        if flags & FRAME_EARLY:
            self.ring_high += RING_NS
        executed_by = start_high + (13 + 2 * min(hop, 4) + 6) * RING_NS + HANDSHAKE_CLK * CLK_NS
        expected = data
        status = {"exec": 0x01, "refuse": 0x02, "any": 0xFF, "either": 0xFF if write else 0x01}[intent]
        if node == 0 and hop == 0 and address in (0x81, 0x220, 0x221):
            self.close_epoch()
        if hop >= 5:
            status = 0x00
            if write and address != 0x0300:
                raise CaseError("%s: writes that pass through unexecuted go to an unlisted address only" % self.name)
            expected = data if write else READ_FILL
        elif write:
            if intent == "exec":
                self.registers.write(node, address, data)
                self.settled = max(self.settled, executed_by / CLK_NS)
            elif intent == "any" and self.registers.changes(node, address, data):
                raise CaseError("%s: a write whose outcome is open must not change its word (node %d 0x%04x)"
                                % (self.name, node, address))
            elif intent == "either":
                self.registers.open_words.add((node, address))
                intent = "any"
        else:
            if (node, address) in self.registers.open_words and intent != "either":
                raise CaseError("%s: read of node %d 0x%04x after an open write" % (self.name, node, address))
            if intent == "refuse":
                expected = READ_FILL
            elif intent == "either":
                # the word holds what the last executed read returned, or the open write's data
                flags |= FRAME_EITHER
                intent = "exec"
                compare = False
            elif intent == "any":
                compare = False
            elif node == 0 and address == 0x81:
                expected = self.registers.read(node, address, self.sequencer.position)
            else:
                expected = self.registers.read(node, address)
            if expected is None:
                compare = False
                expected = 0
            if from_model:
                compare = False
        frame = Frame(index=len(self.words), node=node, hop=hop, address=address, write=write, data=expected,
                      status=status, compare=compare, intent=intent, issue=issue, start_low=start_low,
                      start_high=start_high, cycle=self.cycle, from_model=from_model, flags=flags,
                      command_low=command_low)
        self.frames.append(frame)
        self.words.append(None)
        return frame

    def write(self, node, address, data, intent="exec"):
        return self.frame(node, address, True, data, intent)

    def read(self, node, address, intent="exec", compare=True, from_model=False):
        return self.frame(node, address, False, 0, intent, compare, from_model=from_model)

    def frame_word(self, frame):
        command = (0x80 if frame.write else 0x00) | frame.command_low
        payload = (frame.flags | (int(frame.compare) << 104) | (frame.status << 96) | ((frame.hop & 0xFF) << 88)
                   | (command << 80) | ((frame.address & 0xFFFF) << 64) | (frame.data & ((1 << 64) - 1)))
        return (OP_FRAME << 120) | payload

    # Check each frame's expected outcome against the resets around it
    def check_timing(self, frame):
        if frame.hop >= 5:
            return
        h = frame.hop
        first = frame.start_low + (1 + 2 * h) * RING_NS
        last = frame.start_high + (3 + 2 * h) * RING_NS
        if frame.write:
            done = frame.start_high + (12 + 2 * h + 7) * RING_NS + HANDSHAKE_CLK * CLK_NS
        else:
            done = frame.start_high + (14 + 2 * h) * RING_NS
        lost = any(frame.start_low - RING_NS <= start <= frame.start_high + (FRAME_BYTES + RING_LOOP + 1) * RING_NS
                   for start, _ in self.ring_resets)
        refused = False
        touched = False
        issued_in_reset = False
        for fall, rise in self.core_resets:
            fall_ns = fall * CLK_NS
            rise_ns = rise * CLK_NS
            if fall <= frame.cycle < rise + 3:
                issued_in_reset = True
            if fall_ns + 3 * CLK_NS + 4 * RING_NS <= first and last <= rise_ns + self.core_sync * CLK_NS + RING_NS:
                refused = True
            if frame.issue <= rise_ns + 3 * CLK_NS + 5 * RING_NS and fall_ns <= done + RING_NS:
                touched = True
        where = "%s: frame at cycle %d (node %d, 0x%04x, %s)" % (self.name, frame.cycle, frame.node, frame.address,
                                                                 "write" if frame.write else "read")
        if frame.intent == "exec" and (lost or touched):
            raise CaseError(where + " is expected to execute but meets a reset")
        if frame.intent == "refuse" and (lost or not refused or not issued_in_reset):
            raise CaseError(where + " is expected to be refused but is not surely inside a core reset")
        if frame.intent == "any" and frame.write and lost is False and touched is False:
            self.notes.append(where + " is open but meets no reset")

    def finish(self, model_values=None):
        for frame in self.frames:
            self.check_timing(frame)
            if frame.from_model and model_values is not None:
                frame.data = model_values[frame.index + 1]
                frame.compare = True
            self.words[frame.index] = self.frame_word(frame)
        return ["%032x" % word for word in self.words]


# Configuration helpers
def random_weights(rng, level):
    return [(rng.randint(-level, level), rng.randint(-level, level)) for _ in range(4)]


def write_weights(case, dwell, words):
    for part in range(PARTITIONS):
        for j in range(2):
            case.write(part + 1, 2 * dwell + j, words[2 * part + j])


def write_shape(case, node, shape, taps):
    for w, word in enumerate(pulse_words(taps)):
        case.write(node, 0x100 + 32 * shape + w, word)


def element_samples(data, gains, weights, dwell):
    gained = [gain_stage(x, g) for x, g in zip(beams_of(data), gains)]
    return [working_sample(gained, weights[e // 2][2 * dwell + e % 2]) for e in range(ELEMENTS)]


def background(rng, level, beams=4):
    return beam_word([(rng.randint(-level, level), rng.randint(-level, level)) if b < beams else (0, 0)
                      for b in range(4)])


def pair_burst(rng, length, level, zero_pair=None):
    # offsets 2i-1 and 2i carry the same data, so either phase takes the same samples
    data = [background(rng, level)]
    for pair in range(length // 2):
        word = 0 if zero_pair == pair else background(rng, level)
        data.extend([word, word])
    return data


def burst(case, data, strobe_at=None):
    for index, word in enumerate(data):
        case.sample(word, index == strobe_at)


# Peak prediction for isolated peaks
def predict_peaks(case, taken, threshold, main_lobe, skip_elements=()):
    peaks = [0] * ELEMENTS
    drops = [0] * ELEMENTS
    events = []
    for index, (entry, data, dwell, gains, weights, _) in enumerate(taken):
        for e, x in enumerate(element_samples(data, gains, weights, dwell)):
            m = magnitude(x)
            if m > threshold - 1500 and m <= threshold + 1500:
                raise CaseError("%s: magnitude %d too close to the threshold %d" % (case.name, m, threshold))
            if m > 2 * threshold - 1500:
                raise CaseError("%s: peak magnitude %d leaves no room for the main lobe" % (case.name, m))
            if m > threshold:
                events.append((entry + e % 2, e, index, m))
    free_from = [[-10 ** 9] * GENERATORS for _ in range(PARTITIONS)]
    last_peak = {}
    for decision, e, index, m in sorted(events):
        part = e // 2
        if e in last_peak and index - last_peak[e] < 12:
            raise CaseError("%s: peaks on element %d too close together" % (case.name, e))
        last_peak[e] = index
        for generator in range(GENERATORS):
            if abs(decision - free_from[part][generator]) < 8:
                raise CaseError("%s: peak at a generator's release" % case.name)
        free = [g for g in range(GENERATORS) if decision >= free_from[part][g]]
        if free:
            free_from[part][free[0]] = decision + BUSY_CYCLES
            peaks[e] += 1
        else:
            drops[e] += 1
    # samples 3 to 8 after a peak see its main lobe
    for decision, e, index, m in events:
        for after in range(index + 3, min(index + 9, len(taken))):
            entry, data, dwell, gains, weights, _ = taken[after]
            x = element_samples(data, gains, weights, dwell)[e]
            bound = max(abs(x[0]), abs(x[1])) + int(m * main_lobe) + 2
            if bound * 3 // 2 > threshold - 1000:
                raise CaseError("%s: main lobe may lift a sample over the threshold" % case.name)
    return peaks, drops


def main_lobe_bound(taps):
    return max(abs(taps[64 + k]) for k in range(3, 9)) / 32768.0


# Runs
def case_workload(seed):
    case = Case("workload", seed, "sustained traffic at the nominal rate, with peaks on every element and dwell switches")
    rng = case.random
    dwells = [0, 5, 12, 33, 70]

    # gains, weights and dwell table
    for beam in range(4):
        angle = rng.uniform(-math.pi, math.pi)
        level = rng.uniform(0.85, 1.1)
        case.write(0, 0x100 + beam, gain_word(int(1024 * level * math.cos(angle)), int(1024 * level * math.sin(angle))))
    weights = {}
    for dwell in dwells:
        weights[dwell] = [weight_word(random_weights(rng, 90)) for _ in range(ELEMENTS)]
        write_weights(case, dwell, weights[dwell])
    for index, dwell in enumerate(dwells[1:]):
        case.write(0, index, dwell)
    case.write(0, 0x80, len(dwells) - 2)

    # one shape per partition, both iterations
    shapes = [1, 3, 6, 7]
    for part in range(PARTITIONS):
        taps = pulse_shape(2.5 + 0.5 * part, 0.98 - 0.04 * part)
        write_shape(case, part + 1, shapes[part], taps)
        case.write(part + 1, 0x202, shapes[part])
        case.write(part + 1, 0x203, shapes[part])
    case.wait_ring()

    # traffic, thresholds from the spread of the element magnitudes
    count = 3600
    data = [background(rng, 260) for _ in range(count)]
    for index in range(150, count, 170):
        spike = [(rng.choice((-1, 1)) * rng.randint(380, 500), rng.choice((-1, 1)) * rng.randint(380, 500)) for _ in range(4)]
        data[index] = beam_word(spike)
    strobes = {600, 1300, 2000, 2700}
    magnitudes = [[] for _ in range(ELEMENTS)]
    gains = case.registers.gains
    table_weights = case.registers.weights
    sequencer = copy.deepcopy(case.sequencer)
    for index, word in enumerate(data):
        active = sequencer.sample(index in strobes, case.registers)
        for e, x in enumerate(element_samples(word, gains, table_weights, active)):
            magnitudes[e].append(magnitude(x))
    for part in range(PARTITIONS):
        values = sorted(magnitudes[2 * part] + magnitudes[2 * part + 1])
        first = values[int(0.995 * len(values))]
        case.write(part + 1, 0x200, first)
        case.write(part + 1, 0x201, int(first * 0.96))
    case.gap(20)
    case.wait_ring()
    case.peaks_possible = True

    case.figures(False)
    case.stream(data, strobes)
    case.figures(True)
    case.gap(600)

    # counters after the traffic
    for address in (0x220, 0x221, 0x81):
        case.read(0, address)
    for address in range(0x200, 0x220):
        case.read(0, address, from_model=True)
    case.end()
    return case


def configure_dwells(case, rng, dwells, level=80):
    weights = {}
    for dwell in dwells:
        weights[dwell] = [weight_word(random_weights(rng, level)) for _ in range(ELEMENTS)]
        write_weights(case, dwell, weights[dwell])
    return weights


def case_dwell(seed):
    case = Case("dwell", seed, "dwell switches at the minimum spacing, early strobes and strobes on dropped samples")
    rng = case.random
    table = [9, 2, 127, 40, 0, 77]
    configure_dwells(case, rng, [0] + table)
    configure_dwells(case, rng, [100])
    for beam in range(4):
        case.write(0, 0x100 + beam, gain_word(rng.randint(700, 1300), rng.randint(-400, 400)))
    for index, dwell in enumerate(table):
        case.write(0, index, dwell)
    case.write(0, 0x80, len(table) - 1)
    case.wait_ring()

    # switch on the first sample after configuration, then every fourth sample
    data = [background(rng, 300) for _ in range(80)]
    case.stream(data, strobes=set(range(0, 80, 4)))
    case.stream([background(rng, 300) for _ in range(20)])

    # early strobes: 1, 2 and 3 samples after an accepted one
    for spacing in (1, 2, 3):
        case.stream([background(rng, 300) for _ in range(12)], {0, spacing})
    case.stream([background(rng, 300) for _ in range(12)], {0, 1, 2, 3, 4})
    case.stream([background(rng, 300) for _ in range(12)], {0, 3, 4, 7})
    case.stream([background(rng, 300) for _ in range(20)])

    # strobes on dropped samples: offset 1 of a three-sample burst is dropped
    # under one phase, offset 2 of a five-sample burst under the other
    for repeat in range(3):
        burst(case, pair_burst(rng, 3, 300), strobe_at=1)
        case.gap(1)
        case.stream([background(rng, 300) for _ in range(14)])
        burst(case, pair_burst(rng, 5, 300, zero_pair=0), strobe_at=2)
        case.gap(1)
        case.stream([background(rng, 300) for _ in range(14)])
        case.gap(1)
        burst(case, pair_burst(rng, 3, 300), strobe_at=1)
        case.gap(1)
        case.stream([background(rng, 300) for _ in range(14)])
    case.stream([background(rng, 300) for _ in range(150)])
    case.gap(400)
    case.read(0, 0x221)
    case.read(0, 0x220)
    case.read(0, 0x81)
    case.write(0, 0x221, 0)
    case.write(0, 0x220, 0)
    case.wait_ring()

    # weight writes to an unused dwell while prefetches run; the model leaves
    # the samples around them uncompared
    strobes = set(range(0, 400, 4))
    words = [weight_word(random_weights(rng, 80)) for _ in range(ELEMENTS)]
    case.stream([background(rng, 300) for _ in range(20)], strobes)
    for part in range(PARTITIONS):
        case.write(part + 1, 200, words[2 * part])
        case.write(part + 1, 201, words[2 * part + 1])
    case.stream([background(rng, 300) for _ in range(600)], strobes)
    case.gap(400)
    case.read(0, 0x221)
    case.read(0, 0x81)

    # switch the pending entry to that dwell while no sample is in flight
    case.wait_ring()
    case.write(0, (case.sequencer.position + 1) % len(table), 100)
    case.gap(500)
    case.stream([background(rng, 300) for _ in range(60)])
    case.stream([background(rng, 300) for _ in range(100)], strobes={0})
    case.stream([background(rng, 300) for _ in range(100)], strobes={0, 4, 8, 12})
    case.gap(400)
    case.read(0, 0x221)
    case.read(0, 0x81)
    for index in range(len(table)):
        case.read(0, index)
    case.read(0, 0x80)
    for part in range(PARTITIONS):
        case.read(part + 1, 200)
        case.read(part + 1, 201)
    case.end()
    return case


def case_peaks(seed):
    case = Case("peaks", seed, "peaks beyond the free generators, drop counters, full-scale peaks with sidelobes, and peaks through every reciprocal index")
    rng = case.random

    # even elements listen to beam 0, odd ones to beam 1
    plain = [weight_word([(100, 0), (0, 0), (0, 0), (0, 0)]) if e % 2 == 0 else
             weight_word([(0, 0), (100, 0), (0, 0), (0, 0)]) for e in range(ELEMENTS)]
    write_weights(case, 0, plain)
    full = [weight_word([(127, 0)] * 4) for _ in range(ELEMENTS)]
    write_weights(case, 1, full)
    case.write(0, 1, 1)
    case.write(0, 0x80, 1)
    taps = pulse_shape(3.0)
    for part in range(PARTITIONS):
        write_shape(case, part + 1, 2, taps)
        case.write(part + 1, 0x202, 2)
        case.write(part + 1, 0x203, 2)
    threshold = 8000
    for part in range(PARTITIONS):
        case.write(part + 1, 0x200, threshold)
    case.wait_ring()

    # spike schedule in samples: who peaks, and where
    schedule = [(0, "both"), (12, "both"), (40, "even"), (70, "odd"), (150, "both"), (300, "even"),
                (320, "odd"), (340, "both"), (445, "even"), (475, "odd"), (490, "both"), (620, "both")]

    def spike_stream():
        count = 700
        data = []
        spikes = dict(schedule)
        for index in range(count):
            beams = [(rng.randint(-50, 50), rng.randint(-50, 50)) for _ in range(4)]
            kind = spikes.get(index)
            if kind in ("both", "even"):
                beams[0] = (rng.choice((-1, 1)) * rng.randint(400, 430), rng.randint(-40, 40))
            if kind in ("both", "odd"):
                beams[1] = (rng.randint(-40, 40), rng.choice((-1, 1)) * rng.randint(400, 430))
            data.append(beam_word(beams))
        return data

    def counted_phase(iteration):
        case.peaks_possible = True
        case.close_epoch()
        before = len(case.samples)
        case.stream([background(rng, 50) for _ in range(20)] + spike_stream())
        case.gap(400)
        case.close_epoch()
        taken = case.samples[before:]
        peaks, drops = predict_peaks(case, taken, threshold, main_lobe_bound(taps))
        for e in range(ELEMENTS):
            case.registers.counters[0x200 + 2 * e + iteration] = peaks[e]
            case.registers.counters[0x210 + 2 * e + iteration] = drops[e]
        case.notes.append("iteration %d: peaks %s, drops %s" % (iteration + 1, peaks, drops))
        for e in range(ELEMENTS):
            case.read(0, 0x200 + 2 * e + iteration)
            case.read(0, 0x210 + 2 * e + iteration)

    # iteration 1 alone, then iteration 2 alone
    counted_phase(0)
    case.wait_ring()
    for part in range(PARTITIONS):
        case.write(part + 1, 0x200, THRESHOLD_MAX)
        case.write(part + 1, 0x201, threshold)
    case.wait_ring()
    counted_phase(1)
    case.wait_ring()

    # full-scale peaks with a near full-scale sample under a negative sidelobe
    for part in range(PARTITIONS):
        case.write(part + 1, 0x200, 16384)
        case.write(part + 1, 0x201, 16384)
    case.wait_ring()
    data = [background(rng, 40) for _ in range(40)]
    for block in range(6):
        sign = 1 if block % 2 == 0 else -1
        data.append(beam_word([(sign * 511, sign * 511)] * 4))
        data.extend([background(rng, 40) for _ in range(3)])
        data.append(beam_word([(sign * 240, sign * 240)] * 4))
        data.append(beam_word([(sign * 236, sign * 230)] * 4))
        data.extend([background(rng, 40) for _ in range(150)])
    case.stream(data, strobes={0})
    case.gap(400)
    scale_sweep(case, rng)
    random_shape_sweep(case, rng)
    case.end()
    return case


# Element samples of the plain dwell are 25 times the beam input, so the
# magnitude is 25a + (25b >> 1) for the larger part a and the smaller part b
PLAIN_MAGNITUDES = {}


def plain_part(rng, low, high, kind):
    if not PLAIN_MAGNITUDES:
        for a in range(512):
            for b in range(a + 1):
                PLAIN_MAGNITUDES.setdefault(25 * a + ((25 * b) >> 1), []).append((a, b))
    rules = {
        "i": lambda a, b: b == 0, "q": lambda a, b: b == 0,
        "i_near": lambda a, b: 1 <= a - b <= 20, "q_near": lambda a, b: 1 <= a - b <= 20,
        "equal": lambda a, b: a == b, "any": lambda a, b: True,
    }
    options = [pair for m in range(low, high) for pair in PLAIN_MAGNITUDES.get(m, ()) if rules[kind](*pair)]
    if not options:
        options = [pair for m in range(low, high) for pair in PLAIN_MAGNITUDES.get(m, ())]
        kind = "any"
    a, b = rng.choice(options)
    larger_q = kind.startswith("q") or (kind in ("any", "equal") and rng.random() < 0.5)
    i, q = (b, a) if larger_q else (a, b)
    return rng.choice((-1, 1)) * i, rng.choice((-1, 1)) * q


def plain_sample(rng, element, part):
    beams = [(rng.randint(-40, 40), rng.randint(-40, 40)) for _ in range(4)]
    beams[element % 2] = part
    return beam_word(beams)


def scale_sweep(case, rng):
    # Every partition allocates one iteration 1 peak at offset 0 of each
    # 132-sample window and one iteration 2 peak at offset 66, which iteration 1
    # drops because its generator is busy. Offsets 64 to 67 lie outside every
    # iteration 1 pulse, so iteration 2 sees them as sent. The peaks walk through
    # all 64 reciprocal indices in both iterations, and the samples at 30, 64,
    # 65 and 100 sit at or just beside a threshold.
    first = 8000
    second = 3800
    for part in range(PARTITIONS):
        case.write(part + 1, 0x200, first)
        case.write(part + 1, 0x201, second)
    case.wait_ring()

    # distinct dwell table entries, written and read back under the traffic
    values = rng.sample(range(2, 128), 126)
    for index, value in enumerate(values):
        case.write(0, index + 2, value)
    for index in range(128):
        case.read(0, index)

    kinds = ["i_near", "q_near", "i", "q", "equal", "any"]
    data = [plain_sample(rng, 0, (0, 0)) for _ in range(20)]
    data.append(plain_sample(rng, 1, plain_part(rng, 4200, 7600, "any")))
    data.extend(plain_sample(rng, 0, (0, 0)) for _ in range(65))
    for window in range(64):
        element = window % 2
        block = [plain_sample(rng, element, (0, 0)) for _ in range(132)]
        index1 = window
        index2 = (37 * window + 11) % 64
        block[0] = plain_sample(rng, element, plain_part(rng, 8192 + 128 * index1, 8320 + 128 * index1, kinds[window % 6]))
        block[30] = plain_sample(rng, 1 - element, plain_part(rng, first, first + 1, kinds[(window + 2) % 6]))
        block[64] = plain_sample(rng, window // 2 % 2, plain_part(rng, second, second + 1, kinds[(window + 1) % 6]))
        block[65] = plain_sample(rng, 1 - window // 2 % 2, plain_part(rng, second - 100, second, kinds[(window + 3) % 6]))
        block[66] = plain_sample(rng, 1 - element, plain_part(rng, 4096 + 64 * index2, 4160 + 64 * index2, kinds[(window + 1) % 6]))
        block[100] = plain_sample(rng, element, plain_part(rng, first + 1, first + 150, kinds[window % 2]))
        data.extend(block)
    data.extend(plain_sample(rng, 0, (0, 0)) for _ in range(140))
    case.peaks_possible = True
    case.stream(data, strobes={0})
    case.gap(400)
    for address in range(0x200, 0x220):
        case.read(0, address, from_model=True)
    case.read(0, 0x81)


def random_taps(rng):
    # full-range taps in which every radix-4 digit takes every 3-bit pattern
    while True:
        taps = [signed(rng.getrandbits(16), 16) for _ in range(128)]
        seen = set()
        for tap in taps:
            bits = (tap & 0xFFFF) << 1
            for digit in range(8):
                seen.add((digit, (bits >> (2 * digit)) & 7))
        if len(seen) == 4 + 7 * 8:
            return taps


def lobe_window(rng, model, element, threshold, taps, below, length=140):
    # A peak at offset 20, then samples 3 to 8 after it whose corrected
    # magnitude lies within 110 of the threshold, below it or above it. A
    # wrong main-lobe tap or sum in the detector path moves them across and
    # changes the drop count, which can only rise below the threshold and
    # only fall above it.
    data = [plain_sample(rng, element, (0, 0)) for _ in range(length)]
    while True:
        peak = (rng.randint(-511, 511), rng.randint(-511, 511))
        c = (25 * peak[0], 25 * peak[1])
        m = model.magnitude(c)
        if int(1.4 * threshold) <= m <= int(1.8 * threshold):
            break
    data[20] = plain_sample(rng, element, peak)
    s = model.scale(c, model.scale_factor(m, threshold))
    for offset in range(3, 9):
        term = model.pulse_term(s, taps[64 + offset])
        while True:
            beam = (rng.randint(-511, 511), rng.randint(-511, 511))
            corrected = (saturate(25 * beam[0] - term[0], 16), saturate(25 * beam[1] - term[1], 16))
            margin = model.magnitude(corrected) - threshold
            if (-110 <= margin <= -10) if below else (10 <= margin <= 110):
                break
        data[20 + offset] = plain_sample(rng, element, beam)
    return data


def random_shape_sweep(case, rng):
    # Partition 0 selects a shape of random full-range taps in both iterations.
    # Peaks in iteration 1 use every digit pattern of the tap multipliers, then
    # again after new data is written to the five held words. Peaks in
    # iteration 2 follow, some of them with a write to the iteration 1 shape
    # register while the iteration 2 generator runs, so that the reload must
    # keep to the free slots. That write goes in a gap of the traffic, which
    # keeps the samples of the running pulse out of the model's doubt window.
    model = load_model()
    shape = 4
    taps = random_taps(rng)
    case.gap(400)
    write_shape(case, 1, shape, taps)
    case.write(1, 0x202, shape)
    case.write(1, 0x203, shape)
    threshold = 6000
    for part in range(PARTITIONS):
        case.write(part + 1, 0x200, threshold)
        case.write(part + 1, 0x201, THRESHOLD_MAX)
    case.wait_ring()
    case.peaks_possible = True

    def windows(count, start=0):
        data = []
        for window in range(start, start + count):
            element = window % 2
            data.extend(lobe_window(rng, model, element, threshold, taps, below=element == 0))
        return data

    case.stream(windows(8))
    case.gap(400)

    # new data in the held words, used from the next pulse on
    words = pulse_words(taps)
    for word in (0, 1, 16, 17, 18):
        fresh = rng.getrandbits(64)
        while any(((fresh ^ words[word]) >> (16 * i)) & 0xFFFF == 0 for i in range(4)):
            fresh = rng.getrandbits(64)
        for i in range(4):
            taps[4 * word + i] = signed(fresh >> (16 * i), 16)
        case.write(1, 0x100 + 32 * shape + word, fresh)
    case.wait_ring()
    case.stream(windows(8))
    case.gap(400)

    # iteration 2 alone, with three shape writes in every second pulse
    for part in range(PARTITIONS):
        case.write(part + 1, 0x200, THRESHOLD_MAX)
        case.write(part + 1, 0x201, threshold)
    case.wait_ring()
    other = 2
    for window in range(8):
        data = windows(1, window)
        if window % 2 == 0:
            case.stream(data)
            continue
        case.stream(data[:60])
        for repeat in range(3):
            case.write(1, 0x202, other)
            other = shape if other == 2 else 2
        case.gap(460)
        case.stream(data[60:])
    case.gap(400)
    for address in range(0x200, 0x220):
        case.read(0, address, from_model=True)


def case_slip(seed):
    case = Case("slip", seed, "phase slips, back-to-back samples and gaps")
    rng = case.random
    configure_dwells(case, rng, [0])
    for beam in range(4):
        case.write(0, 0x100 + beam, gain_word(rng.randint(800, 1200), rng.randint(-300, 300)))
    case.wait_ring()

    # alternate cycles, then slips of one cycle
    case.stream([background(rng, 400) for _ in range(40)])
    for repeat in range(6):
        case.gap(1)
        case.stream([background(rng, 400) for _ in range(rng.randint(3, 30))])

    # gaps
    for length in (3, 9, 51, 300):
        case.gap(length)
        case.stream([background(rng, 400) for _ in range(20)])

    # back-to-back bursts of odd length
    for length in (3, 5, 7, 9, 15, 21):
        burst(case, pair_burst(rng, length, 400))
        case.gap(rng.choice((1, 2, 3)))
        case.stream([background(rng, 400) for _ in range(10)])
    case.gap(400)
    case.read(0, 0x220)
    case.write(0, 0x220, 0)
    case.read(0, 0x220)
    case.wait_ring()

    # slips and bursts mixed
    for repeat in range(20):
        choice = rng.randint(0, 2)
        if choice == 0:
            burst(case, pair_burst(rng, rng.choice((3, 5, 7)), 400))
            case.gap(1)
        elif choice == 1:
            case.gap(rng.choice((1, 3, 5)))
        case.stream([background(rng, 400) for _ in range(rng.randint(2, 12))])
    case.gap(400)
    case.read(0, 0x220)
    case.end()
    return case


def case_ring(seed):
    case = Case("ring", seed, "every register kind on every node, pass-through frames, back-to-back frames, and writes to words in use")
    rng = case.random

    # top registers
    for address, data in ((0, 0xFFFFFFFF_FFFFFF85), (1, 0x1234_0003), (63, 0x7F), (127, 0x100 | 0x2A)):
        case.write(0, address, data)
    for address in (0, 1, 63, 127, 2):
        case.read(0, address)
    case.write(0, 0x80, 0xFFFF_FFFF)
    case.read(0, 0x80)
    case.write(0, 0x80, 1)
    case.read(0, 0x80)
    case.read(0, 0x81)
    case.write(0, 0x81, 0x55)
    case.read(0, 0x81)
    for beam in range(4):
        case.read(0, 0x100 + beam)
    for beam in (0, 3):
        case.write(0, 0x100 + beam, 0xFFFF_FF00_0000_0000 | gain_word(rng.randint(600, 1400), rng.randint(-500, 500)))
        case.read(0, 0x100 + beam)
    for address in (0x200, 0x21F, 0x221):
        case.read(0, address)
        case.write(0, address, 0xFFFFFF)
        case.read(0, address)
    for address in (0x82, 0x104, 0x222, 0xFFFF):
        case.write(0, address, 0xFFFF_FFFF_FFFF_FFFF)
        case.read(0, address)
    case.read(0, 0)
    case.wait_ring()

    # partition registers and SRAM words, every kind on every node, in
    # reverse ring order so that a node that takes frames meant for another
    # ends with the other's value
    words = {}
    for node in range(4, 0, -1):
        sram = (0x00, 0xFF, 0x100, 0x1FF) if node > 1 else (0x00, 0x01, 0x55, 0xFE, 0xFF, 0x100, 0x17F, 0x1FF)
        unlisted = (0x204, 0xFFFF) if node > 1 else (0x204, 0x2FF, 0x300, 0x8000, 0xFFFF)
        words[node] = sram + (0x200, 0x201, 0x202, 0x203) + unlisted
        for address in sram:
            data = rng.getrandbits(64)
            while address in (0x00, 0x100) and data & 0x7F == case.registers.read(0, address) & 0x7F:
                data = rng.getrandbits(64)
            case.write(node, address, data)
        for address in (0x200, 0x201, 0x202, 0x203):
            case.read(node, address)
        case.write(node, 0x200, 0xFFFF_FFFF_FFF1_2345 + node)
        case.write(node, 0x201, 0x0000_0000_0000_0ABC + node)
        case.write(node, 0x202, 0xFFFF_FFFF_FFFF_FFFA)
        case.write(node, 0x203, 0x5 - node)
        for address in unlisted:
            case.write(node, address, 0xFFFF_FFFF_FFFF_FFFF)

    # the head's own words, then head writes to the addresses just written
    case.read(0, 0x00)
    case.read(0, 0x100)
    for address, data in ((0x00, 0x3A), (0xFF, 0x0123_4567_89AB_CDEF), (0x100, gain_word(900, -200)),
                          (0x1FF, 0xFEDC_BA98_7654_3210), (0x201, 0x1_5555)):
        case.write(0, address, data)
    for node in range(1, 5):
        for address in words[node]:
            case.read(node, address)
    case.read(0, 0x00)
    case.read(0, 0x100)
    case.wait_ring()

    # frames that pass every node, and back-to-back frames to one node
    for hop in (5, 6, 0x80, 0xFF):
        case.frame(0, 0x0300, hop=hop)
    for repeat in range(6):
        address = rng.randint(0x20, 0x4F)
        case.write(3, address, rng.getrandbits(64))
        case.read(3, address)
    case.write(3, 0x200, 0x1FFFF)
    case.read(3, 0x200)
    for repeat in range(4):
        case.write(0, 0x100 + repeat, gain_word(1024 - 50 * repeat, 30 * repeat))
        case.read(0, 0x100 + repeat)
    case.wait_ring()

    # configuration for the traffic: dwell 0 now, dwell 3 pending
    for node in range(1, 5):
        case.write(node, 0x200, THRESHOLD_MAX)
        case.write(node, 0x201, THRESHOLD_MAX)
        case.write(node, 0x202, 0)
        case.write(node, 0x203, 0)
    dwell0 = [weight_word(random_weights(rng, 70)) for _ in range(ELEMENTS)]
    write_weights(case, 0, dwell0)
    old3 = [weight_word(random_weights(rng, 70)) for _ in range(ELEMENTS)]
    write_weights(case, 3, old3)
    case.write(0, 0, 0)
    case.write(0, 1, 3)
    case.write(0, 0x80, 1)
    taps = pulse_shape(3.0)
    write_shape(case, 1, 5, taps)
    case.write(1, 0x202, 5)
    case.write(1, 0x203, 5)
    case.wait_ring()
    case.write(1, 0x200, 9000)
    case.wait_ring()

    # the pending dwell's weights after its prefetch
    new3 = [weight_word(random_weights(rng, 70)) for _ in range(ELEMENTS)]
    write_weights(case, 3, new3)
    case.wait_ring()

    # peaks in partition 0 with the shape as written
    def quiet(count):
        return [background(rng, 20) for _ in range(count)]

    def spiky(count):
        data = [background(rng, 60) for _ in range(count)]
        for index in range(10, count, 160):
            data[index] = beam_word([(rng.choice((-1, 1)) * rng.randint(300, 500), rng.randint(-300, 300)) for _ in range(4)])
        return data

    case.peaks_possible = True
    case.stream(spiky(400))

    # a weight word in use and a head word of the shape in use, written under quiet traffic
    case.stream(quiet(150))
    for part in range(PARTITIONS):
        case.write(part + 1, 0, weight_word(random_weights(rng, 70)))
    case.write(1, 0x100 + 32 * 5 + 0, pulse_words([t // 2 for t in taps])[0])
    case.write(1, 0x100 + 32 * 5 + 1, pulse_words([-t for t in taps])[1])
    case.write(1, 0x100 + 32 * 5 + 17, pulse_words([t * 3 // 4 for t in taps])[17])
    case.stream(quiet(500))
    case.stream(spiky(500))

    # the strobe that swaps in the rewritten pending dwell
    case.stream(quiet(100))
    case.stream(spiky(400), strobes={200})
    case.gap(400)
    for part in range(PARTITIONS):
        case.read(part + 1, 0)
        case.read(part + 1, 6)
        case.read(part + 1, 7)
    case.read(1, 0x100 + 32 * 5)
    case.read(1, 0x100 + 32 * 5 + 1)
    case.read(1, 0x100 + 32 * 5 + 17)
    case.read(0, 0x81)
    case.end()
    return case


# Reset runs
def base_config(case, rng, shape_node=None):
    # shape 0 is the one selected after reset, so its copies must come back from the SRAM
    dwell0 = [weight_word(random_weights(rng, 80)) for _ in range(ELEMENTS)]
    write_weights(case, 0, dwell0)
    for node in range(1, 5):
        for address in range(0xFC, 0x100):
            case.write(node, address, rng.getrandbits(64) & ~0xFF | address)
    for address in range(0x7C, 0x80):
        case.write(0, address, address)
    taps = pulse_shape(3.0)
    if shape_node is not None:
        write_shape(case, shape_node, 0, taps)
    return taps


def thresholds_for(case, node, first=8000, second=THRESHOLD_MAX):
    case.write(node, 0x200, first)
    case.write(node, 0x201, second)


def readback(case, rng, nodes=range(5), words=4):
    # registers at their present values, SRAM words kept
    for node in nodes:
        if node == 0:
            for address in (0x00, 0x60, 0x7C, 0x80, 0x81, 0x103, 0x221):
                case.read(0, address)
            case.read(0, rng.randint(0x60, 0x6F))
        else:
            for address in (0x200, 0x203, 0x00, 0x100):
                case.read(node, address)
            for repeat in range(words):
                case.read(node, rng.randint(0xFC, 0xFF))


def frame_node_address(rng, node):
    # table entries that hold their reset value, or weight words of unused dwells
    if node == 0:
        return rng.randint(0x60, 0x6F)
    return rng.randint(0xFC, 0xFF)


def no_op_write(case, node, address):
    value = case.registers.read(node, address)
    return case.write(node, address, value, intent="any")


def traffic(case, rng, count, level=200, spikes=False):
    data = [background(rng, level) for _ in range(count)]
    if spikes:
        for index in range(30, count, 150):
            data[index] = beam_word([(rng.choice((-1, 1)) * rng.randint(300, 480), rng.randint(-200, 200)) for _ in range(4)])
    case.stream(data)


def resume_after_reset(case):
    # the first sample in the first cycle that every reading of the
    # specification accepts
    fall, rise = case.core_resets[-1]
    if case.cycle > rise + case.guard_after:
        raise CaseError("%s: traffic ran into the guard after a reset" % case.name)
    case.gap(rise + case.ignore_after - case.cycle)


def traffic_to(case, rng, fall, action=None, action_at=None, level=200):
    # stream up to a reset at cycle fall, leaving its guard empty, and run
    # action at cycle action_at on the way
    done = action is None
    while case.cycle + 1 < fall:
        if not done and case.cycle >= action_at:
            action()
            done = True
        inside = fall - RESET_LOSS_BEFORE - 2 <= case.cycle <= fall - RESET_GUARD_BEFORE + 1
        if inside:
            case.gap(2)
        else:
            case.sample(background(rng, level))
            case.gap(1)
    case.gap(fall - case.cycle)
    if not done:
        action()


def case_reset_core(seed):
    case = Case("reset_core", seed, "rst_n alone in mid-traffic, in every phase of ring frames, and at its minimum length")
    rng = case.random
    base_config(case, rng, shape_node=2)
    thresholds_for(case, 2)

    # end with a threshold write on every node, which a node that repeated
    # its last write after the reset would bring back
    for node in range(1, 5):
        case.write(node, 0x200, 8000 if node == 2 else 0x1FFFE)
    case.wait_ring()
    case.peaks_possible = True

    # rst_n alone in mid-traffic on a static dwell, frames refused inside it
    traffic(case, rng, 500, spikes=True)
    traffic_to(case, rng, case.cycle + 400)
    case.core_reset(1000)
    case.gap(60)
    for node in range(5):
        address = frame_node_address(rng, node)
        if node == 0:
            case.write(node, address, 0x15, intent="refuse")
        else:
            case.write(node, address, rng.getrandbits(64), intent="refuse")
        case.gap(2)
    case.read(2, 0xF3, intent="refuse")
    traffic(case, rng, 80)
    resume_after_reset(case)
    traffic(case, rng, 300)

    # reset values and kept SRAM words, then peaks with the reloaded shape
    case.gap(300)
    readback(case, rng)
    case.wait_ring()
    thresholds_for(case, 2)
    case.gap(500)
    traffic(case, rng, 100, level=40)
    case.peaks_possible = True
    traffic(case, rng, 600, spikes=True)
    case.gap(300)
    case.wait_ring()

    # minimum-length resets at points through a ring write and a ring read
    for index, (write, offset) in enumerate([(True, 0), (True, 30), (True, 70), (True, 120),
                                             (False, 15), (False, 60)]):
        node = rng.randint(0, 4)
        address = frame_node_address(rng, node)

        def open_frame():
            if write:
                no_op_write(case, node, address)
            else:
                case.read(node, address, intent="any")

        fall = case.cycle + 320 + rng.randint(0, 40)
        traffic_to(case, rng, fall, open_frame, fall - ring_offset(offset))
        case.core_reset(MIN_RESET_CLK)
        case.gap(MIN_RESET_CLK)

        # a frame in the first cycle after the reset, then a sure one
        no_op_write(case, node, address)
        resume_after_reset(case)
        traffic(case, rng, 150)
        case.read(node, address)
        traffic(case, rng, 30)
        case.gap(300)
        case.wait_ring()
        readback(case, rng, nodes=[node, (node + 2) % 5], words=2)
        case.read(node, address)
        case.wait_ring()
    case.end()
    return case


def case_reset_ring(seed):
    case = Case("reset_ring", seed, "ring_rst_n alone in mid-traffic and in every phase of ring frames")
    rng = case.random
    base_config(case, rng, shape_node=3)
    thresholds_for(case, 3)
    case.wait_ring()
    case.peaks_possible = True

    # ring resets during frames while traffic and peaks go on
    phases = [0, 4, 9, 16, 30, 45, 60, 75, 90, 110, 140, 170]
    rng.shuffle(phases)
    for index, offset in enumerate(phases):
        node = rng.randint(0, 4)
        address = frame_node_address(rng, node)
        other = (node + 1 + rng.randint(0, 3)) % 5
        case.stream([background(rng, 200) for _ in range(40)])
        if index % 3 == 2:
            case.read(node, address, intent="any")
        else:
            no_op_write(case, node, address)
        case.stream([background(rng, 200) for _ in range(ring_offset(offset) // 2)])
        length = MIN_RESET_RING if index % 2 == 0 else MIN_RESET_RING + rng.randint(1, 20)
        case.ring_reset(length)

        # the first frame goes in the first ring cycle after the release
        case.read(other, frame_node_address(rng, other))
        case.stream([background(rng, 200) for _ in range(100)])
        case.read(node, address)
        readback(case, rng, nodes=[node], words=1)
        data = [background(rng, 200) for _ in range(100)]
        data[40] = beam_word([(rng.choice((-1, 1)) * rng.randint(350, 480), rng.randint(-200, 200)) for _ in range(4)])
        case.stream(data)
        case.gap(300)
        case.wait_ring()
    readback(case, rng)
    case.end()
    return case


def case_reset_both(seed):
    case = Case("reset_both", seed, "both resets together at their minimum length, in every phase of ring frames")
    rng = case.random
    base_config(case, rng, shape_node=4)
    thresholds_for(case, 4)
    case.wait_ring()

    for index, offset in enumerate([0, 20, 45, 80, 115, 160]):
        case.peaks_possible = index == 0
        node = rng.randint(0, 4)
        address = frame_node_address(rng, node)
        traffic(case, rng, 120, spikes=index == 0)

        def open_frame():
            if index % 3 == 1:
                case.read(node, address, intent="any")
            else:
                no_op_write(case, node, address)

        fall = case.cycle + 400
        traffic_to(case, rng, fall, open_frame, fall - ring_offset(offset))
        case.core_reset(MIN_RESET_CLK)
        case.ring_reset(MIN_RESET_RING)

        # the first frame waits in the queue for the ring release
        no_op_write(case, (node + 1) % 5, frame_node_address(rng, (node + 1) % 5))
        case.gap(MIN_RESET_CLK + 10)
        resume_after_reset(case)
        traffic(case, rng, 150)
        case.read(node, address)
        case.gap(300)
        case.wait_ring()
        readback(case, rng, nodes=[node, (node + 3) % 5], words=2)
        case.wait_ring()
    case.end()
    return case


def case_reset_scan(seed):
    case = Case("reset_scan", seed, "both resets straight from the ports in scan mode, each followed by a sample or a frame "
                "in the first cycle that may take it", scan_mode=True)
    rng = case.random
    base_config(case, rng, shape_node=1)
    thresholds_for(case, 1)
    case.wait_ring()
    case.peaks_possible = True

    # rst_n alone in mid-traffic, with frames refused and samples ignored inside it
    traffic(case, rng, 300, spikes=True)
    traffic_to(case, rng, case.cycle + 400)
    case.core_reset(400)
    rise = case.core_resets[-1][1]
    case.gap(40)
    case.write(0, frame_node_address(rng, 0), 0x15, intent="refuse")
    case.read(3, frame_node_address(rng, 3), intent="refuse")
    while case.cycle < rise + case.guard_after:
        case.sample(background(rng, 200))
        case.gap(1)

    # the first sample 65 cycles after the rise, which only an unsynchronized release takes
    resume_after_reset(case)
    traffic(case, rng, 200)
    case.gap(300)
    readback(case, rng, nodes=[0, 3], words=2)
    case.wait_ring()

    # peaks with the shape that the reload brought back
    thresholds_for(case, 1)
    case.gap(500)
    traffic(case, rng, 100, level=40)
    case.peaks_possible = True
    traffic(case, rng, 400, spikes=True)
    case.gap(300)
    case.wait_ring()

    # minimum-length resets, rst_n alone and both together, through a ring frame
    for index, offset in enumerate([0, 30, 70, 120]):
        node = rng.randint(0, 4)
        address = frame_node_address(rng, node)
        fall = case.cycle + 320 + rng.randint(0, 40)
        traffic_to(case, rng, fall, lambda: no_op_write(case, node, address), fall - ring_offset(offset))
        case.core_reset(MIN_RESET_CLK)
        if index % 2:
            # the next frame starts as ring_rst_n rises
            case.ring_reset(MIN_RESET_RING)
            no_op_write(case, (node + 1) % 5, frame_node_address(rng, (node + 1) % 5))
        case.gap(MIN_RESET_CLK)
        resume_after_reset(case)
        traffic(case, rng, 150)
        case.read(node, address)
        case.gap(300)
        case.wait_ring()

    # ring_rst_n alone in mid-traffic, then a frame to each node as it rises
    for node in range(5):
        case.stream([background(rng, 200) for _ in range(40)])
        case.ring_reset(MIN_RESET_RING + node)
        case.read(node, frame_node_address(rng, node))
        case.stream([background(rng, 200) for _ in range(100)])
        case.gap(300)
        case.wait_ring()
    readback(case, rng, words=1)
    case.end()
    return case


# First cycles after each reset
def early_frame(case):
    # Its first byte meets the ring in the cycle before the first that takes a byte, so
    # the ring sees the command byte 0x45 as the hop of a frame that passes every node.
    # Taken whole, the frame would pass every node with its own hop of 0x80.
    return case.frame(0, 0x0300, hop=0x80, flags=FRAME_EARLY, command_low=0x45)


def first_samples(case, rng):
    # a sample in the last ignored cycle after rst_n rises, then one in the first taken cycle
    fall, rise = case.core_resets[-1]
    case.gap(rise + EXACT_IGNORE_AFTER - 1 - case.cycle)
    case.sample(background(rng, 200), marks=MARK_IGNORED)
    case.sample(background(rng, 200))
    case.gap(1)


def first_pulse_words(case, rng):
    # the words that a read-back takes from each pulse SRAM, since this run starts from a
    # random state
    for node in range(1, 5):
        case.write(node, 0x100, rng.getrandbits(64))


def case_reset_first(seed):
    case = Case("reset_first", seed, "the last cycle that ignores and the first that takes a ring byte or a beam sample "
                "after each reset, with minimum-length resets", exact_release=True)
    rng = case.random
    base_config(case, rng)
    first_pulse_words(case, rng)
    case.wait_ring()

    # ring_rst_n alone: a frame one cycle early, then one in the first cycle
    for node in (0, 2, 4):
        address = frame_node_address(rng, node)
        case.stream([background(rng, 200) for _ in range(40)])
        case.ring_reset(MIN_RESET_RING + node)
        early_frame(case)
        case.read(node, address)
        case.stream([background(rng, 200) for _ in range(60)])
        case.gap(300)
        case.wait_ring()
        case.stream([background(rng, 200) for _ in range(40)])
        case.ring_reset(MIN_RESET_RING)
        case.read(node, address)
        case.stream([background(rng, 200) for _ in range(60)])
        case.gap(300)
        case.wait_ring()

    # rst_n alone in mid-traffic, released on either parity
    for repeat in range(4):
        traffic_to(case, rng, case.cycle + 360)
        case.core_reset(MIN_RESET_CLK + repeat)
        first_samples(case, rng)
        traffic(case, rng, 100)
        case.gap(300)
    readback(case, rng, nodes=[0, 1], words=1)
    case.wait_ring()

    # both resets together, with an early frame and the first samples
    for repeat in range(2):
        traffic_to(case, rng, case.cycle + 360)
        case.core_reset(MIN_RESET_CLK + repeat)
        case.ring_reset(MIN_RESET_RING)
        early_frame(case)
        case.frame(0, 0x0300, hop=5 + repeat)
        first_samples(case, rng)
        traffic(case, rng, 100)
        case.gap(300)
        case.wait_ring()
    readback(case, rng, words=1)
    case.end()
    return case


def open_write_point(case, rng, node, address, reset, offset):
    # Read the word, write a new value whose outcome the reset leaves open, and read it
    # back as either value with a neighbour that must keep its own
    neighbour = address ^ 1
    case.read(node, address)
    case.read(node, neighbour)
    case.wait_ring()
    fresh = rng.getrandbits(64)
    start = case.cycle
    case.write(node, address, fresh, intent="either")
    case.gap(offset)
    reset()
    case.gap(max(0, start + ring_offset(180) - case.cycle))
    if case.core_resets and case.core_resets[-1][0] >= start:
        case.gap(max(0, case.core_resets[-1][1] + 40 - case.cycle))
    trial = copy.deepcopy(case.registers)
    trial.write(node, address, fresh)
    case.frame(node, address, data=trial.read(node, address), intent="either")
    case.read(node, neighbour)
    case.write(node, address, rng.getrandbits(64))
    case.wait_ring()


def case_reset_sweep(seed):
    case = Case("reset_sweep", seed, "each reset at its minimum length in every cycle of a ring write's handshake",
                exact_release=True)
    rng = case.random
    base_config(case, rng)
    first_pulse_words(case, rng)
    case.wait_ring()

    # rst_n in every clk cycle from byte 12 of a write to node 2 until its handshake is over
    for offset in range(ring_offset(80), ring_offset(137)):
        open_write_point(case, rng, 2, rng.randint(0xFC, 0xFF), lambda: case.core_reset(MIN_RESET_CLK), offset)

    # ring_rst_n in every ring_clk cycle from byte 8 of a write to the head to its status
    # byte, on a word that rst_n would clear
    for cycle in range(8, 29):
        offset = int(round(cycle * RING_NS / CLK_NS))
        open_write_point(case, rng, 0, rng.randint(0x60, 0x6F), lambda: case.ring_reset(MIN_RESET_RING), offset)

    # both together in every ring_clk cycle from byte 8 of a write to node 4 to its status byte
    def both():
        case.core_reset(MIN_RESET_CLK)
        case.ring_reset(MIN_RESET_RING)

    for cycle in range(8, 33):
        offset = int(round(cycle * RING_NS / CLK_NS))
        open_write_point(case, rng, 4, rng.randint(0xFC, 0xFF), both, offset)
    readback(case, rng, words=2)
    case.end()
    return case


# Cancellation loop
LOOP_SHAPE = 3


def loop_taps():
    # the centre tap and tap 67 alone, so that only a cancellation aligned on the third
    # sample after the peak brings that sample below the threshold
    taps = [0] * 128
    taps[64] = 24000
    taps[64 + 3] = 16384
    return taps


def loop_window(rng, model, element, threshold, taps, length=140):
    # A peak at offset 20 and, three samples later, a sample above the threshold that
    # tap 67 of the peak's pulse brings below it by a margin
    data = [plain_sample(rng, element, (0, 0)) for _ in range(length)]
    while True:
        peak = (rng.randint(-511, 511), rng.randint(-511, 511))
        c = (25 * peak[0], 25 * peak[1])
        m = model.magnitude(c)
        if int(1.5 * threshold) <= m <= int(1.8 * threshold):
            break
    s = model.scale(c, model.scale_factor(m, threshold))
    term = model.pulse_term(s, taps[64 + 3])
    while True:
        beam = (rng.randint(-511, 511), rng.randint(-511, 511))
        x = (25 * beam[0], 25 * beam[1])
        corrected = (saturate(x[0] - term[0], 16), saturate(x[1] - term[1], 16))
        if 150 <= model.magnitude(x) - threshold <= 500 and model.magnitude(corrected) <= threshold - 300:
            break
    data[20] = plain_sample(rng, element, peak)
    data[23] = plain_sample(rng, element, beam)
    return data, {20: MARK_LOOP_PEAK, 23: MARK_LOOP_PROBE}


def case_loop(seed):
    case = Case("loop", seed, "the cancellation loop: probe samples six cycles after a peak, taken as peaks unless "
                "the cancellation reaches them")
    rng = case.random
    model = load_model()
    threshold = 6000
    probes = 4

    # even elements listen to beam 0, odd ones to beam 1
    plain = [weight_word([(100, 0), (0, 0), (0, 0), (0, 0)]) if e % 2 == 0 else
             weight_word([(0, 0), (100, 0), (0, 0), (0, 0)]) for e in range(ELEMENTS)]
    write_weights(case, 0, plain)
    taps = loop_taps()
    for part in range(PARTITIONS):
        write_shape(case, part + 1, LOOP_SHAPE, taps)
        case.write(part + 1, 0x202, LOOP_SHAPE)
        case.write(part + 1, 0x203, LOOP_SHAPE)
    case.wait_ring()

    for iteration in (0, 1):
        for part in range(PARTITIONS):
            case.write(part + 1, 0x200 + iteration, threshold)
            case.write(part + 1, 0x201 - iteration, THRESHOLD_MAX)
        for parity in (0, 1):
            elements = range(parity, ELEMENTS, 2)
            for e in elements:
                case.write(0, 0x200 + 2 * e + iteration, 0)
                case.write(0, 0x210 + 2 * e + iteration, 0)
            case.wait_ring()
            case.peaks_possible = True
            for probe in range(probes):
                data, marks = loop_window(rng, model, parity, threshold, taps)
                for index, word in enumerate(data):
                    case.sample(word, marks=marks.get(index, 0))
                    case.gap(1)
            case.gap(400)
            case.close_epoch()
            for e in elements:
                case.registers.counters[0x200 + 2 * e + iteration] = probes
                case.registers.counters[0x210 + 2 * e + iteration] = 0
                case.frame(0, 0x210 + 2 * e + iteration, flags=FRAME_LOOP)
                case.read(0, 0x200 + 2 * e + iteration)
            case.wait_ring()
    case.end()
    return case


RUNS = {
    "workload": case_workload,
    "dwell": case_dwell,
    "peaks": case_peaks,
    "slip": case_slip,
    "ring": case_ring,
    "reset_core": case_reset_core,
    "reset_ring": case_reset_ring,
    "reset_both": case_reset_both,
    "reset_scan": case_reset_scan,
    "reset_first": case_reset_first,
    "reset_sweep": case_reset_sweep,
    "loop": case_loop,
}


def load_model():
    spec = importlib.util.spec_from_file_location("dbf_model", MODEL)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def model_readings(module, case):
    # The model's own readings assume synchronized resets, so a scan mode run removes
    # the synchronizer's cycles. A run that probes the first cycle after a reset gives
    # the exact two cycles of a release on a falling edge of clk.
    if case.scan_mode:
        return module.Readings(reset_sync_cycles=0)
    if case.exact_release:
        return module.Readings(reset_sync_cycles=EXACT_SYNC)
    return module.READINGS


def model_values(module, lines, case, release=RELEASE):
    # run the model in this process to fill reads that only it can predict
    commands = module.parse_program(lines) if hasattr(module, "parse_program") else None
    model = module.Model(GENERATORS, readings=model_readings(module, case), release=release, period_ns=CLK_NS)
    model.run(commands)
    return {frame.line: frame.value for frame in model.frames}


def run_model(case, program, expected):
    # run the model in this process, where its readings can be changed
    module = load_model()
    model = module.Model(GENERATORS, readings=model_readings(module, case), release=RELEASE, period_ns=CLK_NS)
    model.run(module.read_program(program))
    module.write_expected(model.outputs, expected)
    lines = ["model: wrote %d samples to %s" % (len(model.outputs), expected)]
    for text, (cycle, count) in model.warnings.items():
        lines.append("model: warning: %s (first at cycle %d, %d times)" % (text, cycle, count))
    mismatches = model.mismatches()
    lines.extend("model: mismatch: " + mismatch for mismatch in mismatches)
    return lines, 1 if mismatches else 0


def check_points(name, lines):
    # print each reset point's ring cycle and fail where the run's span is not covered
    if name not in POINT_RUNS:
        return ""
    points = reset_points(lines)
    listed = point_lines(points)
    for line in listed:
        print("%s: reset points at ring cycles, %s" % (name, line), flush=True)
    missing = uncovered(name, points)
    if missing:
        raise CaseError("%s: at %g ns %s" % (name, CLK_NS, "; ".join(missing)))
    if CLK_NS == BASE_CLK_NS:
        return ""
    return ("Reset points, in ring_clk cycles from the issue of the open frame to the fall of the reset:\n"
            + "".join(line + "\n" for line in listed))


def generate(name, seed, use_model, folder):
    case = RUNS[name](seed)
    lines = case.finish()
    if use_model and any(frame.from_model for frame in case.frames):
        module = load_model()
        values = model_values(module, lines, case)
        lines = case.finish(values)
    os.makedirs(folder, exist_ok=True)
    program = os.path.join(folder, "program.hex")
    with open(program, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    cycles = case.cycle
    print("%s: %d program words, about %d clk cycles, %d frames, %d samples taken, %d dropped"
          % (name, len(lines), cycles, len(case.frames), len(case.samples), case.overrun), flush=True)
    for note in case.notes:
        print("%s: %s" % (name, note))
    notes = period_notes(name) + check_points(name, lines)
    with open(os.path.join(folder, "README"), "w") as handle:
        handle.write("%s: %s. Generated by %s, which runs the model for expected.hex; do not edit.\n%s"
                     % (name, case.title[0].upper() + case.title[1:], generated_by(COMMAND, name), notes))
    if use_model:
        expected = os.path.join(folder, "expected.hex")
        if case.scan_mode or case.exact_release:
            output, returncode = run_model(case, program, expected)
        else:
            done = subprocess.run([sys.executable, MODEL, program, "-o", expected, "--release", RELEASE,
                                   "--period-ns", repr(CLK_NS)], cwd=ROOT, capture_output=True, text=True)
            output, returncode = done.stdout.splitlines(), done.returncode
        for line in output:
            if "warning" in line or "mismatch" in line or "FAIL" in line or "wrote" in line:
                print("%s: %s" % (name, line))
        if returncode != 0:
            raise CaseError("%s: the model failed (exit %d)" % (name, returncode))
    return case


def points_of_folder(folder):
    name = os.path.basename(os.path.normpath(folder))
    try:
        with open(os.path.join(folder, "program.hex")) as handle:
            lines = [line.strip() for line in handle if line.strip()]
        if name not in POINT_RUNS:
            raise CaseError("%s: no reset points are listed for this run" % name)
        check_points(name, lines)
    except (OSError, ValueError, CaseError) as error:
        print("FAIL %s" % error, flush=True)
        return 1
    print("%s: every ring cycle of the span is covered at %g ns" % (name, CLK_NS))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write program.hex and expected.hex of every bench run")
    parser.add_argument("--only", nargs="*", choices=sorted(RUNS), help="runs to write")
    parser.add_argument("--seed", type=int, default=2024, help="base seed")
    parser.add_argument("--no-model", action="store_true", help="write program.hex only")
    parser.add_argument("--out", help="folder of the case folders, by default the one for the period")
    parser.add_argument("--period-ns", type=float, default=BASE_CLK_NS, help="clk period of the bench runs")
    parser.add_argument("--points", metavar="FOLDER", help="only print and check the reset points of a written run")
    args = parser.parse_args()
    try:
        configure(args.period_ns)
    except CaseError as error:
        print("FAIL %s" % error, flush=True)
        return 1
    if args.points:
        return points_of_folder(args.points)
    out = args.out or default_out(args.period_ns)
    print("cases at a clk period of %g ns, minimum rst_n %d cycles, into %s"
          % (CLK_NS, MIN_RESET_CLK, os.path.relpath(out, ROOT)), flush=True)
    failed = 0
    for index, name in enumerate(RUNS):
        if args.only and name not in args.only:
            continue
        try:
            generate(name, args.seed + 101 * index, not args.no_model, os.path.join(out, name))
        except CaseError as error:
            print("FAIL %s" % error, flush=True)
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
