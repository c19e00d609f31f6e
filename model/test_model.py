import cmath
import filecmp
import itertools
import math
import os
import random
import sys

import numpy
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import orvieto_model as model

RATE_NOM = 0xEEEEEF
QUARTER = 1 << 30
CASES_DIRECTORY = os.path.join(gen_cases.REPOSITORY, "tests", "cases")


def loaded_registers(**fields):
    writes = [(model.ADDRESS_SINE + 4 * i, word) for i, word in enumerate(model.sine_table())]
    for s in range(model.SLICES):
        for memory, word in enumerate(model.tap_words([16384, 0, 0, 0])[:2]):
            writes.append((model.ADDRESS_TAP_MEMORY[memory] + 4 * 64 * s, word))
    for name, value in fields.items():
        writes.append((getattr(model, "ADDRESS_" + name), value))
    return model.registers_from_writes(writes)


# READ POSITION AND TIMING LOOP

def test_read_position_known_values():
    assert model.read_position(0, RATE_NOM) == (0xEEEEEF, 0, 0xEEEE)
    assert model.read_position(0xEEEEEF, RATE_NOM) == (0xDDDDDE, 1, 0xDDDD)


def test_read_position_consumes_28_of_30():
    position = 0
    consumed = 0
    for _ in range(30):
        position, consume, _ = model.read_position(position, RATE_NOM)
        consumed += consume
    assert consumed == 28
    assert position == 2


def test_timing_loop_known_values():
    assert model.timing_loop(0, 2, RATE_NOM, 10, 3) == (16, 0xEEF6FF)
    assert model.timing_loop(0, -1, RATE_NOM, 10, 3) == (0xFFFFF8, 0xEEEAE7)


def test_timing_loop_wraps_at_24_bits():
    acc, rate = model.timing_loop(0xFFFFF0, 4, 0xFFFFFF, 0, 2)
    assert acc == 0
    assert rate == 3


# FARROW RESAMPLER

def test_farrow_known_value():
    # C1 2150, C2 2400, C3 -1550, T2 1625, T1 2962, T0 1481, r = -3200 + 3949
    assert model.farrow([100, -200, 300, 50], 0x8000) == 749


def test_farrow_dc_at_mu_zero_gives_16_h1():
    for level in (-2048, -1, 0, 5, 2047):
        assert model.farrow([level] * 4, 0) == 16 * level
    assert model.farrow([7, -300, 1999, 42], 0) == -4800


def test_farrow_interpolates_a_ramp():
    assert model.farrow([0, 10, 20, 30], 0x4000) == 200


def test_farrow_saturates():
    assert model.farrow([-2048, 2047, 2047, -2048], 0x8000) == 32767
    assert model.farrow([2047, -2048, -2048, 2047], 0x8000) == -32768


def test_resample_shifts_only_when_consumed():
    history = [(1, 2), (3, 4), (5, 6), (7, 8)]
    kept, sample = model.resample(history, 0, None, 0)
    assert kept == history and sample == (48, 64)
    shifted, sample = model.resample(history, 1, (9, 10), 0)
    assert shifted == [(3, 4), (5, 6), (7, 8), (9, 10)] and sample == (80, 96)


def test_empty_region_repeats_newest_sample():
    registers = loaded_registers(CTRL=model.CTRL_RUN)
    words = [[(100 + n, -50) for n in range(8)]] * model.SLICES
    trace = model.simulate(registers, words, 40)
    assert trace.resampled[0][-1] == (16 * 107, -800)


# ALIGNMENT DELAY

def test_alignment_delay():
    resampled = [(g + 1, -g - 1) for g in range(10)]
    aligned = [model.align(resampled, g, 3) for g in range(10)]
    assert aligned[:3] == [(0, 0)] * 3
    assert aligned[3:] == resampled[:7]


# NCO AND ROTATOR

def test_sine_table_known_words():
    table = model.sine_table()
    assert table[0] == 0x7FFF0000
    assert table[64] == 0x764130FB
    assert table[128] == 0x5A825A82
    assert len(table) == 256


def test_nco_wraps():
    assert model.nco(0xFFFFFFF0, 0x20, 0) == 0x10
    assert model.nco(0x100, 0x10, 0xFFFFFFF0) == 0x100


def test_rotator_known_values():
    table = model.sine_table()
    assert model.rotate((1000, -500), 0, table) == (1000, -500)
    assert model.rotate((1000, 0), 0x20000000, table) == (707, -707)
    assert model.rotate((1000, -500), 2 * QUARTER, table) == (-1000, 500)
    assert model.rotate((16384, -16384), 0, table) == (16384, -16383)


def test_rotator_quarter_turn():
    table = model.sine_table()
    assert model.rotate((1000, 0), QUARTER, table) == (0, -1000)
    assert model.rotate((0, 1000), QUARTER, table) == (1000, 0)


def test_rotator_keeps_magnitude():
    table = model.sine_table()
    sample = complex(20000, -13000)
    for step in range(1024):
        phase = step << 22
        y = complex(*model.rotate((20000, -13000), phase, table))
        assert abs(abs(y) - abs(sample)) < 2.5
        expected = sample * cmath.exp(-2j * math.pi * step / 1024)
        assert abs(y - expected) < 2.5


def test_rotator_saturates():
    table = model.sine_table()
    assert model.rotate((32767, 32767), 0x20000000, table) == (32767, 0)


# PILOT LOOPS

def test_pilot_loop_known_values():
    assert model.pilot_loop(0, (0, 16384), (16384, 0), 1, 15, 10, True) == (1 << 22, 0x08400000, 4096)
    assert model.pilot_loop(0, (0, -16384), (16384, 0), 1, 15, 10, True) == (0xFFC00000, 0xF7C00000, -4096)


def test_pilot_loop_holds_between_pilots():
    assert model.pilot_loop(1234, (0, 16384), (16384, 0), 0, 15, 10, True) == (1234, 1234, 0)
    assert model.pilot_loop(1234, (0, 16384), (16384, 0), 1, 15, 10, False) == (0, 0, 0)


def test_pilot_loop_sign_extends_a_small_error():
    acc, correction, error = model.pilot_loop(0, (1, 0), (0, 1), 1, 4, 2, True)
    assert error == -1
    assert acc == (1 << 32) - 4
    assert correction == (1 << 32) - 20


def test_pilot_loop_delay_is_two_frames():
    freq = 0x01000000
    registers = loaded_registers(CTRL=model.CTRL_RUN | model.CTRL_PLOOP_EN, PLOOP=0x0A0F)
    for s in range(model.SLICES):
        registers.write(model.ADDRESS_FREQ + 4 * s, freq)
    words = [[(1000, 0)] * 64, [(0, 1000)] * 64, [(1000, 0)] * 64, [(1000, 0)] * 64]
    pilot = [0] * 30
    pilot[20] = 1
    trace = model.simulate(registers, words, 30, pilot)
    steps = [(trace.phase[1][g] - (trace.phase[1][g - 1] if g else 0)) & model.MASK32 for g in range(30)]
    correction = trace.correction[1][20]
    assert trace.error[1][20] > 0
    assert steps[:22] == [freq] * 22
    assert steps[22] == (freq + correction) & model.MASK32
    assert trace.correction[1][21] == trace.integrator[1][20]
    assert all(value == 0 for value in trace.correction[0])


# EQUALIZER

EQUALIZER_HISTORY = [(1000, -2000), (500, 300), (-100, 0), (0, 7000)]
EQUALIZER_TAPS = [15400, 2600, -1700, 600]


def check_equalizer_known_answer(taps):
    assert model.equalize(EQUALIZER_HISTORY, taps) == (1030, -1576)


def test_equalizer_known_value():
    check_equalizer_known_answer(EQUALIZER_TAPS)


def test_equalizer_identity_and_saturation():
    assert model.equalize(EQUALIZER_HISTORY, [16384, 0, 0, 0]) == EQUALIZER_HISTORY[0]
    assert model.equalize([(30000, -30000)] * 4, [32767] * 4) == (32767, -32768)


def test_tap_table_from_registers_passes_known_answer():
    registers = loaded_registers()
    registers.write(model.ADDRESS_TAPSET + 8, 7)
    for memory, word in enumerate(model.tap_words(EQUALIZER_TAPS)[:2]):
        registers.write(model.ADDRESS_TAP_MEMORY[memory] + 4 * (64 * 2 + 7), word)
    check_equalizer_known_answer(registers.taps(2, count=len(EQUALIZER_TAPS)))


def test_wrong_tap_table_fails_known_answer():
    registers = loaded_registers()
    registers.write(model.ADDRESS_TAPSET + 8, 7)
    for memory, word in enumerate(model.tap_words(EQUALIZER_TAPS)[:2]):
        swapped = (word >> 16) | (word & 0xFFFF) << 16
        registers.write(model.ADDRESS_TAP_MEMORY[memory] + 4 * (64 * 2 + 7), swapped)
    with pytest.raises(AssertionError):
        check_equalizer_known_answer(registers.taps(2, count=len(EQUALIZER_TAPS)))


# COMBINER

def kaiser(n, length, beta):
    def bessel_i0(x):
        total, term, k = 1.0, 1.0, 1
        while term > 1e-12 * total:
            term *= (x / (2 * k)) ** 2
            total += term
            k += 1
        return total
    ratio = 2 * n / (length - 1) - 1
    return bessel_i0(beta * math.sqrt(1 - ratio * ratio)) / bessel_i0(beta)


def prototype_response(frequency):
    """Gain of one slice through the prototype at frequency MHz off its centre (1.0 at unity)."""
    return sum(p * cmath.exp(-2j * math.pi * frequency / 120 * (n - 15))
               for n, p in enumerate(model.PROTOTYPE)).real / 8192


def test_prototype_is_the_kaiser_windowed_sinc():
    assert len(model.PROTOTYPE) == 32 and model.PROTOTYPE[31] == 0
    for n in range(31):
        x = 0.2 * (n - 15)
        sinc = math.sin(math.pi * x) / (math.pi * x) if n != 15 else 1.0
        assert model.PROTOTYPE[n] == math.floor(2048 * 0.8 * sinc * kaiser(n, 31, 0.5) + 0.5)
    assert all(model.PROTOTYPE[15 + 5 * j] == 0 for j in (-3, -2, -1, 1, 2, 3))
    assert all(-2048 <= p < 2048 for p in model.PROTOTYPE)


def test_prototype_stopband_and_crossover():
    stopband = max(abs(prototype_response(14 + 0.05 * i)) for i in range(921))
    assert -23.0 < 20 * math.log10(stopband) < -22.5
    crossover = 20 * math.log10(2 * prototype_response(12.0))
    assert -0.3 < crossover < -0.2
    pair = [20 * math.log10(prototype_response(x) + prototype_response(x - 24)) for x in (10, 11, 12)]
    assert all(-0.7 < gain < 0.1 for gain in pair)


def test_transform_matches_the_complex_inverse_dft():
    rng = random.Random(7)
    for _ in range(200):
        z = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(model.SLICES)]
        v = model.inverse_dft(z)
        for r in range(5):
            exact = sum(complex(*z[s]) * cmath.exp(1j * math.pi * (2 * s - 3) * r / 5) for s in range(model.SLICES))
            assert abs(v[r][0] - exact.real) <= 3 and abs(v[r][1] - exact.imag) <= 3
    assert model.inverse_dft([(5, -7), (11, 13), (-17, 19), (23, -29)])[0] == (22, -4)


def test_transform_holds_four_full_scale_slices_in_19_bits():
    corners = [(i, q) for i in (-32768, 32767) for q in (-32768, 32767)] + [(32767, 0), (0, -32768)]
    largest = 0
    for z in itertools.product(corners, repeat=model.SLICES):
        for v_i, v_q in model.inverse_dft(list(z)):
            largest = max(largest, abs(v_i), abs(v_q))
    assert 131071 < largest <= 174120 < 262144
    v = model.inverse_dft([(32767, 0), (32767, -32767), (-32767, -32767), (-32767, 32767)])
    assert v[1] == (-31163, -163989)


def test_combiner_delay_counts_the_reference_tap():
    assert model.EQ_REFERENCE == (model.EQ_TAPS - 1) // 2
    assert model.COMBINER_DELAY == 4 * model.EQ_REFERENCE + 15
    if model.EQ_TAPS == 3:
        assert model.COMBINER_DELAY == 19


def test_combiner_puts_a_constant_slice_2_at_plus_12_mhz():
    z = [(0, 0), (0, 0), (4000, 0), (0, 0)]
    transforms = [model.inverse_dft(z)] * model.BRANCH_TAPS
    out = [complex(*model.combine(transforms, n)) for n in range(200, 240)]
    # The four branches differ slightly in gain, so the pattern repeats every 20 samples.
    for n in range(20):
        assert out[n + 20] == out[n]
    turn = sum(b * a.conjugate() for a, b in zip(out, out[1:]))
    assert abs(120 * cmath.phase(turn) / (2 * math.pi) - 12.0) < 0.01


def test_saturation_flag_at_the_range_limits():
    assert not model.saturated((32767, -32768))
    assert model.saturated((32768, 0))
    assert model.saturated((0, -32769))


def test_full_scale_corners_saturate_some_samples_only():
    z = [(32767, 0), (32767, -32767), (-32767, -32767), (-32767, 32767)]
    transforms = [model.inverse_dft(z)] * model.BRANCH_TAPS
    sums = [model.combiner_sums(transforms, n) for n in (200, 201, 202)]
    assert sums == [(-32822, -172717), (20500, -75116), (20284, 24175)]
    assert [model.saturated(pair) for pair in sums] == [True, True, False]
    assert [model.combine(transforms, n) for n in (200, 201, 202)] == [(-32768, -32768), (20500, -32768),
                                                                       (20284, 24175)]


def test_datapath_case_saturates_in_its_full_scale_stretch_only():
    _, _, _, trace = gen_cases.build("datapath")
    assert len(trace.saturated) == len(trace.output)
    flagged = [n for n, flag in enumerate(trace.saturated) if flag]
    assert flagged
    assert all(-32768 in trace.output[n] or 32767 in trace.output[n] for n in flagged)
    assert not any(trace.saturated[len(trace.output) // 2:])


# TUNER PLAN

# Tone gains of the tuner plan in dB (interface specification, section "Tuner plan")
PLAN_GAINS = {
    -49.60: -23.95, -46.10: -3.20, -36.20: 0.50, -25.95: -2.69, -24.00: -4.71, -22.40: -3.22, -11.75: 0.50,
    -2.30: -2.29, 0.00: -4.71, 2.15: -2.61, 12.30: 0.49, 21.65: -2.19, 24.00: -4.71, 26.20: -2.50,
    36.35: 0.49, 45.95: -2.84, 49.85: -27.59,
}
WINDOW = 2400
FULL_GAIN = 16 * gen_cases.PLAN_AMPLITUDE


def measured_spectrum(output):
    """Amplitude per 0.05 MHz bin of the last WINDOW output samples, bin 0 at 0 MHz."""
    samples = numpy.array([complex(*x) for x in output[-WINDOW:]])
    return numpy.abs(numpy.fft.fft(samples)) / WINDOW


def tone_bin(frequency):
    return round(frequency / 120 * WINDOW) % WINDOW


def check_tuner_plan(output):
    """Per-tone gain errors in dB and the largest other component in dB re a tone of 0 dB gain."""
    amplitude = measured_spectrum(output)
    errors = {}
    for frequency, gain in PLAN_GAINS.items():
        errors[frequency] = 20 * math.log10(amplitude[tone_bin(frequency)] / FULL_GAIN) - gain
    others = [a for b, a in enumerate(amplitude) if b not in {tone_bin(f) for f in PLAN_GAINS}]
    return errors, 20 * math.log10(max(others) / FULL_GAIN)


def test_tuner_plan_tones_leave_at_the_stated_gain():
    case, _, _, trace = gen_cases.build("datapath")
    assert tuple(PLAN_GAINS) == gen_cases.PLAN_TONES
    errors, worst = check_tuner_plan(trace.output)
    assert all(abs(error) < 0.3 for error in errors.values()), errors
    assert worst < -20.0


@pytest.mark.parametrize("shift", [-1, 1])
def test_tuner_plan_fails_with_a_delay_that_the_modulation_does_not_count(shift):
    case = gen_cases.datapath_case()
    moved = [0] * model.EQ_TAPS
    moved[model.EQ_REFERENCE + shift] = 16384
    tap_table = {key: moved for key in case["tap_table"]}
    registers = model.registers_from_writes(gen_cases.setting_writes(case["settings"], tap_table))
    trace = model.simulate(registers, case["inputs"], case["frames"])
    errors, _ = check_tuner_plan(trace.output)
    assert all(errors[crossover] < -0.5 for crossover in (-24.0, 0.0, 24.0)), errors


def test_tuner_plan_case_reaches_19_bits():
    _, _, _, trace = gen_cases.build("datapath")
    largest = 0
    for g in range(gen_cases.FULL_SCALE_COUNT):
        z = [trace.equalized[s][g] for s in range(model.SLICES)]
        largest = max(largest, max(abs(c) for v in model.inverse_dft(z) for c in v))
    assert largest > 131071


def farrow_tone(offset, frames=700):
    count = gen_cases.input_length(frames, RATE_NOM)
    words = gen_cases.tone_words(count, [(2000, offset / 28.0, 0.2)])
    history = [(0, 0)] * 4
    position = 0
    index = 0
    out = []
    for _ in range(frames):
        position, consume, mu = model.read_position(position, RATE_NOM)
        word = None
        if consume:
            word = words[index]
            index += 1
        history, sample = model.resample(history, consume, word, mu)
        out.append(complex(*sample))
    amplitude = numpy.abs(numpy.fft.fft(numpy.array(out[-600:]))) / 600
    tone = round(offset / 30 * 600) % 600
    gain = 20 * math.log10(amplitude[tone] / 32000)
    amplitude[tone] = 0
    return gain, 20 * math.log10(amplitude.max() / 32000) - gain


@pytest.mark.parametrize("offset, gain, image", [(8, -1.06, -22.7), (10, -2.32, -14.3), (12, -4.32, -6.9)])
def test_farrow_droop_and_images_near_the_slice_edge(offset, gain, image):
    measured_gain, measured_image = farrow_tone(offset)
    assert abs(measured_gain - gain) < 0.05
    assert abs(measured_image - image) < 0.2


# REGISTERS

def test_register_errors():
    registers = model.Registers()
    with pytest.raises(model.SlaveError):
        registers.write(model.ADDRESS_DELAY, 0)
    with pytest.raises(model.SlaveError):
        registers.write(model.ADDRESS_ID, 1)
    with pytest.raises(model.SlaveError):
        registers.write(0x024, 1)
    registers.write(model.ADDRESS_CTRL, model.CTRL_RUN)
    with pytest.raises(model.SlaveError):
        registers.write(model.ADDRESS_SINE, 0)


def test_tap_words():
    assert model.tap_words([1, -2, 3, -4]) == [0xFFFE0001, 0xFFFC0003, 0]
    assert model.tap_words([1, 2, 3, 4, -5]) == [0x00020001, 0x00040003, 0x0000FFFB]


# CASE FILES

def read_case_file(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == gen_cases.HEADER
    return lines[1:-1], lines[-1]


def test_case_files_are_current(tmp_path):
    for name in gen_cases.CASES:
        gen_cases.write_case(name, str(tmp_path / name))
        for file_name in ("regs.hex", "tuner.hex", "expect.hex", "pilot.hex"):
            committed = os.path.join(CASES_DIRECTORY, name, file_name)
            assert os.path.isfile(committed), committed
            assert filecmp.cmp(committed, str(tmp_path / name / file_name), shallow=False), committed


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_case_file_format(name):
    directory = os.path.join(CASES_DIRECTORY, name)
    regs, end = read_case_file(os.path.join(directory, "regs.hex"))
    assert end == "FFFFFFFFFFFF" and all(len(line) == 12 for line in regs)
    writes = [(int(line, 16) >> 32, int(line, 16) & model.MASK32) for line in regs]
    assert writes[:256] == [(model.ADDRESS_SINE + 4 * i, w) for i, w in enumerate(model.sine_table())]
    assert writes[-1][0] == model.ADDRESS_CTRL and writes[-1][1] & model.CTRL_RUN
    registers = model.registers_from_writes(writes)

    tuner, end = read_case_file(os.path.join(directory, "tuner.hex"))
    assert end == "FFFFFFFF" and all(len(line) == 8 for line in tuner)
    counts = [0] * model.SLICES
    for line in tuner:
        counts[int(line, 16) >> 24] += 1
    assert len(set(counts)) == 1

    expect, end = read_case_file(os.path.join(directory, "expect.hex"))
    assert end == "FFFFFFFFF" and all(len(line) == 9 and line[0] == "0" for line in expect)
    assert len(expect) >= gen_cases.MIN_OUTPUT_SAMPLES
    assert counts[0] * (1 << 24) > (len(expect) // 4) * registers.rate_nom

    pilot, end = read_case_file(os.path.join(directory, "pilot.hex"))
    assert end == "F" and set(pilot) <= {"0", "1"}
    assert len(pilot) == len(expect) // 4
    lead = registers.pilot_delay + gen_cases.STROBE_LEAD
    assert all(4 * g - lead >= 16 for g, flag in enumerate(pilot) if flag == "1")
    assert ("1" in pilot) == registers.ploop_en


def test_pilot_case_locks():
    case, _, _, trace = gen_cases.build("pilot")
    locked = gen_cases.lock_frame(trace, case["pilot"])
    assert locked is not None and locked < case["frames"] // 4


def test_tag_order_leaves_the_output_unchanged():
    datapath = os.path.join(CASES_DIRECTORY, "datapath")
    tagorder = os.path.join(CASES_DIRECTORY, "tagorder")
    assert filecmp.cmp(os.path.join(datapath, "expect.hex"), os.path.join(tagorder, "expect.hex"), shallow=False)
    words, _ = read_case_file(os.path.join(datapath, "tuner.hex"))
    shuffled, _ = read_case_file(os.path.join(tagorder, "tuner.hex"))
    assert words != shuffled
    for s in range(model.SLICES):
        assert [w for w in words if int(w, 16) >> 24 == s] == [w for w in shuffled if int(w, 16) >> 24 == s]
