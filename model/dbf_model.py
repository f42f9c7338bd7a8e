#!/usr/bin/env python3
# Mountaineer-DBF reference model

import argparse
import copy
import math
import sys
from dataclasses import dataclass, replace


# Readings of open points in the specification
@dataclass(frozen=True)
class Readings:
    # Cycles from an edge of rst_n to the same edge of the synchronized core reset.
    reset_sync_cycles: int = 3
    # Samples arriving in this many cycles after the synchronized release are ignored.
    ignore_cycles: int = 64
    # Parity of the gain stage's cycles, counted from the first cycle out of reset.
    even_phase_parity: int = 0
    # Decision cycle of each element's sample n, relative to element 2k's. Equal
    # decision cycles are resolved in favour of the older sample.
    decision_offsets: tuple = (0, 1)
    # Weights that are active after reset until the first accepted strobe.
    dwell_after_reset: int = 0
    # Cycles that a WAIT_RING is taken to last. Even, so the assumed phase is kept.
    wait_ring_cycles: int = 1024
    # After a pulse shape write, samples arriving in this many cycles allocate nothing.
    shape_write_blackout: int = 64
    # Samples this close to an uncertain write are marked don't-compare, because a
    # pulse couples samples up to 64 samples apart in each iteration.
    write_doubt_margin: int = 256
    # Pipeline drain after END.
    drain_cycles: int = 400


READINGS = Readings()

# Sizes
BEAMS = 4
PARTITIONS = 4
ELEMENTS = 8
ITERATIONS = 2
NODES = 5
HALF_WINDOW = 64
PULSE_TAPS = 128
MAIN_LOBE = range(3, 9)
BUSY_CYCLES = 256
STROBE_SPACING = 4
COUNTER_MAX = 0xFFFFFF
THRESHOLD_RESET = 0x1FFFF
GAIN_RESET = 0x400
SLOT_TO_OUTPUT = 284
QUIET_SLOTS = 2 * HALF_WINDOW + 72
MUTE_ADDRESS = 0x204

# Clocks. The clk period is an input of the model, ring_clk is fixed.
CLK_NS = 7.299
RING_NS = 40.0
MIN_RESET_RING = 8


def ring_period(period_ns):
    return RING_NS / period_ns


# The minimum rst_n is 8 ring_clk cycles at the speed grade's clock, rounded up to whole
# clk cycles. A period is quoted cut to the picosecond (6.666 ns for 150 MHz), so the
# clock is taken as 1000 / period rounded to 0.1 MHz. That gives 44 cycles at 137 MHz
# and 48 at 150 MHz.
def min_reset_cycles(period_ns):
    megahertz = round(1000.0 / period_ns, 1)
    return math.ceil(MIN_RESET_RING * RING_NS * megahertz / 1000.0 - 1e-9)


# Ring timing estimate, used for warnings, doubt marks and the span of a mute change
RING_PERIOD = ring_period(CLK_NS)
FRAME_BYTES = 21
RING_LOOP = 11
HANDSHAKE_CYCLES = 32

# A mute write's node raises its request 2h + 12.5 ring periods after the frame's first
# byte is driven, and the register takes the new value at the third clk edge after the
# first one that follows the request
MUTE_REQUEST_PERIODS = 12.5
MUTE_LOAD_EDGES = 3
MUTE_MARGIN = 2

# Cycles by which the telemetry register load of a peak or drop leads the load of the
# element pair that carries its sample, by iteration and by element of the pair
TELEMETRY_LEAD = ((269, 268), (133, 132))

# A pinned mute write is held by the bench until a telemetry probe places it, so that the
# probe's pulse is loaded at a given offset from the clk edge that writes the register
FRAME_PIN = 1 << 108
MARK_PROBE = 1 << 85
PROBE_OFFSET_SHIFT = 86
PROBE_ITERATION = 1 << 88
PROBE_ELEMENT = 1 << 89

OPCODES = {
    0x01: "cycle",
    0x02: "frame",
    0x03: "wait_ring",
    0x04: "core_reset",
    0x05: "ring_reset",
    0x06: "idle",
    0x07: "figures",
    0x0F: "end",
}


# Number formats
def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


# Gain
def gain(x, coefficient):
    xi, xq = x
    ci, cq = coefficient
    gi = sat(round_shift(xi * ci - xq * cq, 10), 10)
    gq = sat(round_shift(xi * cq + xq * ci, 10), 10)
    return (gi, gq)


def gain_coefficient(register):
    return (signed(register, 12), signed(register >> 12, 12))


# Beamformer
def beamformer(beams, weights):
    si = 0
    sq = 0
    for (gi, gq), (wi, wq) in zip(beams, weights):
        si += gi * wi - gq * wq
        sq += gi * wq + gq * wi
    return (sat(round_shift(si, 2), 16), sat(round_shift(sq, 2), 16))


def weight_word(word):
    weights = []
    for beam in range(BEAMS):
        field = word >> (16 * beam)
        weights.append((signed(field, 8), signed(field >> 8, 8)))
    return tuple(weights)


# Peak cancellation arithmetic
def magnitude(c):
    high = max(abs(c[0]), abs(c[1]))
    low = min(abs(c[0]), abs(c[1]))
    return high + (low >> 1)


R_TABLE = tuple((65536 + (129 + 2 * i)) // (2 * (129 + 2 * i)) for i in range(64))


def scale_factor(m, threshold):
    e = m - threshold
    z = 17 - m.bit_length()
    mn = m << z
    i = (mn >> 10) & 63
    return min(255, ((e << z) * R_TABLE[i]) >> 16)


def scale(c, q):
    return (round_shift(c[0] * q, 8), round_shift(c[1] * q, 8))


def pulse_term(s, tap):
    return (round_shift(s[0] * tap, 15), round_shift(s[1] * tap, 15))


def shape_taps(words, shape):
    taps = []
    for w in range(PULSE_TAPS // 4):
        word = words[32 * shape + w] or 0
        for i in range(4):
            taps.append(signed(word >> (16 * i), 16))
    return tuple(taps)


# Element output
def element_output(y):
    return (sat(round_shift(y[0], 4), 12), sat(round_shift(y[1], 4), 12))


# Clip-and-cancel iteration of one partition
@dataclass
class Pulse:
    element: int
    start: int
    generator: int
    scale: tuple
    taps: tuple


class Iteration:
    def __init__(self, generators=1):
        self.free_from = [None] * generators
        self.recent = [[], []]
        self.last_allocation = [None, None]
        self.delayed = ({}, {})
        self.subtract = ({}, {})
        self.pulses = []

    def corrected(self, element, n, x):
        total_i = 0
        total_q = 0
        for pulse in self.recent[element]:
            offset = n - pulse.start
            if offset in MAIN_LOBE:
                term = pulse_term(pulse.scale, pulse.taps[HALF_WINDOW + offset])
                total_i += term[0]
                total_q += term[1]
        return (sat(x[0] - total_i, 16), sat(x[1] - total_q, 16))

    def detect(self, element, n, cycle, x, valid, threshold, taps, blocked=False):
        self.delayed[element][n] = x
        self.recent[element] = [p for p in self.recent[element] if n - p.start <= MAIN_LOBE[-1]]
        c = self.corrected(element, n, x)
        m = magnitude(c)

        # apply the decision rule
        if not valid or blocked or m <= threshold:
            return None
        last = self.last_allocation[element]
        if last is not None and n - last in (1, 2):
            return None

        # take the lowest free generator
        free = [g for g, t in enumerate(self.free_from) if t is None or cycle >= t]
        if not free:
            return ("drop", None)
        generator = free[0]
        self.free_from[generator] = cycle + BUSY_CYCLES
        self.last_allocation[element] = n

        # scale the pulse and place it on both paths
        q = scale_factor(m, threshold)
        pulse = Pulse(element, n, generator, scale(c, q), taps() if callable(taps) else taps)
        self.recent[element].append(pulse)
        self.pulses.append(pulse)
        subtract = self.subtract[element]
        for offset in range(-HALF_WINDOW, HALF_WINDOW):
            term = pulse_term(pulse.scale, pulse.taps[HALF_WINDOW + offset])
            total = subtract.setdefault(n + offset, [0, 0])
            total[0] += term[0]
            total[1] += term[1]
        return ("peak", generator)

    def output(self, element, n):
        if n not in self.delayed[element]:
            return None
        x = self.delayed[element].pop(n)
        total = self.subtract[element].pop(n, (0, 0))
        return (sat(x[0] - total[0], 16), sat(x[1] - total[1], 16))

    def settle(self):
        for element in range(2):
            self.recent[element].clear()
            self.delayed[element].clear()
            self.subtract[element].clear()
        self.pulses.clear()


# Beam input alignment
@dataclass
class PortSample:
    cycle: int
    beams: tuple
    dwell: bool
    config: object
    slot: int = None


class BeamInput:
    def __init__(self, release, readings=READINGS):
        self.release = release
        self.readings = readings
        self.input = None
        self.align = None
        self.carry = False

    def even(self, cycle):
        return (cycle - self.release) % 2 == self.readings.even_phase_parity

    def accepting(self, cycle):
        return cycle >= self.release + self.readings.ignore_cycles

    def idle(self):
        return self.input is None and self.align is None

    def clock(self, cycle, sample):
        slot = False
        taken = None
        dropped = None

        # serve the gain stage on the even phase
        if cycle >= self.release:
            if self.even(cycle):
                slot = True
                if self.align is not None:
                    taken = self.align

                    # Drop the newer sample rather than hold it a second cycle, so that
                    # every accepted sample keeps the 285 or 286 cycle latency.
                    dropped = self.input
                else:
                    taken = self.input
                self.align = None
            elif self.input is not None:
                self.align = self.input

        # carry the strobe of a dropped sample
        if taken is not None:
            taken.dwell = taken.dwell or self.carry
            taken.slot = cycle
            self.carry = False
        if dropped is not None:
            self.carry = self.carry or dropped.dwell

        # load the input register
        if sample is not None and self.accepting(cycle):
            self.input = sample
        else:
            self.input = None
        return slot, taken, dropped


# Dwell sequencer
class DwellSequencer:
    def __init__(self, readings=READINGS):
        self.position = 0
        self.active = readings.dwell_after_reset
        self.accepted = 0
        self.last_strobe = None

    @staticmethod
    def next_position(position, last):
        return position + 1 if position < last else 0

    def sample(self, strobe, table, last):
        early = False
        if strobe:
            if self.last_strobe is None or self.accepted - self.last_strobe >= STROBE_SPACING:
                self.position = self.next_position(self.position, last)
                self.active = table[self.position]
                self.last_strobe = self.accepted
            else:
                early = True
        self.accepted += 1
        return self.active, early


# Register state
@dataclass(frozen=True)
class PartitionConfig:
    weights: tuple
    pulses: tuple
    thresholds: tuple = (THRESHOLD_RESET, THRESHOLD_RESET)
    shapes: tuple = (0, 0)
    shape_written: tuple = (None, None)

    def reset(self):
        return PartitionConfig(self.weights, self.pulses)


@dataclass(frozen=True)
class Config:
    table: tuple
    last: int
    gains: tuple
    partitions: tuple

    @staticmethod
    def power_up():
        partition = PartitionConfig((None,) * 256, (None,) * 256)
        return Config((0,) * 128, 0, (GAIN_RESET,) * BEAMS, (partition,) * PARTITIONS)

    def reset(self):
        partitions = tuple(p.reset() for p in self.partitions)
        return Config((0,) * 128, 0, (GAIN_RESET,) * BEAMS, partitions)


def replace_item(items, index, value):
    return items[:index] + (value,) + items[index + 1:]


# Datapath of the four partitions
@dataclass
class Slot:
    n: int
    cycle: int
    valid: bool
    elements: tuple
    config: object
    port_cycle: int = None


@dataclass
class Output:
    port_cycle: int
    cycle: int
    elements: tuple
    dont_compare: bool = False
    mute_open: int = 0

    def word(self):
        word = 0
        for e, (yi, yq) in enumerate(self.elements):
            word |= ((yq & 0xFFF) << 12 | (yi & 0xFFF)) << (24 * e)
        if self.dont_compare:
            word |= 1 << 192
        word |= self.mute_open << 196
        return word


class Datapath:
    def __init__(self, generators=1, readings=READINGS, events=None, loads=None):
        self.readings = readings
        self.iterations = [[Iteration(generators) for _ in range(ITERATIONS)] for _ in range(PARTITIONS)]
        self.slots = {}
        self.next_slot = 0
        self.last_valid = None
        self.events = [] if events is None else events
        self.loads = {} if loads is None else loads
        self.taps_cache = {}
        self.unwritten = set()

    def quiet(self):
        return self.last_valid is None or self.next_slot - self.last_valid > QUIET_SLOTS

    def taps(self, config, partition, iteration):
        part = config.partitions[partition]
        key = (partition, iteration)
        shape = part.shapes[iteration]
        entry = self.taps_cache.get(key)
        if entry is None or entry[0] is not part.pulses or entry[1] != shape:
            entry = (part.pulses, shape, shape_taps(part.pulses, shape))
            self.taps_cache[key] = entry
            if None in part.pulses[32 * shape:32 * shape + 32]:
                self.unwritten.add((partition, shape))
        return entry[2]

    def blocked(self, slot, partition, iteration):
        written = slot.config.partitions[partition].shape_written[iteration]
        if written is None or slot.port_cycle is None:
            return False
        return 0 <= slot.port_cycle - written < self.readings.shape_write_blackout

    def detect(self, partition, iteration, slot, element, x):
        config = slot.config
        unit = self.iterations[partition][iteration]
        cycle = slot.cycle + self.readings.decision_offsets[element]
        threshold = config.partitions[partition].thresholds[iteration]
        taps = lambda: self.taps(config, partition, iteration)
        blocked = self.blocked(slot, partition, iteration)
        event = unit.detect(element, slot.n, cycle, x, slot.valid, threshold, taps, blocked)
        if event is not None:
            self.events.append((event[0], 2 * partition + element, iteration, slot.port_cycle))

            # note the cycle that loads the pulse into the telemetry register
            self.loads[len(self.events) - 1] = slot.cycle + SLOT_TO_OUTPUT - TELEMETRY_LEAD[iteration][element]

    def feed(self, slot):
        if slot.n != self.next_slot:
            if not self.quiet():
                raise RuntimeError("slot %d skipped while samples are in flight" % self.next_slot)
            self.slots.clear()
            for pair in self.iterations:
                for unit in pair:
                    unit.settle()
        self.next_slot = slot.n + 1
        self.slots[slot.n] = slot
        if slot.valid:
            self.last_valid = slot.n

        # run both iterations of every partition
        first = self.slots.get(slot.n - HALF_WINDOW)
        last = self.slots.get(slot.n - 2 * HALF_WINDOW)
        results = [None] * ELEMENTS
        for partition in range(PARTITIONS):
            iteration1, iteration2 = self.iterations[partition]
            for element in range(2):
                self.detect(partition, 0, slot, element, slot.elements[2 * partition + element])
            if first is not None:
                for element in range(2):
                    y = iteration1.output(element, first.n)
                    self.detect(partition, 1, first, element, y)
            if last is not None:
                for element in range(2):
                    results[2 * partition + element] = iteration2.output(element, last.n)

        # emit the oldest sample
        if last is None:
            return None
        del self.slots[last.n]
        if not last.valid:
            return None
        elements = tuple(element_output(y) for y in results)
        return Output(last.port_cycle, last.cycle + SLOT_TO_OUTPUT, elements)


# Program file
class ProgramError(Exception):
    pass


@dataclass
class Command:
    line: int
    opcode: int
    payload: int

    @property
    def name(self):
        return OPCODES[self.opcode]


def parse_program(lines):
    commands = []
    for number, text in enumerate(lines, 1):
        text = text.split("//")[0].strip().replace("_", "")
        if not text:
            continue
        if text.startswith("@") or " " in text or "\t" in text:
            raise ProgramError("line %d: expected one hex word, got %r" % (number, text))
        try:
            word = int(text, 16)
        except ValueError:
            raise ProgramError("line %d: not a hex word: %r" % (number, text)) from None
        if word >> 128:
            raise ProgramError("line %d: wider than 128 bits" % number)
        opcode = word >> 120
        if opcode not in OPCODES:
            raise ProgramError("line %d: unknown opcode 0x%02x" % (number, opcode))
        commands.append(Command(number, opcode, word & ((1 << 120) - 1)))
    return commands


def read_program(path):
    with open(path) as handle:
        return parse_program(handle)


def decode_beams(data):
    beams = []
    for beam in range(BEAMS):
        field = data >> (20 * beam)
        beams.append((signed(field, 10), signed(field >> 10, 10)))
    return tuple(beams)


# Ring frames and counters
@dataclass
class Frame:
    line: int
    cycle: int
    node: int
    write: bool
    address: int
    data: int
    expected_status: int
    compare: bool
    pinned: bool = False
    status: int = 0
    value: int = None
    counter: tuple = None
    arrival: float = 0.0
    start: float = 0.0


@dataclass
class DoubtWindow:
    first: int
    last: int


# A change of one partition's mute register. Element pairs loaded at cycles after last
# have the new value, those up to first the old one, and the bench places the change
# between them. A pinned change also knows its exact edge, which telemetry follows.
@dataclass
class MuteChange:
    old: int
    new: int
    first: float
    last: float
    edge: int = None


COUNTER_NAMES = ("peak", "drop", "overrun", "early")


def counter_at(address):
    if 0x200 <= address <= 0x20F:
        return ("peak", address - 0x200)
    if 0x210 <= address <= 0x21F:
        return ("drop", address - 0x210)
    if address == 0x220:
        return ("overrun", 0)
    if address == 0x221:
        return ("early", 0)
    return None


# Whole block
class Model:
    def __init__(self, generators=1, readings=READINGS, log=None, release="1.1", period_ns=CLK_NS):
        if not 1 <= generators <= 3:
            raise ValueError("GENERATORS must be 1 to 3")
        if release not in ("1.0", "1.1", "1.3"):
            raise ValueError("release must be 1.0, 1.1 or 1.3")
        self.generators = generators
        self.ring_period = ring_period(period_ns)
        self.mute_register = release != "1.0"
        self.mute_telemetry = release == "1.3"
        self.pinned = [None] * PARTITIONS
        self.loads = {}
        self.open_counts = []
        self.mute = [0] * PARTITIONS
        self.mute_changes = [[] for _ in range(PARTITIONS)]
        self.readings = readings
        self.log = log or (lambda text: None)
        self.cycle = 0
        self.config = Config.power_up()
        self.outputs = []
        self.frames = []
        self.warnings = {}
        self.events = []
        self.clears = {}
        self.resets = []
        self.doubts = []
        self.ring_free = 0.0
        self.ring_reset_until = None
        self.reset_start = None
        self.last_accepted = None
        self.weight_warned = set()
        self.stats = dict(samples_in=0, ignored=0, accepted=0, dropped=0, mute_writes=0, muted=0, mute_open=0)

        # assume the core left reset long ago with cycle 0 on the even phase
        self.epochs = []
        self.shadow = None
        self.start_segment(-16 * BUSY_CYCLES)
        self.start_epoch(assumed=True)

    def warn(self, text):
        if text in self.warnings:
            self.warnings[text][1] += 1
        else:
            self.warnings[text] = [self.cycle, 1]

    def start_segment(self, release):
        if hasattr(self, "datapath"):
            self.note_unwritten()
        self.release = release
        self.beam_input = BeamInput(release, self.readings)
        self.sequencer = DwellSequencer(self.readings)
        self.datapath = Datapath(self.generators, self.readings, self.events, self.loads)
        self.weights_cache = None

    # Follow the other phase beside the assumed one while the phase is unknown, to warn
    # where the outcome depends on it.
    def start_epoch(self, assumed):
        self.close_epoch()
        self.shadow = None
        if assumed:
            self.shadow = BeamInput(self.release + 1, self.readings)
            self.shadow_sequencer = copy.deepcopy(self.sequencer)
            self.epochs.append(dict(first=self.cycle, last=self.cycle, taken=[], shadow=[]))

    def shadow_clock(self, cycle, sample, taken):
        epoch = self.epochs[-1]
        if sample is not None:
            sample = PortSample(sample.cycle, sample.beams, sample.dwell, sample.config)
        _, other, _ = self.shadow.clock(cycle, sample)
        if taken is not None:
            epoch["taken"].append((taken.beams, self.sequencer.active, taken.slot, taken.cycle))
        if other is not None:
            active, _ = self.shadow_sequencer.sample(other.dwell, other.config.table, other.config.last)
            epoch["shadow"].append((other.beams, active, other.slot, other.cycle))
        epoch["last"] = cycle

    def close_epoch(self, cut=None):
        if self.shadow is None:
            return
        epoch = self.epochs[-1]

        # drop the samples that a reset cuts off under one phase only
        if cut is not None:
            for key in ("taken", "shadow"):
                epoch[key] = [t for t in epoch[key] if t[3] < cut - 2]

        # compare data and dwell, where the dwell matters for nonzero data only
        first = [(t[0], t[1] if any(any(b) for b in t[0]) else None) for t in epoch["taken"]]
        second = [(t[0], t[1] if any(any(b) for b in t[0]) else None) for t in epoch["shadow"]]
        if first != second:
            self.warn("samples taken between cycles %d and %d depend on the unknown phase" % (epoch["first"], epoch["last"]))
        spacing = [[b[2] - a[2] for a, b in zip(t, t[1:])] for t in (epoch["taken"], epoch["shadow"])]
        epoch["spacing_differs"] = spacing[0] != spacing[1]

    def check_epochs(self):
        for epoch in self.epochs:
            if not epoch.get("spacing_differs"):
                continue
            if any(epoch["first"] <= e[3] <= epoch["last"] for e in self.events if e[0] in ("peak", "drop")):
                self.warn("slot spacing between cycles %d and %d depends on the unknown phase while peaks occur"
                          % (epoch["first"], epoch["last"]))

    def in_reset(self, cycle):
        return self.reset_start is not None and self.reset_start <= cycle < self.release

    # one clk cycle
    def clock(self, valid=False, data=0, dwell=False):
        cycle = self.cycle
        sample = None
        if valid:
            self.stats["samples_in"] += 1
            if self.reset_start is not None and abs(cycle - self.release - self.readings.ignore_cycles) <= 2:
                self.warn("sample within 2 cycles of the end of the post-reset ignore window")
            if not self.beam_input.accepting(cycle):
                self.stats["ignored"] += 1
            else:
                sample = PortSample(cycle, decode_beams(data), bool(dwell), self.config)

        slot, taken, dropped = self.beam_input.clock(cycle, sample)
        if dropped is not None:
            self.stats["dropped"] += 1
            self.events.append(("overrun", 0, 0, dropped.cycle))
        if slot:
            self.gain_stage(cycle, taken)
        if self.shadow is not None:
            self.shadow_clock(cycle, sample, taken)
        self.cycle += 1

    def gain_stage(self, cycle, taken):
        n = (cycle - self.release) // 2
        if taken is None:
            slot = Slot(n, cycle, False, ((0, 0),) * ELEMENTS, self.config)
        else:
            self.stats["accepted"] += 1
            self.last_accepted = taken.cycle
            config = taken.config
            active, early = self.sequencer.sample(taken.dwell, config.table, config.last)
            if early:
                self.events.append(("early", 0, 0, taken.cycle))
            beams = [gain(x, gain_coefficient(c)) for x, c in zip(taken.beams, config.gains)]
            elements = tuple(beamformer(beams, w) for w in self.weights(config, active))
            slot = Slot(n, cycle, True, elements, config, taken.cycle)
        output = self.datapath.feed(slot)
        if output is not None:
            self.outputs.append(output)

    def weights(self, config, dwell):
        cached = self.weights_cache
        if cached is not None and cached[0] is config and cached[1] == dwell:
            return cached[2]
        weights = []
        for partition in range(PARTITIONS):
            for element in range(2):
                address = 2 * dwell + element
                word = config.partitions[partition].weights[address]
                if word is None:
                    if (partition, address) not in self.weight_warned:
                        self.weight_warned.add((partition, address))
                        self.warn("partition %d uses unwritten weight word %d" % (partition, address))
                    word = 0
                weights.append(weight_word(word))
        self.weights_cache = (config, dwell, weights)
        return weights

    def idle(self, cycles):
        end = self.cycle + cycles
        while self.cycle < end:
            if self.beam_input.idle() and self.datapath.quiet():
                self.cycle = end
                break
            self.clock()

    # program commands
    def core_reset(self, length):
        start = self.cycle
        sync = self.readings.reset_sync_cycles
        kept = [o for o in self.outputs if o.cycle < start + sync]
        if any(start + 2 <= o.cycle < start + sync for o in self.outputs):
            self.warn("an output lands while the reset may already hold")
        self.outputs = kept
        late = [f.line for f in self.frames if f.node is not None and f.cycle < start < f.arrival]
        if late:
            self.warn("%d frames sent before the reset at cycle %d may arrive after it (lines %d to %d)"
                      % (len(late), start, late[0], late[-1]))
        self.config = self.config.reset()
        for partition in range(PARTITIONS):
            self.mute_changes[partition].append(MuteChange(self.mute[partition], 0, start, start))
        self.mute = [0] * PARTITIONS
        self.resets.append((start, len(self.frames) - 0.5))
        self.reset_start = start
        self.close_epoch(cut=start)
        self.shadow = None
        self.start_segment(start + length + sync)
        self.start_epoch(assumed=False)

    def ring_reset(self, length):
        if self.ring_free > self.cycle:
            self.warn("ring reset while frames may be in flight")
        self.ring_reset_until = self.cycle + length * self.ring_period

    def wait_ring(self):
        if self.last_accepted is not None and self.cycle - self.last_accepted < SLOT_TO_OUTPUT + 2:
            self.warn("WAIT_RING while samples are in flight")
        for window in self.doubts:
            window.last = min(window.last, self.cycle)
        for frame in self.frames:
            frame.arrival = min(frame.arrival, self.cycle)
        for changes in self.mute_changes:
            for change in changes:
                change.first = min(change.first, self.cycle)
                change.last = min(change.last, self.cycle)
        self.idle(self.readings.wait_ring_cycles)
        self.ring_free = float(self.cycle)
        self.start_epoch(assumed=True)

    def frame(self, command):
        payload = command.payload
        hop = (payload >> 88) & 0xFF
        frame = Frame(
            line=command.line,
            cycle=self.cycle,
            node=hop if hop < NODES else None,
            write=bool((payload >> 87) & 1),
            address=(payload >> 64) & 0xFFFF,
            data=payload & ((1 << 64) - 1),
            expected_status=(payload >> 96) & 0xFF,
            compare=bool((payload >> 104) & 1),
            pinned=bool(payload & FRAME_PIN),
        )
        self.frames.append(frame)

        # estimate when the frame really reaches its node
        start = max(float(self.cycle), self.ring_free)
        self.ring_free = start + FRAME_BYTES * self.ring_period
        if self.ring_reset_until is not None and self.cycle < self.ring_reset_until:
            self.warn("frame on line %d sent while the ring is in reset" % command.line)
        if frame.node is None:
            return
        frame.arrival = start + (2 + 2 * frame.node) * self.ring_period
        frame.start = start
        settled = start + (FRAME_BYTES + RING_LOOP) * self.ring_period + HANDSHAKE_CYCLES
        if self.cycle < self.release <= frame.arrival:
            self.warn("frame on line %d is sent in a reset that may end before it arrives" % command.line)

        # refuse while the core is in reset
        if self.in_reset(self.cycle):
            frame.status = 2
            return
        frame.status = 1
        if frame.node == 0:
            self.top_frame(frame, settled)
        else:
            self.partition_frame(frame, settled)

    def top_frame(self, frame, settled):
        config = self.config
        address = frame.address
        counter = counter_at(address)
        if not frame.write:
            if address < 0x80:
                frame.value = config.table[address]
            elif address == 0x80:
                frame.value = config.last
            elif address == 0x81:
                frame.value = self.sequencer.position
                self.check_quiet(frame, "sequencer position")
            elif 0x100 <= address <= 0x103:
                frame.value = config.gains[address - 0x100]
            elif counter is not None:
                frame.counter = counter
                self.check_quiet(frame, "counter")
            else:
                frame.value = 0
            return
        if address < 0x80:
            self.set_config(replace(config, table=replace_item(config.table, address, frame.data & 0x7F)), frame, settled)
        elif address == 0x80:
            self.set_config(replace(config, last=frame.data & 0x7F), frame, settled)
        elif 0x100 <= address <= 0x103:
            gains = replace_item(config.gains, address - 0x100, frame.data & 0xFFFFFF)
            self.set_config(replace(config, gains=gains), frame, settled)
        elif counter is not None:
            self.clears.setdefault(counter, []).append((frame.cycle, len(self.frames) - 1))

    def partition_frame(self, frame, settled):
        config = self.config
        partition = frame.node - 1
        part = config.partitions[partition]
        address = frame.address
        if not frame.write:
            if address < 0x100:
                frame.value = self.sram_read(part.weights, address, partition, "weight")
            elif address < 0x200:
                frame.value = self.sram_read(part.pulses, address - 0x100, partition, "pulse")
            elif address in (0x200, 0x201):
                frame.value = part.thresholds[address - 0x200]
            elif address in (0x202, 0x203):
                frame.value = part.shapes[address - 0x202]
            elif address == MUTE_ADDRESS and self.mute_register:
                frame.value = self.mute[partition]
            else:
                frame.value = 0
            return
        if address == MUTE_ADDRESS and self.mute_register:
            self.mute_write(frame, partition)
            return
        if address < 0x100:
            part = replace(part, weights=replace_item(part.weights, address, frame.data))
        elif address < 0x200:
            part = replace(part, pulses=replace_item(part.pulses, address - 0x100, frame.data))
        elif address in (0x200, 0x201):
            value = frame.data & 0x1FFFF
            part = replace(part, thresholds=replace_item(part.thresholds, address - 0x200, value))
        elif address in (0x202, 0x203):
            iteration = address - 0x202
            if self.last_accepted is not None and self.cycle - self.last_accepted < 2 * SLOT_TO_OUTPUT:
                self.warn("pulse shape write on line %d while samples are in flight" % frame.line)
            part = replace(
                part,
                shapes=replace_item(part.shapes, iteration, frame.data & 7),
                shape_written=replace_item(part.shape_written, iteration, self.cycle),
            )
        else:
            return
        partitions = replace_item(config.partitions, partition, part)
        self.set_config(replace(config, partitions=partitions), frame, settled)

    def mute_write(self, frame, partition):
        # a pinned write is placed by the probe that follows it
        if self.mute_telemetry and frame.pinned:
            if self.pinned[partition] is not None:
                self.open_counts.append("line %d: a second pinned mute write to partition %d before a probe"
                                        % (frame.line, partition))
            self.pinned[partition] = (self.mute[partition], frame.data & 3, frame.line)
            self.stats["mute_writes"] += 1
            self.mute[partition] = frame.data & 3
            return

        # the frame may start up to one ring period after the estimate
        request = frame.start + (MUTE_REQUEST_PERIODS + 2 * frame.node) * self.ring_period
        first = request + MUTE_LOAD_EDGES - MUTE_MARGIN
        last = request + self.ring_period + MUTE_LOAD_EDGES + 1 + MUTE_MARGIN
        changes = self.mute_changes[partition]
        if changes and changes[-1].last >= first:
            self.warn("mute writes to partition %d closer together than their uncertainty" % partition)
        changes.append(MuteChange(self.mute[partition], frame.data & 3, first, last))
        self.stats["mute_writes"] += 1
        self.mute[partition] = frame.data & 3

    def place_probe(self, command):
        # The bench holds the probe until the pinned write's edge is known, and sends it
        # straight into the gain stage, so the idle time before it is open and the
        # pipeline must be quiet.
        payload = command.payload
        waiting = [p for p in range(PARTITIONS) if self.pinned[p] is not None]
        if len(waiting) != 1:
            self.open_counts.append("line %d: a probe with %d pinned mute writes waiting, not one"
                                    % (command.line, len(waiting)))
            return
        partition = waiting[0]
        old, new, line = self.pinned[partition]
        self.pinned[partition] = None
        if not (self.beam_input.idle() and self.datapath.quiet()):
            self.open_counts.append("line %d: telemetry probe while samples are in flight" % command.line)
        self.idle(self.readings.wait_ring_cycles)
        if not self.beam_input.even(self.cycle + 1):
            self.clock()
        self.start_epoch(assumed=True)

        # the probe's pulse is loaded offset cycles after the edge that writes the register
        offset = (payload >> PROBE_OFFSET_SHIFT & 3) - 1
        iteration = int(bool(payload & PROBE_ITERATION))
        element = int(bool(payload & PROBE_ELEMENT))
        pulse = self.cycle + 1 + SLOT_TO_OUTPUT - TELEMETRY_LEAD[iteration][element]
        edge = pulse - offset
        changes = self.mute_changes[partition]
        if changes and changes[-1].last >= edge - MUTE_MARGIN:
            self.warn("pinned mute write on line %d close to the change before it" % line)
        changes.append(MuteChange(old, new, edge - MUTE_MARGIN, edge + MUTE_MARGIN, edge))
        self.log("model: probe on line %d places the mute write of line %d at cycle %d, pulse at %d"
                 % (command.line, line, edge, pulse))

    def mute_state(self, partition, cycle):
        # the mute bits that a load at this cycle sees, or None where a change is open
        value = 0
        for change in self.mute_changes[partition]:
            if change.edge is not None:
                if cycle > change.edge:
                    value = change.new
                    continue
                break
            if cycle > change.last:
                value = change.new
                continue
            if cycle > change.first:
                return None
            break
        return value

    def sram_read(self, words, address, partition, kind):
        if words[address] is None:
            self.warn("read of unwritten %s word %d in partition %d" % (kind, address, partition))
            return 0
        return words[address]

    def set_config(self, config, frame, settled):
        if config != self.config:
            self.doubts.append(DoubtWindow(frame.cycle, int(settled) + 1))
        self.config = config
        self.weights_cache = None

    def check_quiet(self, frame, what):
        if self.last_accepted is not None and frame.cycle - self.last_accepted < SLOT_TO_OUTPUT + 2:
            self.warn("%s read on line %d while samples are in flight" % (what, frame.line))

    # whole program
    def run(self, commands, progress_every=0):
        for index, command in enumerate(commands):
            name = command.name
            if progress_every and index and index % progress_every == 0:
                self.log("model: %d of %d commands, cycle %d, %d outputs" % (index, len(commands), self.cycle, len(self.outputs)))
            if name == "cycle":
                payload = command.payload
                if self.mute_telemetry and payload & MARK_PROBE:
                    self.place_probe(command)
                self.clock(bool((payload >> 80) & 1), payload & ((1 << 80) - 1), bool((payload >> 81) & 1))
            elif name == "idle":
                self.idle(command.payload & 0xFFFFFFFF)
            elif name == "frame":
                self.frame(command)
            elif name == "wait_ring":
                self.wait_ring()
            elif name == "core_reset":
                self.core_reset(command.payload & 0xFFFF)
            elif name == "ring_reset":
                self.ring_reset(command.payload & 0xFFFF)
            elif name == "figures":
                pass
            elif name == "end":
                if index != len(commands) - 1:
                    self.warn("%d commands after END are ignored" % (len(commands) - 1 - index))
                break
        else:
            self.warn("program has no END")
        self.idle(self.readings.drain_cycles)
        self.finish()

    def note_unwritten(self):
        for partition, shape in sorted(self.datapath.unwritten):
            self.warn("partition %d allocates pulses of shape %d with unwritten words" % (partition, shape))

    def finish(self):
        self.note_unwritten()
        self.close_epoch()
        self.shadow = None
        self.check_epochs()
        for frame in self.frames:
            if frame.counter is not None:
                frame.value = self.counter_value(frame.counter, (frame.cycle, self.frames.index(frame)), frame.line)
        for partition, waiting in enumerate(self.pinned):
            if waiting is not None:
                self.open_counts.append("line %d: pinned mute write with no probe" % waiting[2])
        self.mark_doubts()
        self.apply_mute()

    def apply_mute(self):
        # clear each muted element's word, and leave the words next to a change unmuted
        for output in self.outputs:
            elements = list(output.elements)
            for partition, changes in enumerate(self.mute_changes):
                value = 0
                open_bits = 0
                for change in changes:
                    if output.cycle > change.last:
                        value = change.new
                        continue
                    if output.cycle > change.first:
                        open_bits = change.old ^ change.new
                    break
                for bit in range(2):
                    element = 2 * partition + bit
                    if open_bits >> bit & 1:
                        output.mute_open |= 1 << element
                        self.stats["mute_open"] += 1
                    elif value >> bit & 1:
                        elements[element] = (0, 0)
                        self.stats["muted"] += 1
            output.elements = tuple(elements)

    def mark_doubts(self):
        margin = self.readings.write_doubt_margin
        cycles = [o.port_cycle for o in self.outputs]
        marked = []
        for window in self.doubts:
            inside = [c for c in cycles if window.first <= c <= window.last]
            if inside:
                marked.append((min(inside) - margin, max(inside) + margin))
        for output in self.outputs:
            if any(first <= output.port_cycle <= last for first, last in marked):
                output.dont_compare = True

    def counter_value(self, counter, point, line=None):
        name, index = counter
        cycle = point[0]
        cleared = [c for c in self.clears.get(counter, []) + self.resets if c < point]
        since = max(cleared)[0] if cleared else None
        count = 0
        open_events = 0
        for number, (kind, element, iteration, port_cycle) in enumerate(self.events):
            if kind != name or (name in ("peak", "drop") and 2 * element + iteration != index):
                continue
            if port_cycle < cycle and (since is None or port_cycle >= since):
                # leave out a muted element's pulses
                if self.mute_telemetry and name in ("peak", "drop"):
                    state = self.mute_state(element // 2, self.loads[number])
                    if state is None:
                        open_events += 1
                        continue
                    if state >> (element % 2) & 1:
                        continue
                count += 1
        if open_events:
            self.open_counts.append("line %d: %d %ss of element %d, iteration %d, are loaded while a mute write may land"
                                    % (line, open_events, name, index // 2, index % 2 + 1))
        return min(count, COUNTER_MAX)

    # results
    def mismatches(self):
        found = []
        for frame in self.frames:
            if frame.expected_status != 0xFF and frame.expected_status != frame.status:
                found.append("line %d: status %d, program expects %d" % (frame.line, frame.status, frame.expected_status))
            if frame.compare and not frame.write and frame.status == 1 and frame.value != frame.data:
                found.append("line %d: node %d address 0x%04x reads 0x%x, program expects 0x%x" % (frame.line, frame.node, frame.address, frame.value, frame.data))
        found.extend(self.open_counts)
        return found

    def telemetry(self):
        counts = {}
        for kind, element, iteration, _ in self.events:
            key = (kind, element, iteration)
            counts[key] = counts.get(key, 0) + 1
        return counts


def write_expected(outputs, path):
    # the mute flags widen every word of the file by two digits
    digits = 51 if any(output.mute_open for output in outputs) else 49
    with open(path, "w") as handle:
        for output in outputs:
            handle.write("%0*x\n" % (digits, output.word()))


def summary(model):
    stats = model.stats
    telemetry = model.telemetry()
    lines = [
        "samples in %d, ignored %d, dropped %d, accepted %d, lost to resets %d, out %d, marked don't-compare %d"
        % (stats["samples_in"], stats["ignored"], stats["dropped"], stats["accepted"],
           stats["accepted"] - len(model.outputs), len(model.outputs),
           sum(o.dont_compare for o in model.outputs)),
        "early strobes %d, frames %d (%d refused)"
        % (sum(1 for e in model.events if e[0] == "early"), len(model.frames),
           sum(1 for f in model.frames if f.status == 2)),
    ]
    if stats["mute_writes"]:
        lines.append("mute writes %d, element words muted %d, left open for the bench %d"
                     % (stats["mute_writes"], stats["muted"], stats["mute_open"]))
    for iteration in range(ITERATIONS):
        peaks = [telemetry.get(("peak", e, iteration), 0) for e in range(ELEMENTS)]
        drops = [telemetry.get(("drop", e, iteration), 0) for e in range(ELEMENTS)]
        lines.append("iteration %d peaks per element %s" % (iteration + 1, peaks))
        lines.append("iteration %d drops per element %s" % (iteration + 1, drops))
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="Mountaineer-DBF reference model")
    parser.add_argument("program", help="program.hex of a test case")
    parser.add_argument("-o", "--output", required=True, help="expected.hex to write")
    parser.add_argument("--generators", type=int, default=1, help="GENERATORS of the partition")
    parser.add_argument("--release", choices=("1.0", "1.1", "1.3"), default="1.1",
                        help="1.0 has no mute register at 0x0204, 1.3 counts no telemetry of a muted element")
    parser.add_argument("--period-ns", type=float, default=CLK_NS, help="clk period of the bench run")
    args = parser.parse_args(argv)
    if not 0.0 < args.period_ns < RING_NS:
        print("model: FAIL clk period %g ns is not between 0 and the ring_clk period" % args.period_ns, flush=True)
        return 2

    # read and run the program
    print("model: reading %s" % args.program, flush=True)
    try:
        commands = read_program(args.program)
    except (OSError, ProgramError) as error:
        print("model: FAIL %s" % error, flush=True)
        return 2
    print("model: %d commands" % len(commands), flush=True)
    model = Model(args.generators, log=lambda text: print(text, flush=True), release=args.release,
                  period_ns=args.period_ns)
    model.run(commands, progress_every=max(1000, len(commands) // 10))

    # write expected outputs
    write_expected(model.outputs, args.output)
    print("model: wrote %d samples to %s" % (len(model.outputs), args.output), flush=True)
    for line in summary(model):
        print("model: " + line)
    for text, (cycle, count) in model.warnings.items():
        print("model: warning: %s (first at cycle %d, %d times)" % (text, cycle, count))
    mismatches = model.mismatches()
    for mismatch in mismatches:
        print("model: mismatch: " + mismatch)
    if mismatches:
        print("model: FAIL %d program checks disagree with the model" % len(mismatches))
        return 1
    print("model: done, %d warnings" % len(model.warnings))
    return 0


if __name__ == "__main__":
    sys.exit(main())
