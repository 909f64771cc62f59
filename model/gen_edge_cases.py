#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cf_model
import gen_cases
import gen_coef

PIXELS = cf_model.PIXELS
COMMAND = "python3 model/gen_edge_cases.py"
EDGES = 16
BIN_WIDTH = 4096
AMPLITUDES = (20000.0, 9000.0, 3000.0)
SWEEP = range(-400, 400)
SWEEP_STEP = 0.25
FILL_STRIDE = 16
PER_FORCE = 2
STEPS = len(cf_model.CORDIC_ANGLES)

# One of the two lowest bits of x or y after one step, forced to 0 or to 1 when that step
# turned the given way. x and y after the last step feed nothing, so it has no force of its own.
FORCES = [(step, negative, variable, bit, value)
          for step in range(STEPS - 1)
          for negative in (False, True)
          for variable in ("x", "y")
          for bit in (0, 1)
          for value in (0, 1)]

# R1 values for the forces that no tone beside an edge shows, found by --search. A pixel
# with x[0] = 1, x[1] = a + jb and the other samples 0 has R1 = a + jb, already normalised.
CHOSEN = {
    (1, True, "x", 0, 0): (-19356, 19383),
    (1, True, "x", 0, 1): (-19308, -8063),
    (2, False, "x", 0, 0): (-19694, -8224),
    (2, False, "x", 0, 1): (-19308, -8063),
    (2, False, "x", 1, 0): (-24099, -10064),
    (2, False, "x", 1, 1): (-19308, -8063),
    (3, False, "x", 0, 0): (-17524, -17500),
    (3, False, "x", 0, 1): (-19955, 8333),
    (3, False, "x", 1, 0): (-19356, 19383),
    (3, False, "x", 1, 1): (-16605, 16629),
    (3, True, "x", 0, 0): (-22413, -9360),
    (3, True, "x", 1, 0): (-22413, -9360),
    (3, True, "x", 1, 1): (-24099, -10064),
    (4, False, "x", 0, 0): (18905, -7896),
    (4, False, "x", 0, 1): (21380, -8929),
    (4, False, "x", 1, 0): (16753, -6997),
    (4, False, "x", 1, 1): (8239, 19729),
    (4, True, "x", 0, 0): (-19694, -8224),
    (4, True, "x", 0, 1): (-11235, 26904),
    (4, True, "x", 1, 0): (-19694, -8224),
    (4, True, "x", 1, 1): (-9063, 21703),
}


# vectoring of R1 with x, y, angle and turn after every step

def vectoring(a, b):
    xa, xb = cf_model.normalise(a, b)
    if xa < 0:
        x, y, theta = -xa, -xb, 32768
    else:
        x, y, theta = xa, xb, 0
    steps = []
    for i, angle in enumerate(cf_model.CORDIC_ANGLES):
        negative = y < 0
        if negative:
            x, y, theta = x - (y >> i), y + (x >> i), theta - angle
        else:
            x, y, theta = x + (y >> i), y - (x >> i), theta + angle
        steps.append((x, y, theta, negative))
    return steps


def finish(x, y, theta, start):
    for i in range(start, STEPS):
        angle = cf_model.CORDIC_ANGLES[i]
        if y < 0:
            x, y, theta = x - (y >> i), y + (x >> i), theta - angle
        else:
            x, y, theta = x + (y >> i), y - (x >> i), theta + angle
    return theta & 0xFFFF


def shown_forces(a, b):
    steps = vectoring(a, b)
    vel_bin = (steps[-1][2] & 0xFFFF) >> 12
    assert steps[-1][2] & 0xFFFF == cf_model.cordic_angle(a, b)
    shown = []
    for step in range(STEPS - 1):
        x, y, theta, negative = steps[step]
        for variable in ("x", "y"):
            for bit in (0, 1):
                held = (x if variable == "x" else y) >> bit & 1
                if variable == "x":
                    changed = finish(x ^ (1 << bit), y, theta, step + 1)
                else:
                    changed = finish(x, y ^ (1 << bit), theta, step + 1)
                if changed >> 12 != vel_bin:
                    shown.append((step, negative, variable, bit, 1 - held))
    return shown


def edge_tone(edge, offset, amplitude):
    turns = (edge * BIN_WIDTH + offset * SWEEP_STEP) / 65536.0
    return gen_cases.tone(amplitude, turns)


def chosen_pixel(a, b):
    return [(1, 0), (a, b)] + [(0, 0)] * (cf_model.FIRINGS - 2)


def sensitive_tones():
    found = {force: [] for force in FORCES}
    for edge in range(EDGES):
        for offset in SWEEP:
            for amplitude in AMPLITUDES:
                pixel = edge_tone(edge, offset, amplitude)
                _, a, b, _ = cf_model.correlations(pixel)
                for force in shown_forces(a, b):
                    entries = found[force]
                    if len(entries) < PER_FORCE and all(entry[0] != edge for entry in entries):
                        entries.append((edge, offset, amplitude, pixel))
    return found


def edge_segment():
    found = sensitive_tones()
    pixels = []
    for force in FORCES:
        for entry in found[force]:
            if entry[3] not in pixels:
                pixels.append(entry[3])
    tones = len(pixels)

    # forces that the tones miss
    chosen = []
    for force in FORCES:
        if found[force] or force not in CHOSEN:
            continue
        a, b = CHOSEN[force]
        assert force in shown_forces(a, b), force
        if chosen_pixel(a, b) not in pixels:
            pixels.append(chosen_pixel(a, b))
        chosen.append(force)
    picked = len(pixels) - tones

    # the rest sweeps every edge coarsely
    fill = [edge_tone(edge, offset, AMPLITUDES[(offset // FILL_STRIDE) % len(AMPLITUDES)])
            for offset in SWEEP[::FILL_STRIDE] for edge in range(EDGES)]
    for pixel in fill:
        if len(pixels) == PIXELS:
            break
        pixels.append(pixel)
    assert len(pixels) == PIXELS
    return pixels, tones, picked, found, chosen


def generate(directory):
    generated = "generated by %s, do not edit" % COMMAND
    pixels, tones, picked, found, chosen = edge_segment()
    firings = gen_cases.segment_firings(pixels)
    beats = cf_model.beats_from_segment(firings)
    cf_model.write_hex(os.path.join(directory, "edge_iq.hex"), beats, 16,
                       [generated,
                        "edge segment: %d tones beside a velocity bin edge whose bin changes when one of the two lowest bits "
                        "of x or y is forced to 0 or to 1 after one vectoring step, %d pixels with R1 chosen for the %d forces "
                        "that no tone shows, then tones swept across every edge" % (tones, picked, len(chosen)),
                        "line n is beat n of the segment: firing n[10:8], pixels 2*n[7:0] and 2*n[7:0]+1, {Q1, I1, Q0, I0}"])
    settings, table = gen_cases.SETTINGS["default"]
    words = cf_model.filter_segment(firings, gen_coef.projection_table(table), settings)
    cf_model.write_hex(os.path.join(directory, "edge_default.hex"), words, 8,
                       [generated, "expected output words of edge_iq.hex, %s" % gen_cases.settings_text("default")])
    return found, chosen


# random R1 values within 200 units of an edge, normalised, for the CHOSEN table
def search(points, seed):
    rng = random.Random(seed)
    missed = [force for force, entries in sensitive_tones().items() if not entries]
    result = {}
    tried = 0
    while tried < points and len(result) < len(missed):
        turns = (rng.randrange(EDGES) * BIN_WIDTH + rng.uniform(-200.0, 200.0)) / 65536.0
        radius = rng.uniform(2.0 ** 14, 2.0 ** 15 - 1.0)
        a = int(round(radius * math.cos(2.0 * math.pi * turns)))
        b = int(round(radius * math.sin(2.0 * math.pi * turns)))
        if (abs(a) | abs(b)).bit_length() != 15:
            continue
        tried += 1
        for force in shown_forces(a, b):
            if force in missed and force not in result:
                result[force] = (a, b)
    for force in missed:
        print("    %r: %r," % (force, result[force]) if force in result else "    # %r: none" % (force,))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="gen_edge_cases.py")
    parser.add_argument("--output-dir", default=gen_coef.CASES)
    parser.add_argument("--summary", action="store_true", help="list the pixels found for each force")
    parser.add_argument("--search", type=int, metavar="POINTS",
                        help="print R1 values for the forces that the tones miss, from POINTS random tries, and write nothing")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args(argv)
    if arguments.search:
        return search(arguments.search, arguments.seed)
    found, chosen = generate(arguments.output_dir)
    if arguments.summary:
        for force in FORCES:
            step, negative, variable, bit, value = force
            places = ["edge %d %+.2f amplitude %d" % (edge, offset * SWEEP_STEP, amplitude)
                      for edge, offset, amplitude, _ in found[force]]
            if force in chosen:
                places.append("R1 %d%+dj" % CHOSEN[force])
            print("step %d %s %s bit %d forced to %d: %s" % (step, "y<0" if negative else "y>=0", variable, bit, value,
                                                            ", ".join(places) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
