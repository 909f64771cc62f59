#!/usr/bin/env python3
import argparse
import math
import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cf_model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
TABLES = {
    "base": ("coef_base.hex", "centres (v+0.5)/16 turn per firing"),
    "round": ("coef_round.hex", "centres v/16 turn per firing, for the rounded velocity bin"),
}
SIZE = cf_model.FIRINGS
SCALE = 1 << cf_model.COEF_SHIFT

# a float result closer than this to a rounding tie is refused, so that no
# last-place difference between maths libraries can change a coefficient
TIE_MARGIN = 1e-6


def dot(u, v):
    return sum(a * b for a, b in zip(u, v))


def polynomial_projector(rank):
    # the modulation exp(j 2 pi f n) is a diagonal unitary, so the clutter
    # projector is that modulation applied to the real projector onto
    # polynomials of degree below rank, which is rational and kept exact
    basis = []
    for k in range(rank):
        vector = [Fraction(2 * n - 7, 2) ** k for n in range(SIZE)]
        for u in basis:
            weight = dot(vector, u) / dot(u, u)
            vector = [a - weight * b for a, b in zip(vector, u)]
        basis.append(vector)
    return [[sum(u[r] * u[c] / dot(u, u) for u in basis) for c in range(SIZE)] for r in range(SIZE)]


def centre_32nds(vel_bin, table):
    return 2 * vel_bin + 1 if table == "base" else 2 * vel_bin


def exact_cos_sin(phase):
    return {0: (1, 0), 8: (0, 1), 16: (-1, 0), 24: (0, -1)}[phase]


def round_half_away(value):
    if isinstance(value, Fraction):
        magnitude = abs(value)
        result = math.floor(magnitude + Fraction(1, 2))
        return result if value >= 0 else -result
    distance = abs(abs(value - math.floor(value)) - 0.5)
    if distance < TIE_MARGIN:
        raise ArithmeticError("coefficient %.9f is too close to a rounding tie" % value)
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def clamp(value):
    return max(-2048, min(2047, value))


def exact_entry(projector, r, c, centre):
    # P[r][c] = delta(r, c) - exp(j w (r - c)) Pi[r][c], scaled by 1024
    phase = (centre * (r - c)) % 32
    identity = 1 if r == c else 0
    if phase % 8 == 0:
        cos_value, sin_value = exact_cos_sin(phase)
        real = SCALE * (identity - cos_value * projector[r][c])
        imag = SCALE * (-sin_value * projector[r][c])
        return real, imag
    angle = 2 * math.pi * phase / 32
    weight = float(projector[r][c])
    real = SCALE * (identity - math.cos(angle) * weight)
    imag = SCALE * (-math.sin(angle) * weight)
    return real, imag


def matrix_values(cb_bin, vel_bin, table="base"):
    projector = polynomial_projector(cb_bin + 1)
    centre = centre_32nds(vel_bin, table)
    return [[exact_entry(projector, r, c, centre) for c in range(SIZE)] for r in range(SIZE)]


def projection_table(table="base"):
    result = []
    for m in range(cf_model.MATRICES):
        values = matrix_values(m >> 4, m & 15, table)
        result.append([[(clamp(round_half_away(re)), clamp(round_half_away(im))) for re, im in row] for row in values])
    return result


# figures for the specification

def complex_matrix(rows):
    return [[complex(re, im) for re, im in row] for row in rows]


def matrix_product(left, right):
    return [[sum(left[r][k] * right[k][c] for k in range(SIZE)) for c in range(SIZE)] for r in range(SIZE)]


def clutter_vector(order, centre):
    return [complex(math.cos(2 * math.pi * centre * n / 32), math.sin(2 * math.pi * centre * n / 32)) * (n - 3.5) ** order
            for n in range(SIZE)]


def table_figures(table="base"):
    quantised = projection_table(table)
    figures = {"min": 0, "max": 0, "rounding": 0.0, "idempotence": 0.0, "hermitian": True, "clamped": 0,
               "rejection_db": 0.0, "edge_db": {}}
    worst_rejection = -1e9
    for m in range(cf_model.MATRICES):
        cb_bin, vel_bin = m >> 4, m & 15
        values = matrix_values(cb_bin, vel_bin, table)
        coefficients = quantised[m]
        for r in range(SIZE):
            for c in range(SIZE):
                for exact, value in zip(values[r][c], coefficients[r][c]):
                    figures["min"] = min(figures["min"], value)
                    figures["max"] = max(figures["max"], value)
                    figures["rounding"] = max(figures["rounding"], abs(float(exact) - value))
                    if value in (-2048, 2047):
                        figures["clamped"] += 1
                if coefficients[r][c] != (coefficients[c][r][0], -coefficients[c][r][1]):
                    figures["hermitian"] = False
        scaled = [[value / SCALE for value in row] for row in complex_matrix(coefficients)]
        square = matrix_product(scaled, scaled)
        for r in range(SIZE):
            for c in range(SIZE):
                figures["idempotence"] = max(figures["idempotence"], abs(square[r][c] - scaled[r][c]) * SCALE)
        centre = centre_32nds(vel_bin, table)
        for order in range(cb_bin + 1):
            vector = clutter_vector(order, centre)
            output = [sum(scaled[r][c] * vector[c] for c in range(SIZE)) for r in range(SIZE)]
            ratio = sum(abs(v) ** 2 for v in output) / sum(abs(v) ** 2 for v in vector)
            worst_rejection = max(worst_rejection, 10 * math.log10(max(ratio, 1e-30)))
        if vel_bin == 0:
            tone = clutter_vector(0, centre + 1)
            output = [sum(scaled[r][c] * tone[c] for c in range(SIZE)) for r in range(SIZE)]
            ratio = sum(abs(v) ** 2 for v in output) / SIZE
            figures["edge_db"][cb_bin + 1] = 10 * math.log10(ratio)
    figures["rejection_db"] = worst_rejection
    return figures


def write_table(path, table):
    rows = cf_model.rows_from_table(projection_table(table))
    header = ["generated by python3 model/gen_coef.py, %s table, %s" % (table, TABLES[table][1]),
              "row address {cb_bin, vel_bin, row}, coefficient c at bits [24c+23:24c] = {imag, real}"]
    cf_model.write_hex(path, rows, 48, header)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="gen_coef.py")
    parser.add_argument("--table", choices=sorted(TABLES), help="write this table only")
    parser.add_argument("--output", help="file for --table (default tests/cases/<name>)")
    parser.add_argument("--output-dir", default=CASES)
    parser.add_argument("--figures", action="store_true", help="print the table figures instead")
    arguments = parser.parse_args(argv)

    tables = [arguments.table] if arguments.table else sorted(TABLES)
    if arguments.figures:
        for table in tables:
            figures = table_figures(table)
            print("%s: coefficients %d to %d, clamped %d, max rounding error %.4f LSB, hermitian %s"
                  % (table, figures["min"], figures["max"], figures["clamped"], figures["rounding"], figures["hermitian"]))
            print("  max |Pq Pq - Pq| %.3f LSB, worst clutter residual %.1f dB" % (figures["idempotence"], figures["rejection_db"]))
            print("  tone at a bin edge, by rank: " + ", ".join("K=%d %.1f dB" % item for item in sorted(figures["edge_db"].items())))
        return 0

    os.makedirs(arguments.output_dir, exist_ok=True)
    for table in tables:
        path = arguments.output if arguments.output and arguments.table else os.path.join(arguments.output_dir, TABLES[table][0])
        write_table(path, table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
