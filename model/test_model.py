import filecmp
import math
import os
import random
import sys

import numpy
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cf_model
import gen_cases
import gen_coef
import gen_edge_cases

CASES = gen_coef.CASES


@pytest.fixture(scope="module")
def base_table():
    return gen_coef.projection_table("base")


def tone_angle(a, b):
    return (math.atan2(b, a) / (2 * math.pi) * 65536) % 65536


def angle_error(theta, a, b):
    return (theta - tone_angle(a, b) + 32768) % 65536 - 32768


# estimator steps

def test_correlations_by_hand():
    pixel = [(1, 2), (3, -1)] + [(0, 0)] * 6
    assert cf_model.correlations(pixel) == (15, 1, -7, 23)


def test_correlations_extremes():
    low = [(-32768, -32768)] * 8
    assert cf_model.correlations(low) == (1 << 34, 14 * (1 << 30), 0, 0)
    alternating = [(-32768, -32768), (32767, 32767)] * 4
    r0, r1_real, r1_imag, diff = cf_model.correlations(alternating)
    assert r1_real == -14 * 32768 * 32767 and r1_imag == 0
    assert diff == 14 * 65535 ** 2


def test_clutter_bin():
    assert cf_model.clutter_bin(15, 23, (0x0080, 0x00A6, 0x00A7)) == 2
    assert cf_model.clutter_bin(1, 256, (1, 2, 0)) == 2
    assert cf_model.clutter_bin(5, 0, (0xFFFF, 0xFFFF, 0xFFFF)) == 3
    assert cf_model.clutter_bin(0, 0, (0xFFFF, 0xFFFF, 0xFFFF)) == 3
    assert cf_model.clutter_bin(1, 256, (0x10001, 0x10002, 0x20000)) == 2


def test_normalise():
    assert cf_model.normalise(1, 0) == (16384, 0)
    assert cf_model.normalise(-1, 0) == (-16384, 0)
    assert cf_model.normalise(16389, -7) == (16389, -7)
    assert cf_model.normalise(8192, 3) == (16384, 6)
    assert cf_model.normalise(1 << 20, -3) == (16384, -1)
    assert cf_model.normalise((1 << 35) - 1, 0) == (32767, 0)
    assert cf_model.normalise(-(1 << 35), 5) == (-16384, 0)
    assert cf_model.normalise(0, -(1 << 15)) == (0, -16384)


def test_cordic_trace_by_hand():
    trace = []
    theta = cf_model.cordic_angle(-16384, 0, trace)
    assert trace == [
        (16384, -16384, 40960),
        (24576, -8192, 36124),
        (26624, -2048, 33569),
        (26880, 1280, 32272),
        (26960, -400, 32923),
        (26973, 442, 32597),
        (26979, 21, 32760),
        (26979, -189, 32841),
    ]
    assert theta == 32841


def test_cordic_zero_vector():
    assert cf_model.cordic_angle(0, 0) == 0


def test_velocity_bin():
    assert [cf_model.velocity_bin(t) for t in (0, 0x07FF, 0x0800, 0x7FFF, 0xF800, 0xFFFF)] == [0, 0, 0, 7, 15, 15]
    rounded = [cf_model.velocity_bin(t, True) for t in (0, 0x07FF, 0x0800, 0x7FFF, 0xF800, 0xFFFF)]
    assert rounded == [0, 0, 1, 8, 0, 0]


def test_cordic_against_atan2():
    rng = random.Random(7)
    bound = 90
    checked = 0
    for _ in range(20000):
        bits = rng.randint(1, 35)
        a = rng.randint(-(1 << bits) + 1, (1 << bits) - 1)
        b = rng.randint(-(1 << bits) + 1, (1 << bits) - 1)
        if a == 0 and b == 0:
            continue
        theta = cf_model.cordic_angle(a, b)
        assert abs(angle_error(theta, a, b)) <= bound, (a, b, theta)
        exact = tone_angle(a, b)
        edge_distance = min(exact % 4096, 4096 - exact % 4096)
        if edge_distance > bound:
            assert cf_model.velocity_bin(theta) == int(exact) >> 12
            checked += 1
    assert checked > 17000


def test_estimate_of_tones():
    rounding = cf_model.Settings(vel_round=True)
    for vel_bin in range(16):
        low = gen_cases.tone(20000.0, (vel_bin + 0.25) / 16.0)
        high = gen_cases.tone(20000.0, (vel_bin + 0.75) / 16.0)
        assert cf_model.estimate(low).vel_bin == vel_bin
        assert cf_model.estimate(high).vel_bin == vel_bin
        assert cf_model.estimate(low, rounding).vel_bin == vel_bin
        assert cf_model.estimate(high, rounding).vel_bin == (vel_bin + 1) % 16


# lane

def test_lane_identity_gives_energy():
    identity = [[(1024 if r == c else 0, 0) for c in range(8)] for r in range(8)]
    pixel = [(3, -4), (100, 7), (-32768, 32767), (0, 0), (1, 1), (-5, 0), (0, -9), (12, 12)]
    total = cf_model.power_sum(cf_model.row_outputs(pixel, identity))
    assert total == cf_model.correlations(pixel)[0]


def test_lane_floor_and_imaginary():
    matrix = [[(0, 0)] * 8 for _ in range(8)]
    matrix[0][0] = (1, 0)
    matrix[1][1] = (0, 1)
    matrix[2][2] = (-2048, 2047)
    pixel = [(-1, 1023), (-1024, -1025), (32767, -32768)] + [(0, 0)] * 5
    outputs = cf_model.row_outputs(pixel, matrix)
    assert outputs[0] == (-1, 1023)
    assert outputs[1] == (1025, -1024)
    assert outputs[2] == (-2048 * 32767 + 2047 * 32768, 2048 * 32768 + 2047 * 32767)
    assert (outputs[2][0] >> 10, outputs[2][1] >> 10) == (-30, 131038)
    total = cf_model.power_sum(outputs)
    assert total == 1 + 2 + 30 ** 2 + 131038 ** 2


def test_power_shift_and_saturation():
    assert cf_model.scale_power(1 << 24, 0) == cf_model.POWER_MAX
    assert cf_model.scale_power((1 << 24) - 1, 0) == (1 << 24) - 1
    assert cf_model.scale_power((1 << 40) + 12345, 16) == cf_model.POWER_MAX
    assert cf_model.scale_power((1 << 40) - 1, 16) == (1 << 24) - 1
    assert cf_model.scale_power((1 << 46) + (1 << 45), 31) == 3 << 14
    assert cf_model.scale_power(65535, 16) == 0


def test_lane_maximum_fits():
    matrix = [[(-2048, -2048)] * 8 for _ in range(8)]
    pixel = [(-32768, 32767)] * 8
    total = cf_model.power_sum(cf_model.row_outputs(pixel, matrix))
    assert total < 1 << 47


def test_output_word_fields():
    word = cf_model.output_word(0x123456, 5, 2, True, False)
    assert word == 0x65123456
    assert cf_model.decode_word(0x9F000001) == {"last": 1, "first": 0, "cb_bin": 1, "vel_bin": 15, "power": 1}


def test_row_and_beat_packing():
    row = [(-2048, 2047), (1, -1), (0, 0), (896, -377), (-1, 0), (0, -1), (2047, -2048), (5, 6)]
    word = cf_model.pack_row(row)
    assert word & 0xFFFFFF == 0x7FF800
    assert (word >> 24) & 0xFFFFFF == 0xFFF001
    assert cf_model.unpack_row(word) == row
    beat = cf_model.pack_beat((1, -2), (-32768, 32767))
    assert beat == 0x7FFF8000FFFE0001
    assert cf_model.unpack_beat(beat) == [(1, -2), (-32768, 32767)]


def test_first_and_last_flags(base_table):
    firings = [[(p, -p) for p in range(512)] for _ in range(8)]
    words = cf_model.filter_segment(firings, base_table)
    flags = [(word >> 30) & 3 for word in words]
    assert flags[0] == 1 and flags[511] == 2 and set(flags[1:511]) == {0}


def test_settings_from_registers():
    base = cf_model.Settings.from_registers(0x00011F01, 0x10400, 0x1000, 0x4000)
    assert base == cf_model.Settings((0x0400, 0x1000, 0x4000), 31, False)
    eco = cf_model.Settings.from_registers(0x00011001, 0x0400, 0x1000, 0x4000, eco=True)
    assert eco.vel_round and eco.out_shift == 16


# projection table

def numpy_projection(cb_bin, vel_bin, centre_offset=0.5):
    n = numpy.arange(8)
    frequency = (vel_bin + centre_offset) / 16
    basis = numpy.stack([numpy.exp(2j * numpy.pi * frequency * n) * (n - 3.5) ** k for k in range(cb_bin + 1)], axis=1)
    q, _ = numpy.linalg.qr(basis)
    return numpy.eye(8) - q @ q.conj().T


@pytest.mark.parametrize("name, offset", [("base", 0.5), ("round", 0.0)])
def test_table_matches_qr(name, offset):
    table = gen_coef.projection_table(name)
    for m in range(64):
        exact = 1024 * numpy_projection(m >> 4, m & 15, offset)
        quantised = numpy.array([[complex(*value) for value in row] for row in table[m]])
        assert numpy.max(numpy.abs(exact.real - quantised.real)) <= 0.5 + 1e-9
        assert numpy.max(numpy.abs(exact.imag - quantised.imag)) <= 0.5 + 1e-9
        assert numpy.array_equal(quantised, quantised.conj().T)


def test_projection_removes_clutter(base_table):
    n = numpy.arange(8)
    for m in range(64):
        cb_bin, vel_bin = m >> 4, m & 15
        matrix = numpy.array([[complex(*value) for value in row] for row in base_table[m]]) / 1024
        assert numpy.max(numpy.abs(matrix @ matrix - matrix)) < 1.0 / 1024
        for k in range(cb_bin + 1):
            clutter = numpy.exp(2j * numpy.pi * (vel_bin + 0.5) / 16 * n) * (n - 3.5) ** k
            residual = numpy.linalg.norm(matrix @ clutter) / numpy.linalg.norm(clutter)
            assert residual < 10 ** (-50 / 20)


def test_bit_exact_clutter_removal(base_table):
    clutter = gen_cases.tone(30000.0, 0.5 / 16)
    matrix = base_table[0]
    outputs = cf_model.row_outputs(clutter, matrix)
    blood = gen_cases.tone(30000.0, 8.5 / 16)
    assert cf_model.power_sum(outputs) < 1e-5 * cf_model.power_sum(cf_model.row_outputs(blood, matrix))


# cases against a separate vectorised model

def numpy_segment(beats, table, settings):
    words = numpy.array(beats, dtype=numpy.uint64)
    lanes = [((words >> numpy.uint64(16 * k)) & numpy.uint64(0xFFFF)).astype(numpy.int64) for k in range(4)]
    lanes = [numpy.where(value >= 32768, value - 65536, value).reshape(8, 256) for value in lanes]
    i = numpy.empty((8, 512), dtype=numpy.int64)
    q = numpy.empty((8, 512), dtype=numpy.int64)
    i[:, 0::2], q[:, 0::2], i[:, 1::2], q[:, 1::2] = lanes
    r0 = (i * i + q * q).sum(axis=0)
    diff = ((i[1:] - i[:-1]) ** 2 + (q[1:] - q[:-1]) ** 2).sum(axis=0)
    r1_real = (i[1:] * i[:-1] + q[1:] * q[:-1]).sum(axis=0)
    r1_imag = (q[1:] * i[:-1] - i[1:] * q[:-1]).sum(axis=0)
    real = numpy.array([[[c[0] for c in row] for row in matrix] for matrix in table], dtype=numpy.int64)
    imag = numpy.array([[[c[1] for c in row] for row in matrix] for matrix in table], dtype=numpy.int64)
    expected = []
    for p in range(512):
        cb_bin = sum(1 for t in settings.thresh if int(r0[p]) * 256 >= t * int(diff[p]))
        theta = cf_model.cordic_angle(int(r1_real[p]), int(r1_imag[p]))
        vel_bin = cf_model.velocity_bin(theta, settings.vel_round)
        m = cb_bin * 16 + vel_bin
        y_real = (real[m] @ i[:, p] - imag[m] @ q[:, p]) >> 10
        y_imag = (real[m] @ q[:, p] + imag[m] @ i[:, p]) >> 10
        total = int((y_real * y_real + y_imag * y_imag).sum())
        power = min((1 << 24) - 1, total >> settings.out_shift)
        expected.append(((p == 511) << 31) | ((p == 0) << 30) | (cb_bin << 28) | (vel_bin << 24) | power)
    return expected


@pytest.mark.parametrize("setting", sorted(gen_cases.SETTINGS))
def test_cases_against_vectorised_model(setting):
    settings, table_name = gen_cases.SETTINGS[setting]
    table = cf_model.table_from_rows(cf_model.read_hex(os.path.join(CASES, gen_cases.TABLE_FILES[table_name])))
    for index in range(len(gen_cases.SEGMENTS)):
        beats = cf_model.read_hex(os.path.join(CASES, "segment%d_iq.hex" % index))
        expected = cf_model.read_hex(os.path.join(CASES, "segment%d_%s.hex" % (index, setting)))
        assert numpy_segment(beats, table, settings) == expected


def test_every_bin_occurs():
    default = [cf_model.decode_word(word) for index in range(4)
               for word in cf_model.read_hex(os.path.join(CASES, "segment%d_default.hex" % index))]
    assert {fields["vel_bin"] for fields in default} == set(range(16))
    assert {fields["cb_bin"] for fields in default} == set(range(4))
    matrices = set()
    for setting in ("default", "alt", "stress"):
        for index in range(4):
            for word in cf_model.read_hex(os.path.join(CASES, "segment%d_%s.hex" % (index, setting))):
                matrices.add((word >> 24) & 63)
    assert matrices == set(range(64))


# sideband rules

def beats_of(count, first_firing=0, start=True):
    return [(int(start and n == 0), first_firing + (n >> 8), n) for n in range(count)]


def test_stream_accepts_whole_segment():
    result = cf_model.run_stream(beats_of(2048))
    assert (result.accepted, result.dropped) == (1, 0)
    assert result.segments[0] == list(range(2048))


def test_stream_drops():
    restart = beats_of(100) + beats_of(2048)
    assert (cf_model.run_stream(restart).accepted, cf_model.run_stream(restart).dropped) == (1, 1)
    last_beat = beats_of(2047) + beats_of(2048)
    assert cf_model.run_stream(last_beat).dropped == 1
    wrong_firing = beats_of(300) + [(0, 2, 0)] + [(0, 1, 0)] * 10
    result = cf_model.run_stream(wrong_firing)
    assert (result.accepted, result.dropped, result.events) == (0, 1, [(300, "dropped")])
    late_start = beats_of(256) + [(1, 1, 0)]
    assert cf_model.run_stream(late_start).dropped == 1


def test_stream_idle_beats_not_counted():
    idle = [(0, 0, 0)] * 5 + [(1, 4, 0)] + [(0, f, 0) for f in range(8)]
    result = cf_model.run_stream(idle + beats_of(2048))
    assert (result.accepted, result.dropped) == (1, 0)
    assert result.count_register == 1


def test_sideband_case_file(base_table):
    lines = cf_model.read_hex(os.path.join(CASES, "sideband_iq.hex"))
    beats = [((value >> 67) & 1, (value >> 64) & 7, value & ((1 << 64) - 1)) for value in lines]
    words, result = cf_model.filter_stream(beats, base_table)
    assert (result.accepted, result.dropped) == (2, 4)
    assert words == cf_model.read_hex(os.path.join(CASES, "sideband_default.hex"))
    assert words[:512] == cf_model.read_hex(os.path.join(CASES, "segment0_default.hex"))


# generators and comparison

def test_generators_are_deterministic(tmp_path):
    assert gen_coef.main(["--output-dir", str(tmp_path)]) == 0
    assert gen_cases.main(["--output-dir", str(tmp_path)]) == 0
    assert gen_edge_cases.main(["--output-dir", str(tmp_path)]) == 0
    names = sorted(name for name in os.listdir(CASES) if name.endswith(".hex"))
    assert sorted(os.listdir(tmp_path)) == names
    match, mismatch, errors = filecmp.cmpfiles(CASES, str(tmp_path), names, shallow=False)
    assert mismatch == [] and errors == []


def test_coefficient_file_format():
    with open(os.path.join(CASES, "coef_base.hex")) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// generated by python3 model/gen_coef.py")
    words = [line for line in lines if not line.startswith("//")]
    assert len(words) == 512 and all(len(word) == 48 for word in words)
    assert int(words[0][-6:], 16) == (0 << 12) | 896


def test_corrupted_word_is_detected(tmp_path, capsys):
    expected_path = os.path.join(CASES, "segment2_default.hex")
    words = cf_model.read_hex(expected_path)
    corrupted = list(words)
    corrupted[77] ^= 1 << 24
    mismatches = cf_model.compare_words(words, corrupted)
    assert [index for index, _, _ in mismatches] == [77]
    assert cf_model.compare_words(words, words[:-1]) == [(511, words[511], None)]

    actual_path = tmp_path / "actual.hex"
    cf_model.write_hex(str(actual_path), corrupted, 8, ["corrupted copy"])
    assert cf_model.main(["compare", expected_path, str(actual_path)]) == 1
    assert "word 77" in capsys.readouterr().out
    assert cf_model.main(["compare", expected_path, expected_path]) == 0


def test_run_command_reproduces_case(tmp_path):
    output = tmp_path / "out.hex"
    assert cf_model.main(["run", "--iq", os.path.join(CASES, "segment1_iq.hex"), "--coef", os.path.join(CASES, "coef_base.hex"),
                          "--thresh", "0x0088", "0x0050", "0x006C", "--out-shift", "0", "--output", str(output)]) == 0
    assert cf_model.read_hex(str(output)) == cf_model.read_hex(os.path.join(CASES, "segment1_alt.hex"))
