#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass, field

FIRINGS = 8
PIXELS = 512
BEATS_PER_FIRING = 256
BEATS = FIRINGS * BEATS_PER_FIRING
MATRICES = 64
ROWS = 8
ROW_ADDRESSES = MATRICES * ROWS
COEF_BITS = 12
COEF_SHIFT = 10
POWER_MAX = (1 << 24) - 1
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81)
DEFAULT_THRESH = (0x0400, 0x1000, 0x4000)
DEFAULT_OUT_SHIFT = 16


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def fits_unsigned(value, bits):
    return 0 <= value < (1 << bits)


@dataclass(frozen=True)
class Settings:
    thresh: tuple = DEFAULT_THRESH
    out_shift: int = DEFAULT_OUT_SHIFT
    vel_round: bool = False

    @classmethod
    def from_registers(cls, ctrl, thresh1, thresh2, thresh3, eco=False):
        vel_round = bool((ctrl >> 16) & 1) if eco else False
        return cls((thresh1 & 0xFFFF, thresh2 & 0xFFFF, thresh3 & 0xFFFF), (ctrl >> 8) & 0x1F, vel_round)


@dataclass(frozen=True)
class Estimate:
    r0: int
    r1_real: int
    r1_imag: int
    diff: int
    cb_bin: int
    theta: int
    vel_bin: int

    @property
    def matrix(self):
        return (self.cb_bin << 4) | self.vel_bin


# estimator steps

def correlations(pixel):
    r0 = 0
    for i, q in pixel:
        r0 += i * i + q * q
    r1_real = 0
    r1_imag = 0
    diff = 0
    for k in range(FIRINGS - 1):
        i0, q0 = pixel[k]
        i1, q1 = pixel[k + 1]
        r1_real += i1 * i0 + q1 * q0
        r1_imag += q1 * i0 - i1 * q0
        diff += (i1 - i0) ** 2 + (q1 - q0) ** 2
    assert fits_unsigned(r0, 35) and fits_unsigned(diff, 36)
    assert fits_signed(r1_real, 36) and fits_signed(r1_imag, 36)
    return r0, r1_real, r1_imag, diff


def clutter_bin(r0, diff, thresh):
    count = 0
    for value in thresh:
        if r0 * 256 >= (value & 0xFFFF) * diff:
            count += 1
    return count


def normalise(a, b):
    top = (abs(a) | abs(b)).bit_length() - 1
    if top >= 14:
        xa, xb = a >> (top - 14), b >> (top - 14)
    else:
        xa, xb = a << (14 - top), b << (14 - top)
    assert fits_signed(xa, 16) and fits_signed(xb, 16)
    return xa, xb


def cordic_angle(a, b, trace=None):
    if a == 0 and b == 0:
        return 0
    xa, xb = normalise(a, b)

    # pre-rotation by half a turn
    if xa < 0:
        x, y, theta = -xa, -xb, 32768
    else:
        x, y, theta = xa, xb, 0

    # vectoring
    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            theta += step
        else:
            x, y = x - (y >> i), y + (x >> i)
            theta -= step
        assert fits_signed(x, 19) and fits_signed(y, 19)
        if trace is not None:
            trace.append((x, y, theta & 0xFFFF))
    return theta & 0xFFFF


def velocity_bin(theta, vel_round=False):
    if vel_round:
        return ((theta >> 12) + ((theta >> 11) & 1)) & 15
    return theta >> 12


def estimate(pixel, settings=Settings()):
    r0, r1_real, r1_imag, diff = correlations(pixel)
    cb_bin = clutter_bin(r0, diff, settings.thresh)
    theta = cordic_angle(r1_real, r1_imag)
    vel_bin = velocity_bin(theta, settings.vel_round)
    return Estimate(r0, r1_real, r1_imag, diff, cb_bin, theta, vel_bin)


# lane

def row_outputs(pixel, matrix):
    outputs = []
    for row in matrix:
        y_real = 0
        y_imag = 0
        for (c_real, c_imag), (i, q) in zip(row, pixel):
            y_real += c_real * i - c_imag * q
            y_imag += c_real * q + c_imag * i
        assert fits_signed(y_real, 32) and fits_signed(y_imag, 32)
        outputs.append((y_real, y_imag))
    return outputs


def power_sum(outputs):
    total = 0
    for y_real, y_imag in outputs:
        y_real >>= COEF_SHIFT
        y_imag >>= COEF_SHIFT
        total += y_real * y_real + y_imag * y_imag
    assert fits_unsigned(total, 47)
    return total


def scale_power(total, out_shift):
    return min(POWER_MAX, total >> (out_shift & 0x1F))


def lane_power(pixel, matrix, out_shift):
    return scale_power(power_sum(row_outputs(pixel, matrix)), out_shift)


# output word

def output_word(power, vel_bin, cb_bin, first, last):
    return (int(last) << 31) | (int(first) << 30) | (cb_bin << 28) | (vel_bin << 24) | power


def decode_word(word):
    return {
        "last": (word >> 31) & 1,
        "first": (word >> 30) & 1,
        "cb_bin": (word >> 28) & 3,
        "vel_bin": (word >> 24) & 15,
        "power": word & POWER_MAX,
    }


def filter_pixel(pixel, table, settings, index=0):
    bins = estimate(pixel, settings)
    power = lane_power(pixel, table[bins.matrix], settings.out_shift)
    return output_word(power, bins.vel_bin, bins.cb_bin, index == 0, index == PIXELS - 1)


def segment_pixels(firings):
    return [[firings[f][p] for f in range(FIRINGS)] for p in range(PIXELS)]


def filter_segment(firings, table, settings=Settings()):
    return [filter_pixel(pixel, table, settings, p) for p, pixel in enumerate(segment_pixels(firings))]


# coefficient rows

def pack_row(row):
    word = 0
    for c, (c_real, c_imag) in enumerate(row):
        assert fits_signed(c_real, COEF_BITS) and fits_signed(c_imag, COEF_BITS)
        word |= (((c_imag & 0xFFF) << 12) | (c_real & 0xFFF)) << (24 * c)
    return word


def unpack_row(word):
    row = []
    for c in range(8):
        field_bits = (word >> (24 * c)) & 0xFFFFFF
        row.append((to_signed(field_bits, 12), to_signed(field_bits >> 12, 12)))
    return row


def table_from_rows(words):
    if len(words) != ROW_ADDRESSES:
        raise ValueError("coefficient table needs %d rows, got %d" % (ROW_ADDRESSES, len(words)))
    return [[unpack_row(words[m * ROWS + r]) for r in range(ROWS)] for m in range(MATRICES)]


def rows_from_table(table):
    return [pack_row(table[m][r]) for m in range(MATRICES) for r in range(ROWS)]


# beats

def pack_beat(low, high):
    word = 0
    for position, (i, q) in enumerate((low, high)):
        word |= ((q & 0xFFFF) << 16 | (i & 0xFFFF)) << (32 * position)
    return word


def unpack_beat(word):
    return [(to_signed(word >> (32 * k), 16), to_signed(word >> (32 * k + 16), 16)) for k in range(2)]


def beats_from_segment(firings):
    beats = []
    for f in range(FIRINGS):
        for b in range(BEATS_PER_FIRING):
            beats.append(pack_beat(firings[f][2 * b], firings[f][2 * b + 1]))
    return beats


def segment_from_beats(beats):
    if len(beats) != BEATS:
        raise ValueError("a segment is %d beats, got %d" % (BEATS, len(beats)))
    firings = [[None] * PIXELS for _ in range(FIRINGS)]
    for n, word in enumerate(beats):
        low, high = unpack_beat(word)
        firings[n >> 8][2 * (n & 255)] = low
        firings[n >> 8][2 * (n & 255) + 1] = high
    return firings


# sideband rules

@dataclass
class StreamResult:
    segments: list = field(default_factory=list)
    events: list = field(default_factory=list)
    accepted: int = 0
    dropped: int = 0

    @property
    def count_register(self):
        return ((self.dropped & 0xFFFF) << 16) | (self.accepted & 0xFFFF)


def run_stream(beats):
    result = StreamResult()
    writing = False
    stored = []
    for index, (start, firing, data) in enumerate(beats):
        if start and firing == 0:
            if writing:
                result.dropped += 1
                result.events.append((index, "dropped"))
            writing = True
            stored = [data]
            continue
        if not writing:
            continue
        if start or firing != len(stored) >> 8:
            result.dropped += 1
            result.events.append((index, "dropped"))
            writing = False
            continue
        stored.append(data)
        if len(stored) == BEATS:
            result.accepted += 1
            result.events.append((index, "accepted"))
            result.segments.append(stored)
            writing = False
    return result


def filter_stream(beats, table, settings=Settings()):
    result = run_stream(beats)
    words = []
    for segment in result.segments:
        words.extend(filter_segment(segment_from_beats(segment), table, settings))
    return words, result


# hex files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            if text.startswith("@"):
                raise ValueError("%s: address records are not supported" % path)
            for token in text.split():
                values.append(int(token.replace("_", ""), 16))
    return values


def write_hex(path, values, digits, header):
    with open(path, "w", newline="\n") as handle:
        for line in header:
            handle.write("// %s\n" % line)
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def compare_words(expected, actual):
    mismatches = []
    for index in range(max(len(expected), len(actual))):
        want = expected[index] if index < len(expected) else None
        got = actual[index] if index < len(actual) else None
        if want != got:
            mismatches.append((index, want, got))
    return mismatches


def describe_mismatch(index, want, got):
    def show(word):
        if word is None:
            return "missing"
        fields = decode_word(word)
        return "%08x (cb %d vel %2d power %d%s%s)" % (
            word, fields["cb_bin"], fields["vel_bin"], fields["power"],
            " first" if fields["first"] else "", " last" if fields["last"] else "")
    return "word %d: expected %s, got %s" % (index, show(want), show(got))


# command line

def parse_settings(arguments):
    thresh = tuple(int(value, 0) for value in arguments.thresh)
    return Settings(thresh, arguments.out_shift, arguments.vel_round)


def command_run(arguments):
    table = table_from_rows(read_hex(arguments.coef))
    beats = read_hex(arguments.iq)
    if len(beats) % BEATS:
        raise SystemExit("%s: %d beats is not a whole number of segments" % (arguments.iq, len(beats)))
    settings = parse_settings(arguments)
    words = []
    for start in range(0, len(beats), BEATS):
        words.extend(filter_segment(segment_from_beats(beats[start:start + BEATS]), table, settings))
    if arguments.output:
        header = ["generated by python3 model/cf_model.py run from %s and %s" % (arguments.iq, arguments.coef)]
        write_hex(arguments.output, words, 8, header)
    else:
        for word in words:
            print("%08x" % word)
    return 0


def command_compare(arguments):
    mismatches = compare_words(read_hex(arguments.expected), read_hex(arguments.actual))
    for mismatch in mismatches[:arguments.limit]:
        print(describe_mismatch(*mismatch))
    if mismatches:
        print("%d mismatching words" % len(mismatches))
        return 1
    print("all words match")
    return 0


def command_pixel(arguments):
    values = [int(value, 0) for value in arguments.samples]
    if len(values) != 2 * FIRINGS:
        raise SystemExit("give 16 values: I0 Q0 I1 Q1 ... I7 Q7")
    pixel = [(values[2 * k], values[2 * k + 1]) for k in range(FIRINGS)]
    bins = estimate(pixel, parse_settings(arguments))
    print("R0 %d  R1 %d%+dj  D %d" % (bins.r0, bins.r1_real, bins.r1_imag, bins.diff))
    print("cb_bin %d  theta %d  vel_bin %d  matrix %d" % (bins.cb_bin, bins.theta, bins.vel_bin, bins.matrix))
    if arguments.coef:
        table = table_from_rows(read_hex(arguments.coef))
        total = power_sum(row_outputs(pixel, table[bins.matrix]))
        print("S %d  power %d" % (total, scale_power(total, arguments.out_shift)))
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="cf_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    def add_settings(sub):
        sub.add_argument("--thresh", nargs=3, default=["0x0400", "0x1000", "0x4000"], metavar="T")
        sub.add_argument("--out-shift", type=int, default=DEFAULT_OUT_SHIFT)
        sub.add_argument("--vel-round", action="store_true")

    run = commands.add_parser("run", help="filter whole segments from a beat file")
    run.add_argument("--iq", required=True)
    run.add_argument("--coef", required=True)
    run.add_argument("--output")
    add_settings(run)
    run.set_defaults(handler=command_run)

    compare = commands.add_parser("compare", help="compare two files of output words")
    compare.add_argument("expected")
    compare.add_argument("actual")
    compare.add_argument("--limit", type=int, default=20)
    compare.set_defaults(handler=command_compare)

    pixel = commands.add_parser("pixel", help="show the estimator steps of one pixel")
    pixel.add_argument("samples", nargs="+")
    pixel.add_argument("--coef")
    add_settings(pixel)
    pixel.set_defaults(handler=command_pixel)

    arguments = parser.parse_args(argv)
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
