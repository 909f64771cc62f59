#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cf_model
import gen_coef

FIRINGS = cf_model.FIRINGS
PIXELS = cf_model.PIXELS
FULL_SCALE = 32767
COMMAND = "python3 model/gen_cases.py"

SETTINGS = {
    "default": (cf_model.Settings(), "base"),
    "alt": (cf_model.Settings((0x0088, 0x0050, 0x006C), 0), "base"),
    "round": (cf_model.Settings(vel_round=True), "round"),
    "stress": (cf_model.Settings((0x0100, 0x0090, 0x00C0), 15), "stress"),
}
TABLE_FILES = {"base": "coef_base.hex", "round": "coef_round.hex", "stress": "coef_stress.hex"}


# deterministic sine

def cos_sin_turns(turns):
    # plain float arithmetic in a fixed order, so the samples do not depend
    # on the last bits of the platform's maths library
    turns -= math.floor(turns + 0.5)
    angle = 2.0 * math.pi * turns
    square = angle * angle
    cos_value = 0.0
    sin_value = 0.0
    for n in range(13, 0, -1):
        cos_value = 1.0 - cos_value * square / ((2 * n - 1) * (2 * n))
        sin_value = 1.0 - sin_value * square / ((2 * n) * (2 * n + 1))
    return cos_value, angle * sin_value


def quantise(value):
    return max(-FULL_SCALE - 1, min(FULL_SCALE, int(math.floor(value + 0.5))))


def noise(rng, level):
    if level <= 0:
        return 0
    return sum(rng.randint(-level, level) for _ in range(4)) // 2


def synthesise(rng, clutter, clutter_freq, drift, blood, blood_freq, noise_level):
    clutter_phase = rng.random()
    blood_phase = rng.random()
    pixel = []
    for k in range(FIRINGS):
        t = (k - 3.5) / 3.5
        envelope = clutter * (1.0 + drift[0] * t + drift[1] * t * t + drift[2] * t * t * t)
        cos_c, sin_c = cos_sin_turns(clutter_phase + clutter_freq * k)
        cos_b, sin_b = cos_sin_turns(blood_phase + blood_freq * k)
        real = envelope * cos_c + blood * cos_b
        imag = envelope * sin_c + blood * sin_b
        pixel.append((quantise(real + noise(rng, noise_level)), quantise(imag + noise(rng, noise_level))))
    return pixel


# segments

def segment_sweep(rng):
    pixels = []
    for p in range(PIXELS):
        blood = 9000.0
        ratio = (0.0, 0.05, 0.2, 0.5, 0.8, 1.2, 3.0, 10.0)[p % 8]
        drift = (0.3 * ((p >> 3) % 3 - 1), 0.1, 0.0)
        clutter_freq = 0.01 * ((p >> 4) % 5 - 2)
        pixels.append(synthesise(rng, ratio * blood / 3.0, clutter_freq, drift, blood, (p + 0.5) / PIXELS, 40))
    return pixels


def segment_clutter(rng):
    pixels = []
    for p in range(PIXELS):
        depth = p / (PIXELS - 1)
        clutter = 28000.0 * 2.0 ** (-9.0 * depth) * (0.6 + 0.4 * cos_sin_turns(p / 37.0)[0])
        clutter_freq = 0.015 * cos_sin_turns(p / 101.0)[1]
        drift = (0.25 * cos_sin_turns(p / 53.0)[0], 0.15 * cos_sin_turns(p / 29.0)[1], 0.05)
        blood = 1500.0 * (1.0 + cos_sin_turns(p / 23.0)[0])
        blood_freq = 0.5 * cos_sin_turns(p / 211.0)[1] + 0.07 * cos_sin_turns(p / 13.0)[0]
        pixels.append(synthesise(rng, clutter, clutter_freq, drift, blood, blood_freq, 30))
    return pixels


def segment_random(rng):
    pixels = []
    for _ in range(PIXELS):
        clutter = 2.0 ** rng.uniform(3.0, 14.6)
        blood = 2.0 ** rng.uniform(3.0, 14.6)
        drift = (rng.uniform(-0.5, 0.5), rng.uniform(-0.3, 0.3), rng.uniform(-0.1, 0.1))
        clutter_freq = rng.uniform(-0.05, 0.05)
        blood_freq = rng.random()
        noise_level = rng.choice((0, 2, 20, 200, 2000))
        pixels.append(synthesise(rng, clutter, clutter_freq, drift, blood, blood_freq, noise_level))
    return pixels


def tone(amplitude, turns):
    return [(quantise(amplitude * c), quantise(amplitude * s)) for c, s in (cos_sin_turns(turns * k) for k in range(FIRINGS))]


def corner_pixels():
    low, high = -FULL_SCALE - 1, FULL_SCALE
    zero = (0, 0)
    pixels = [
        [zero] * FIRINGS,
        [(low, low)] * FIRINGS,
        [(high, high)] * FIRINGS,
        [(low, high)] * FIRINGS,
        [(low, low) if k % 2 == 0 else (high, high) for k in range(FIRINGS)],
        [(high, 0) if k % 2 == 0 else (low, 0) for k in range(FIRINGS)],
        [(5, -3)] * FIRINGS,
        [(-20000, 12345)] * FIRINGS,
        [(1, 0)] * FIRINGS,
        [(1, 0), (1, 0)] + [zero] * 6,
        [(0, 0)] * 7 + [(0, -1)],
        [(high, 0)] + [zero] * 7,
        [zero] * 3 + [(0, low)] + [zero] * 4,
        [zero] * 7 + [(low, high)],
        [(49, 0)] * FIRINGS,
        [(40, 0)] * FIRINGS,
        [(high, 0), (0, high), (low, 0), (0, low)] * 2,
        [(high, 0), (0, low), (low, 0), (0, high)] * 2,
        [(100, 0), (0, 100), (-100, 0), (0, -100)] * 2,
        [(low, low), (high, high)] * 4,
        [(low, 0)] * 4 + [(high, 0)] * 4,
        [(k * 4681 - 16384, 0) for k in range(FIRINGS)],
        [(0, k * 4681 - 16384) for k in range(FIRINGS)],
    ]
    for edge in range(16):
        pixels.append(tone(30000.0, edge / 16.0))
        pixels.append(tone(30000.0, (edge + 0.5) / 16.0))
        pixels.append(tone(12.0, edge / 16.0 + 0.25 / 16.0))
    for edge in range(16):
        for offset in (-0.02, 0.02):
            pixels.append(tone(20000.0, (edge + offset) / 16.0))
    return pixels


def segment_corner(rng):
    pixels = corner_pixels()
    while len(pixels) < PIXELS:
        kind = len(pixels) % 3
        if kind == 0:
            pixels.append([(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(FIRINGS)])
        elif kind == 1:
            pixels.append([(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(FIRINGS)])
        else:
            pixels.append([(rng.randint(-4, 4), rng.randint(-4, 4)) for _ in range(FIRINGS)])
    return pixels


SEGMENTS = (
    ("sweep", segment_sweep, "blood tone swept once around the circle over the segment, clutter-to-blood ratio cycling every eight pixels"),
    ("clutter", segment_clutter, "strong slow clutter with polynomial drift, decaying along the segment, over weaker faster blood and noise"),
    ("random", segment_random, "clutter, blood, drift and noise levels drawn at random for every pixel"),
    ("corner", segment_corner, "directed corner pixels (zero, full scale, alternating sign, D = 0, impulses, tones on and beside every bin edge) then random full-range and tiny pixels"),
)


def segment_firings(pixels):
    return [[pixels[p][f] for p in range(PIXELS)] for f in range(FIRINGS)]


def stress_table(rng):
    table = []
    for _ in range(cf_model.MATRICES):
        rows = [[(-2048, -2048)] * 8, [(2047, -2048)] * 8]
        for _ in range(6):
            rows.append([(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(8)])
        table.append(rows)
    return table


# sideband stream

def sideband_stream(rng, first, second):
    def beat(n, data):
        return (int(n == 0), n >> 8, data)

    def partial(count):
        return [beat(n, rng.getrandbits(64)) for n in range(count)]

    beats = [(0, 0, rng.getrandbits(64)) for _ in range(5)]
    beats.append((1, 3, rng.getrandbits(64)))
    beats += partial(100)
    beats += partial(300)
    beats.append((0, 2, rng.getrandbits(64)))
    beats += [(0, 1, rng.getrandbits(64)) for _ in range(3)]
    beats += [beat(n, data) for n, data in enumerate(first)]
    beats += partial(256)
    beats.append((1, 1, rng.getrandbits(64)))
    beats += partial(2047)
    beats += [beat(n, data) for n, data in enumerate(second)]
    beats += [(0, 0, rng.getrandbits(64)) for _ in range(3)]
    return beats


# files

def settings_text(name):
    settings, table = SETTINGS[name]
    return "T1 0x%04x, T2 0x%04x, T3 0x%04x, OUT_SHIFT %d, VEL_ROUND %d, table %s" % (
        settings.thresh + (settings.out_shift, int(settings.vel_round), TABLE_FILES[table]))


def generate(directory):
    os.makedirs(directory, exist_ok=True)
    generated = "generated by %s, do not edit" % COMMAND

    tables = {name: gen_coef.projection_table(name) for name in ("base", "round")}
    tables["stress"] = stress_table(random.Random(0x5eed))
    cf_model.write_hex(os.path.join(directory, TABLE_FILES["stress"]), cf_model.rows_from_table(tables["stress"]), 48,
                       [generated, "random full-range coefficients, rows 0 and 1 of every matrix at the extremes"])

    summary = {}
    segment_beats = []
    for index, (name, builder, description) in enumerate(SEGMENTS):
        rng = random.Random(1000 + index)
        firings = segment_firings(builder(rng))
        beats = cf_model.beats_from_segment(firings)
        segment_beats.append(beats)
        cf_model.write_hex(os.path.join(directory, "segment%d_iq.hex" % index), beats, 16,
                           [generated, "segment %d (%s): %s" % (index, name, description),
                            "line n is beat n of the segment: firing n[10:8], pixels 2*n[7:0] and 2*n[7:0]+1, {Q1, I1, Q0, I0}"])
        for setting in SETTINGS:
            settings, table = SETTINGS[setting]
            words = cf_model.filter_segment(firings, tables[table], settings)
            summary[(index, setting)] = words
            cf_model.write_hex(os.path.join(directory, "segment%d_%s.hex" % (index, setting)), words, 8,
                               [generated, "expected output words of segment%d_iq.hex, %s" % (index, settings_text(setting))])

    stream = sideband_stream(random.Random(2000), segment_beats[0], segment_beats[1])
    words, result = cf_model.filter_stream(stream, tables["base"], SETTINGS["default"][0])
    assert result.accepted == 2 and result.dropped == 4
    cf_model.write_hex(os.path.join(directory, "sideband_iq.hex"),
                       [(start << 67) | (firing << 64) | data for start, firing, data in stream], 17,
                       [generated, "beats with sideband, {segment_start, firing[2:0], data[63:0]}, "
                        "ending with ACCEPTED %d and DROPPED %d" % (result.accepted, result.dropped)])
    cf_model.write_hex(os.path.join(directory, "sideband_default.hex"), words, 8,
                       [generated, "expected output words of the accepted segments of sideband_iq.hex, %s" % settings_text("default")])
    return summary


def bin_histogram(words):
    counts = {}
    for word in words:
        fields = cf_model.decode_word(word)
        key = (fields["cb_bin"], fields["vel_bin"])
        counts[key] = counts.get(key, 0) + 1
    return counts


def print_summary(summary):
    for setting in SETTINGS:
        words = [word for (index, name), segment in summary.items() if name == setting for word in segment]
        counts = bin_histogram(words)
        saturated = sum(1 for word in words if word & cf_model.POWER_MAX == cf_model.POWER_MAX)
        zero = sum(1 for word in words if word & cf_model.POWER_MAX == 0)
        print("%s: %d of 64 matrices used, %d saturated, %d zero power" % (setting, len(counts), saturated, zero))
        print("  cb\\vel " + " ".join("%4d" % v for v in range(16)))
        for cb_bin in range(4):
            print("  %6d " % cb_bin + " ".join("%4d" % counts.get((cb_bin, v), 0) for v in range(16)))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="gen_cases.py")
    parser.add_argument("--output-dir", default=gen_coef.CASES)
    parser.add_argument("--summary", action="store_true", help="print the bin distribution")
    arguments = parser.parse_args(argv)
    summary = generate(arguments.output_dir)
    if arguments.summary:
        print_summary(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
