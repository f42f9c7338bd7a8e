# Reference model known-answer tests

import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dbf_model as dbf


# Program words
def cycle_word(valid, beams=((0, 0),) * 4, dwell=0):
    data = 0
    for beam, (i, q) in enumerate(beams):
        data |= (((q & 0x3FF) << 10) | (i & 0x3FF)) << (20 * beam)
    return (0x01 << 120) | (dwell << 81) | (valid << 80) | data


def frame_word(hop, write, address, data, status=0xFF, compare=0):
    command = 0x80 if write else 0x00
    return (0x02 << 120) | (compare << 104) | (status << 96) | (hop << 88) | (command << 80) | (address << 64) | data


def idle_word(cycles):
    return (0x06 << 120) | cycles


def reset_word(cycles):
    return (0x04 << 120) | cycles


END_WORD = 0x0F << 120


def run_words(words, generators=2):
    model = dbf.Model(generators)
    model.run(dbf.parse_program(["%032x" % w for w in words]))
    return model


# Iteration driver
def run_iteration(streams, threshold, taps, generators=2, length=300):
    iteration = dbf.Iteration(generators)
    events = []
    outputs = ({}, {})
    for n in range(length):
        for element in range(2):
            x = streams[element].get(n, (0, 0))
            cycle = 2 * n + dbf.READINGS.decision_offsets[element]
            event = iteration.detect(element, n, cycle, x, True, threshold, taps)
            if event is not None:
                events.append((element, n) + event)
        for element in range(2):
            y = iteration.output(element, n - dbf.HALF_WINDOW)
            if y is not None:
                outputs[element][n - dbf.HALF_WINDOW] = y
    return events, outputs, iteration


def pulse(taps):
    shape = [0] * dbf.PULSE_TAPS
    for index, value in taps.items():
        shape[index] = value
    return tuple(shape)


# Beam input driver, release chosen so that cycle 1 is an even-phase cycle
def run_input(sample_cycles, strobes=(), release=-65, cycles=20):
    unit = dbf.BeamInput(release)
    taken = []
    dropped = []
    for cycle in range(cycles):
        sample = None
        if cycle in sample_cycles:
            sample = dbf.PortSample(cycle, (), cycle in strobes, None)
        slot, got, lost = unit.clock(cycle, sample)
        if got is not None:
            taken.append((got.cycle, got.slot, got.dwell))
        if lost is not None:
            dropped.append(lost.cycle)
    return taken, dropped


def test_gain_rounding():
    assert dbf.gain((-300, 77), (1024, 0)) == (-300, 77)
    assert dbf.gain((1, 0), (512, 0)) == (1, 0)
    assert dbf.gain((-1, 0), (512, 0)) == (0, 0)
    assert dbf.gain((3, 0), (-512, 0)) == (-1, 0)
    assert dbf.gain_coefficient(0x400) == (1024, 0)
    assert dbf.gain_coefficient((0xFFF << 12) | 0x400) == (1024, -1)


def test_gain_saturation():
    # 1023 * 2047 / 1024 = 2044.998, and the cross term is -2047 / 1024 = -1.999
    assert dbf.gain((511, -512), (2047, 2047)) == (511, -2)
    assert dbf.gain((-512, 511), (2047, 2047)) == (-512, -2)


def test_beamformer_rounding():
    zero = ((0, 0),) * 3
    assert dbf.beamformer(((1, 0),) + zero, ((1, 0),) + zero) == (0, 0)
    assert dbf.beamformer(((2, 0),) + zero, ((1, 0),) + zero) == (1, 0)
    assert dbf.beamformer(((-2, 0),) + zero, ((1, 0),) + zero) == (0, 0)
    assert dbf.beamformer(((100, 50),) + zero, ((64, -32),) + zero) == (2000, 0)
    assert dbf.beamformer(((511, 0),) * 4, ((127, 0),) * 4) == (32767, 0)
    assert dbf.beamformer(((-512, 0),) * 4, ((127, 0),) * 4) == (-32768, 0)
    assert dbf.weight_word(0x0180 << 16) == ((0, 0), (-128, 1), (0, 0), (0, 0))


def test_magnitude():
    assert dbf.magnitude((3, -4)) == 5
    assert dbf.magnitude((-3, 7)) == 8
    assert dbf.magnitude((1, 1)) == 1
    assert dbf.magnitude((-32768, 0)) == 32768
    assert dbf.magnitude((-32768, -32768)) == 49152


def test_r_table():
    assert len(dbf.R_TABLE) == 64
    assert dbf.R_TABLE[0] == 254
    assert dbf.R_TABLE[1] == 250
    assert dbf.R_TABLE[32] == 170
    assert dbf.R_TABLE[63] == 129
    assert all(a >= b for a, b in zip(dbf.R_TABLE, dbf.R_TABLE[1:]))


def test_scale_factor():
    assert dbf.scale_factor(32768, 16384) == 127
    assert dbf.scale_factor(49152, 16384) == 170
    assert dbf.scale_factor(1000, 0) == 255
    assert dbf.scale_factor(20000, 19999) == 0
    assert dbf.scale_factor(32768, 0) == 254

    # 66558 * 254 >> 16 is 257 before the limit
    assert dbf.scale_factor(33279, 0) == 255


def test_scale():
    assert dbf.scale((20000, 0), 127) == (9922, 0)
    assert dbf.scale((-32768, 0), 255) == (-32640, 0)


def test_isolated_peak():
    taps = pulse({63: -6554, 64: 32767, 65: -6554, 67: 16384})
    streams = ({10: (20000, 0), 13: (14000, 0)}, {})
    events, outputs, iteration = run_iteration(streams, 10000, taps)

    # q = 127 and s = 9922, the main lobe removes 4961 from sample 13
    assert events == [(0, 10, "peak", 0)]
    assert iteration.pulses[0].scale == (9922, 0)
    assert outputs[0][10] == (10078, 0)
    assert outputs[0][9] == (1985, 0)
    assert outputs[0][11] == (1985, 0)
    assert outputs[0][12] == (0, 0)
    assert outputs[0][13] == (9039, 0)
    assert outputs[1][10] == (0, 0)
    assert abs(dbf.magnitude(outputs[0][10]) - 10000) < 100


def test_sidelobe_saturates():
    taps = pulse({63: -6554, 64: 32767, 65: -6554})
    streams = ({10: (32767, 32767), 11: (30000, 30000)}, {})
    events, outputs, iteration = run_iteration(streams, 16384, taps)

    # q = 171 and s = 21887, the sidelobe adds 4378 to 30000
    assert events == [(0, 10, "peak", 0)]
    assert iteration.pulses[0].scale == (21887, 21887)
    assert outputs[0][11] == (32767, 32767)
    assert outputs[0][10] == (10881, 10881)
    assert outputs[0][9] == (4378, 4378)


def test_detector_path_saturates():
    iteration = dbf.Iteration()
    taps = pulse({67: -16384})
    iteration.recent[0].append(dbf.Pulse(0, 0, 0, (21887, 0), taps))
    assert iteration.corrected(0, 3, (32000, -5)) == (32767, -5)
    assert iteration.corrected(0, 2, (32000, -5)) == (32000, -5)


def test_allocation_blocks_two_samples():
    taps = pulse({64: 16384})
    streams = ({10: (5000, 0), 11: (5000, 0), 12: (5000, 0), 13: (5000, 0)}, {})
    events, _, _ = run_iteration(streams, 1000, taps)
    assert events == [(0, 10, "peak", 0), (0, 13, "peak", 1)]


def test_generator_exhaustion():
    taps = pulse({64: 16384})
    peak = (5000, 0)
    streams = ({0: peak, 3: peak, 131: peak}, {6: peak, 127: peak, 128: peak})
    events, outputs, _ = run_iteration(streams, 1000, taps)

    # decision cycles 0, 6, 13, 255, 257 and 262 against a 256-cycle busy time
    assert events == [
        (0, 0, "peak", 0),
        (0, 3, "peak", 1),
        (1, 6, "drop", None),
        (1, 127, "drop", None),
        (1, 128, "peak", 0),
        (0, 131, "peak", 1),
    ]
    assert outputs[1][6] == peak
    assert outputs[1][127] == peak


def test_generator_busy_boundary():
    taps = pulse({64: 16384})
    peak = (5000, 0)
    events, _, _ = run_iteration(({0: peak, 128: peak}, {}), 1000, taps, generators=1)
    assert events == [(0, 0, "peak", 0), (0, 128, "peak", 0)]
    events, _, _ = run_iteration(({0: peak, 127: peak}, {}), 1000, taps, generators=1)
    assert events == [(0, 0, "peak", 0), (0, 127, "drop", None)]
    events, _, _ = run_iteration(({0: peak}, {127: peak, 130: peak}), 1000, taps, generators=1)
    assert events == [(0, 0, "peak", 0), (1, 127, "drop", None), (1, 130, "peak", 0)]


def test_phase_slip_drops_nothing():
    taken, dropped = run_input({0, 2, 4, 7, 9, 11})
    assert dropped == []
    assert [(cycle, slot) for cycle, slot, _ in taken] == [(0, 1), (2, 3), (4, 5), (7, 9), (9, 11), (11, 13)]


def test_alternate_cycles_either_phase():
    for release in (-65, -64):
        taken, dropped = run_input(set(range(0, 16, 2)), release=release)
        assert dropped == []
        assert len(taken) == 8


def test_every_cycle_drops_every_second():
    taken, dropped = run_input(set(range(10)))
    assert [cycle for cycle, _, _ in taken] == [0, 1, 3, 5, 7, 9]
    assert dropped == [2, 4, 6, 8]
    assert [slot - cycle for cycle, slot, _ in taken] == [1, 2, 2, 2, 2, 2]


def test_strobe_of_dropped_sample_moves_on():
    taken, dropped = run_input(set(range(6)), strobes={2})
    assert dropped == [2, 4]
    assert [(cycle, dwell) for cycle, _, dwell in taken] == [(0, False), (1, False), (3, True), (5, False)]


def test_ignore_after_release():
    unit = dbf.BeamInput(release=100)
    assert not unit.accepting(99)
    assert not unit.accepting(163)
    assert unit.accepting(164)


def test_dwell_sequencer_early_strobes():
    table = (10, 11, 12, 13) + (0,) * 124
    sequencer = dbf.DwellSequencer()
    strobes = {0, 2, 4, 8, 9, 12}
    active = []
    early = []
    for index in range(14):
        dwell, is_early = sequencer.sample(index in strobes, table, 3)
        active.append(dwell)
        if is_early:
            early.append(index)
    assert active == [11, 11, 11, 11, 12, 12, 12, 12, 13, 13, 13, 13, 10, 10]
    assert early == [2, 9]
    assert sequencer.position == 0


def test_dwell_after_reset():
    sequencer = dbf.DwellSequencer()
    table = (5,) + (6,) * 127
    assert sequencer.sample(False, table, 0) == (0, False)
    assert sequencer.sample(True, table, 0) == (5, False)
    assert sequencer.sample(True, table, 0) == (5, True)


def setup_words(weights):
    words = [reset_word(50), idle_word(100)]
    for partition in range(dbf.PARTITIONS):
        for address, word in weights.items():
            words.append(frame_word(partition + 1, 1, address, word))
    return words


def test_model_strobe_on_dropped_sample():
    # dwell 0 weighs beam 0 by 0.5 (output 160), dwell 1 by 0.25 (output 80)
    words = setup_words({0: 64, 1: 64, 2: 32, 3: 32})
    words += [frame_word(0, 1, 0x0001, 1), frame_word(0, 1, 0x0080, 1), idle_word(3000)]

    # release at cycle 53, so cycle 3100 arrives before an even-phase cycle
    beams = ((160, 0),) + ((0, 0),) * 3
    for cycle in range(3100, 3106):
        words.append(cycle_word(1, beams, dwell=int(cycle == 3102)))
    words += [idle_word(1000)]
    words += [frame_word(0, 0, 0x0220, 2, status=1, compare=1)]
    words += [frame_word(0, 0, 0x0221, 0, status=1, compare=1)]
    words += [frame_word(0, 0, 0x0081, 1, status=1, compare=1), END_WORD]
    model = run_words(words)

    assert model.stats["dropped"] == 2
    assert [o.port_cycle for o in model.outputs] == [3100, 3101, 3103, 3105]
    assert [o.cycle - o.port_cycle for o in model.outputs] == [285, 286, 286, 286]
    assert [o.elements[0] for o in model.outputs] == [(160, 0), (160, 0), (80, 0), (80, 0)]
    assert all(o.elements[7] == o.elements[0] for o in model.outputs)
    assert not any(o.dont_compare for o in model.outputs)
    assert model.mismatches() == []


def test_model_counts_peaks_and_resets():
    words = setup_words({0: 127, 1: 127})
    for partition in range(dbf.PARTITIONS):
        words.append(frame_word(partition + 1, 1, 0x0110, 16384))
        words.append(frame_word(partition + 1, 1, 0x0200, 8000))
        words.append(frame_word(partition + 1, 1, 0x0201, 8000))
    words.append(idle_word(3000))

    # 15875 peaks in iteration 1 and leaves 11968, which peaks again in iteration 2
    beams = ((500, 0),) * 4
    words += [cycle_word(1, beams), idle_word(1000)]
    words += [frame_word(1, 0, 0x0200, 8000, status=1, compare=1)]
    words += [frame_word(0, 0, 0x0200, 1, status=1, compare=1)]
    words += [frame_word(0, 0, 0x0201, 1, status=1, compare=1)]
    words += [frame_word(0, 0, 0x020F, 1, status=1, compare=1)]
    words += [frame_word(0, 1, 0x0200, 0), frame_word(0, 0, 0x0200, 0, status=1, compare=1)]

    # a core reset restores the threshold and keeps the SRAM
    words += [reset_word(50), frame_word(1, 0, 0x0200, 0, status=2)]
    words += [idle_word(200), frame_word(1, 0, 0x0200, 0x1FFFF, status=1, compare=1)]
    words += [frame_word(1, 0, 0x0110, 16384, status=1, compare=1)]
    words += [frame_word(0, 0, 0x0100, 0x400, status=1, compare=1), END_WORD]
    model = run_words(words)

    assert model.mismatches() == []
    assert len(model.outputs) == 1
    telemetry = model.telemetry()
    assert telemetry == {("peak", e, 0): 1 for e in range(8)} | {("peak", e, 1): 1 for e in range(8)}


def test_expected_file_format(tmp_path):
    words = setup_words({0: 64, 1: 32}) + [idle_word(3000)]
    words += [cycle_word(1, ((100, -100),) + ((0, 0),) * 3), END_WORD]
    program = tmp_path / "program.hex"
    expected = tmp_path / "expected.hex"
    program.write_text("".join("%032x\n" % w for w in words))
    assert dbf.main([str(program), "-o", str(expected)]) == 0

    # element 0 is (100, -100) and element 1 is (50, -50)
    lines = expected.read_text().splitlines()
    assert len(lines) == 1
    assert len(lines[0]) == 49
    word = int(lines[0], 16)
    assert word >> 192 == 0
    assert word & 0xFFFFFF == (0xF9C << 12) | 0x064
    assert (word >> 24) & 0xFFFFFF == (0xFCE << 12) | 0x032


def test_bad_program_line():
    with pytest.raises(dbf.ProgramError):
        dbf.parse_program(["01000000000000000000000000000000", "zz"])
    with pytest.raises(dbf.ProgramError):
        dbf.parse_program(["08000000000000000000000000000000"])


def test_core_reset_in_mid_traffic():
    words = setup_words({0: 64, 1: 64}) + [idle_word(3000)]
    beams = ((100, 0),) + ((0, 0),) * 3
    for _ in range(200):
        words += [cycle_word(1, beams), cycle_word(0)]

    # outputs from cycle 3503 on are lost, then the reset ends at 3553 and 64 cycles pass
    words += [reset_word(50), idle_word(200)]
    for _ in range(10):
        words += [cycle_word(1, beams), cycle_word(0)]
    words.append(END_WORD)
    model = run_words(words)

    cycles = [o.port_cycle for o in model.outputs]
    assert cycles == list(range(3100, 3217, 2)) + list(range(3700, 3719, 2))
    assert all(o.elements[0] == (100, 0) for o in model.outputs)
    assert model.warnings == {}


def test_pulse_shape_write_blackout():
    words = setup_words({0: 127, 1: 127})
    for partition in range(dbf.PARTITIONS):
        words.append(frame_word(partition + 1, 1, 0x0110, 16384))
        words.append(frame_word(partition + 1, 1, 0x0200, 8000))
        words.append(frame_word(partition + 1, 1, 0x0201, 8000))
    words.append(idle_word(3000))

    # peaks at 3100, 3120 and 3900 around shape writes queued from 3110
    beams = ((500, 0),) * 4
    words += [cycle_word(1, beams), idle_word(9)]
    words += [frame_word(p + 1, 1, 0x0202, 1) for p in range(dbf.PARTITIONS)]
    words += [idle_word(10), cycle_word(1, beams), idle_word(779), cycle_word(1, beams), END_WORD]
    model = run_words(words)

    assert [o.port_cycle for o in model.outputs] == [3100, 3120, 3900]
    # iteration 2 is not blanked, but both elements took its generators at 3100
    iteration1 = sorted((c, kind) for kind, e, i, c in model.events if e == 0 and i == 0)
    iteration2 = sorted((c, kind) for kind, e, i, c in model.events if e == 0 and i == 1)
    assert iteration1 == [(3100, "peak"), (3900, "peak")]
    assert iteration2 == [(3100, "peak"), (3120, "drop"), (3900, "peak")]
    assert [o.dont_compare for o in model.outputs] == [True, True, False]
    assert any("pulse shape write" in text for text in model.warnings)


def test_unknown_phase_is_checked():
    # after WAIT_RING the phase is unknown, and a burst of a, b, b takes a and b under both
    words = setup_words({0: 64, 1: 64}) + [0x03 << 120]
    first = cycle_word(1, ((100, 0),) + ((0, 0),) * 3)
    second = cycle_word(1, ((50, 0),) + ((0, 0),) * 3)
    burst = [first, second, second] + [cycle_word(0)] * 2
    model = run_words(words + burst * 4 + [END_WORD])
    assert model.warnings == {}
    assert [o.elements[0] for o in model.outputs] == [(100, 0), (50, 0)] * 4

    model = run_words(words + ([first, second] + [cycle_word(0)] * 2) * 4 + [END_WORD])
    assert any("unknown phase" in text for text in model.warnings)


# Element mute
def ring_reset_word(cycles):
    return (0x05 << 120) | cycles


def mute_traffic(mute_words, count=60):
    # weights of 0.5 on beam 0 for every element, and a peak on every element at sample 20
    words = setup_words({0: 64, 1: 64})
    for partition in range(dbf.PARTITIONS):
        words.append(frame_word(partition + 1, 1, 0x0110, 16384))
        words.append(frame_word(partition + 1, 1, 0x0200, 6000))
    words += mute_words + [idle_word(3000)]
    for index in range(count):
        level = 500 if index == 20 else 100 + index
        words += [cycle_word(1, ((level, 0),) * 4), cycle_word(0)]
    return words + [idle_word(1000), END_WORD]


def test_mute_register_map():
    words = setup_words({}) + [idle_word(3000)]
    words += [frame_word(2, 1, 0x0204, 0xFFFF_FFFF_FFFF_FFFF)]
    words += [frame_word(2, 0, 0x0204, 3, status=1, compare=1)]
    words += [frame_word(1, 0, 0x0204, 0, status=1, compare=1)]
    words += [frame_word(3, 1, 0x0204, 2), frame_word(3, 0, 0x0204, 2, status=1, compare=1)]

    # the ring reset keeps the mute, the core reset clears it
    words += [idle_word(200), ring_reset_word(8), idle_word(400)]
    words += [frame_word(2, 0, 0x0204, 3, status=1, compare=1)]
    words += [reset_word(50), idle_word(200)]
    words += [frame_word(2, 0, 0x0204, 0, status=1, compare=1)]
    words += [frame_word(3, 0, 0x0204, 0, status=1, compare=1), END_WORD]
    assert run_words(words).mismatches() == []

    # in release 1.0 the address is unlisted
    model = dbf.Model(2, release="1.0")
    model.run(dbf.parse_program(["%032x" % w for w in words]))
    assert [f.value for f in model.frames if not f.write and f.address == 0x0204] == [0] * 6


def test_mute_clears_its_element_only():
    plain = run_words(mute_traffic([]))
    muted = run_words(mute_traffic([frame_word(1, 1, 0x0204, 2), frame_word(4, 1, 0x0204, 1)]))
    assert len(muted.outputs) == len(plain.outputs) == 60
    for a, b in zip(plain.outputs, muted.outputs):
        assert (b.port_cycle, b.cycle, b.mute_open) == (a.port_cycle, a.cycle, 0)
        for e in range(dbf.ELEMENTS):
            assert b.elements[e] == ((0, 0) if e in (1, 6) else a.elements[e])

    # the peaks of the muted elements are still detected, cancelled and counted
    assert muted.events == plain.events
    assert muted.telemetry()[("peak", 1, 0)] == 1
    assert plain.outputs[20].elements[1] != (500, 0)


def test_mute_change_in_mid_traffic():
    words = setup_words({0: 64, 1: 64}) + [idle_word(3000)]
    beams = ((100, 0),) + ((0, 0),) * 3
    for index in range(300):
        if index == 100:
            words.append(frame_word(4, 1, 0x0204, 1))
        words += [cycle_word(1, beams), cycle_word(0)]
    words.append(END_WORD)
    model = run_words(words)
    assert model.warnings == {}

    # the write is issued at cycle 3300 and node 4 raises the request 20.5 ring periods later
    request = 3300 + 20.5 * dbf.RING_PERIOD
    states = []
    for output in model.outputs:
        assert output.elements[7] == (100, 0)
        if output.mute_open:
            assert output.mute_open == 1 << 6
            assert output.elements[6] == (100, 0)
            assert request + 1 < output.cycle <= request + dbf.RING_PERIOD + 6
            states.append("open")
        else:
            states.append("muted" if output.elements[6] == (0, 0) else "plain")
    first = states.index("open")
    last = len(states) - 1 - states[::-1].index("open")
    assert set(states[:first]) == {"plain"}
    assert set(states[first:last + 1]) == {"open"}
    assert set(states[last + 1:]) == {"muted"}
    assert 5 <= last - first + 1 <= 6


def test_expected_file_with_open_mute(tmp_path):
    words = setup_words({0: 64, 1: 32}) + [idle_word(3000)]
    beams = ((100, -100),) + ((0, 0),) * 3
    for index in range(200):
        if index == 150:
            words.append(frame_word(1, 1, 0x0204, 1))
        words += [cycle_word(1, beams), cycle_word(0)]
    program = tmp_path / "program.hex"
    expected = tmp_path / "expected.hex"
    program.write_text("".join("%032x\n" % w for w in words + [END_WORD]))
    assert dbf.main([str(program), "-o", str(expected)]) == 0

    # open words carry element 0 unmuted with bit 196 set, and every line has 51 digits
    lines = expected.read_text().splitlines()
    assert len(lines) == 200
    assert {len(line) for line in lines} == {51}
    words = [int(line, 16) for line in lines]
    opened = [w for w in words if w >> 196]
    assert opened and all(w >> 196 == 1 and w & 0xFFFFFF == (0xF9C << 12) | 0x064 for w in opened)
    assert words[0] & 0xFFFFFF == (0xF9C << 12) | 0x064
    assert words[-1] & 0xFFFFFF == 0
    assert all((w >> 24) & 0xFFFFFF == (0xFCE << 12) | 0x032 for w in words)


# Release 1.3: a muted element's telemetry
def run_release(words, release, generators=2):
    model = dbf.Model(generators, release=release)
    model.run(dbf.parse_program(["%032x" % w for w in words]))
    return model


def read_values(model):
    return [f.value for f in model.frames if f.node == 0 and not f.write]


def test_muted_telemetry_not_counted():
    reads = [frame_word(0, 0, 0x0200 + 2 * e, 0, status=1) for e in range(dbf.ELEMENTS)]
    words = mute_traffic([frame_word(1, 1, 0x0204, 2), frame_word(4, 1, 0x0204, 1)])
    words = words[:-1] + reads + [END_WORD]
    old = run_release(words, "1.1")
    new = run_release(words, "1.3")
    assert read_values(old) == [1] * 8
    assert read_values(new) == [1, 0, 1, 1, 1, 1, 0, 1]

    # the peaks are still detected and cancelled, and the words are those of release 1.1
    assert new.events == old.events
    assert [o.elements for o in new.outputs] == [o.elements for o in old.outputs]
    assert new.mismatches() == []


def test_muted_telemetry_cleared_by_core_reset():
    words = mute_traffic([frame_word(1, 1, 0x0204, 3)])[:-1]
    words += [reset_word(50), idle_word(200)]
    for partition in range(dbf.PARTITIONS):
        words.append(frame_word(partition + 1, 1, 0x0200, 6000))
    words.append(idle_word(3000))
    for index in range(60):
        level = 500 if index == 20 else 100 + index
        words += [cycle_word(1, ((level, 0),) * 4), cycle_word(0)]
    words += [idle_word(1000), frame_word(0, 0, 0x0200, 0, status=1), frame_word(0, 0, 0x0202, 0, status=1), END_WORD]
    assert read_values(run_release(words, "1.3")) == [1, 1]


def probe_program(offset, value, element=0):
    # a pinned write of value to node 1, then a probe with a peak on every element
    words = mute_traffic([])[:-2] + [idle_word(3000)]
    words.append(frame_word(1, 1, 0x0204, value) | dbf.FRAME_PIN)
    probe = cycle_word(1, ((500, 0),) * 4) | dbf.MARK_PROBE | (offset + 1) << dbf.PROBE_OFFSET_SHIFT
    if element:
        probe |= dbf.PROBE_ELEMENT
    words += [probe, idle_word(1000)]
    words += [frame_word(0, 0, 0x0200, 0, status=1), frame_word(0, 0, 0x0202, 0, status=1), END_WORD]
    return words


def test_pinned_write_offsets():
    for offset in (-1, 0, 1):
        model = run_release(probe_program(offset, 1), "1.3")
        assert model.mismatches() == []
        change = model.mute_changes[0][-1]
        pulses = [model.loads[i] for i, e in enumerate(model.events) if e[1] == 0 and e[2] == 0]
        assert pulses[-1] == change.edge + offset

        # the pulse follows the old value up to the edge that writes the register, after the
        # peak that the traffic has on every element
        assert read_values(model) == [1 + int(offset < 1), 2]

    # Element 2k + 1's bit set with element 2k's pulse at the edge, so element 2k + 1's pulse
    # of that sample falls one edge later and is not counted, then cleared at offset
    for offset in (-1, 0, 1):
        words = probe_program(offset, 0, element=1)
        words.insert(len(words) - 6, frame_word(1, 1, 0x0204, 2) | dbf.FRAME_PIN)
        words.insert(len(words) - 6, cycle_word(1, ((500, 0),) * 4) | dbf.MARK_PROBE | 1 << dbf.PROBE_OFFSET_SHIFT)
        words.insert(len(words) - 6, idle_word(1000))
        model = run_release(words, "1.3")
        assert model.mismatches() == []
        assert read_values(model) == [3, 1 + int(offset == 1)]


def test_open_telemetry_is_a_mismatch():
    # drops on every sample, with a mute write landing among their pulses
    words = setup_words({0: 64, 1: 64})
    for partition in range(dbf.PARTITIONS):
        words.append(frame_word(partition + 1, 1, 0x0110, 16384))
        words.append(frame_word(partition + 1, 1, 0x0200, 6000))
    words.append(idle_word(3000))
    for index in range(300):
        if index == 100:
            words.append(frame_word(4, 1, 0x0204, 1))
        words += [cycle_word(1, ((500, 0),) * 4), cycle_word(0)]
    words += [idle_word(1000), frame_word(0, 0, 0x0210 + 12, 0, status=1), END_WORD]
    assert run_release(words, "1.1").mismatches() == []
    found = run_release(words, "1.3").mismatches()
    assert len(found) == 1 and "may land" in found[0]


# Clock period as an input
def test_period_sets_ring_cycle_and_minimum_reset():
    assert dbf.ring_period(7.299) == pytest.approx(5.48, abs=1e-3)
    assert dbf.ring_period(6.666) == pytest.approx(6.0, abs=1e-3)
    assert dbf.ring_period(6.5) == pytest.approx(6.1538, abs=1e-4)
    assert dbf.min_reset_cycles(7.299) == 44
    assert dbf.min_reset_cycles(6.666) == 48
    assert dbf.min_reset_cycles(1000.0 / 150.0) == 48
    assert dbf.min_reset_cycles(6.5) == 50


def test_mute_change_follows_the_period(tmp_path):
    words = setup_words({0: 64, 1: 64}) + [idle_word(3000)]
    beams = ((100, 0),) + ((0, 0),) * 3
    for index in range(300):
        if index == 100:
            words.append(frame_word(4, 1, 0x0204, 1))
        words += [cycle_word(1, beams), cycle_word(0)]
    words.append(END_WORD)
    lines = ["%032x" % w for w in words]

    # node 4 raises the request 20.5 ring periods after the write is issued at cycle 3300
    spans = {}
    for period in (7.299, 6.666, 6.5):
        model = dbf.Model(2, period_ns=period)
        model.run(dbf.parse_program(lines))
        assert model.warnings == {}
        request = 3300 + 20.5 * 40.0 / period
        opened = [o.cycle for o in model.outputs if o.mute_open]
        assert request + 1 < min(opened) and max(opened) <= request + 40.0 / period + 6
        spans[period] = (min(opened), max(opened))
    assert spans[6.666][0] - spans[7.299][0] >= 10

    # the command line takes the period too
    program = tmp_path / "program.hex"
    expected = tmp_path / "expected.hex"
    program.write_text("".join(line + "\n" for line in lines))
    assert dbf.main([str(program), "-o", str(expected), "--period-ns", "6.666"]) == 0
    assert dbf.main([str(program), "-o", str(expected), "--period-ns", "45"]) == 2
