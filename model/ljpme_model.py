#!/usr/bin/env python3
"""Grid spreader reference model"""

import argparse
import hashlib
import pathlib
import random
import sys

GRID = 16
GRIDS = 7
POINTS = GRID * GRID * GRID
BEATS = 2048
TYPES = 256

FRACTION_BITS = 14
COORDINATE_BITS = 18
COEFFICIENT_BITS = 12
ACCUMULATOR_BITS = 32
ACCUMULATOR_MAX = (1 << (ACCUMULATOR_BITS - 1)) - 1
ACCUMULATOR_MIN = -(1 << (ACCUMULATOR_BITS - 1))
PRODUCT_SHIFT = 34
LAST_BASE = GRID - 4
RANGE_COUNT_MAX = 0xFFFF

WEIGHT_DIVISOR = 3 << 27
ONE = 1 << FRACTION_BITS


def point_index(x, y, z):
    return (x << 8) | (y << 4) | z


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def round_half_even_shift(value, shift):
    # Floor quotient and unsigned remainder, so negative ties need no special case.
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def round_half_even_divide(numerator, divisor):
    quotient, remainder = divmod(numerator, divisor)
    if 2 * remainder > divisor or (2 * remainder == divisor and quotient & 1):
        quotient += 1
    return quotient


def spline_numerators(fraction):
    f = fraction
    return (
        (ONE - f) ** 3,
        3 * f ** 3 - 6 * ONE * f ** 2 + 4 * ONE ** 3,
        -3 * f ** 3 + 3 * ONE * f ** 2 + 3 * ONE ** 2 * f + ONE ** 3,
        f ** 3,
    )


def weights(fraction):
    return tuple(round_half_even_divide(p, WEIGHT_DIVISOR) for p in spline_numerators(fraction))


def weights_by_reciprocal(fraction):
    result = []
    for p in spline_numerators(fraction):
        high = p >> 26
        third = (high * 174763) >> 19
        quotient = third >> 1
        half = third & 1
        sticky = (high % 3 != 0) or (p & ((1 << 26) - 1) != 0)
        result.append(quotient + (half & (sticky | (quotient & 1))))
    return tuple(result)


def product_increment(coefficient, point_weight):
    return round_half_even_shift(coefficient * point_weight, PRODUCT_SHIFT)


def saturating_add(accumulator, increment):
    total = accumulator + increment
    if total > ACCUMULATOR_MAX:
        return ACCUMULATOR_MAX, True
    if total < ACCUMULATOR_MIN:
        return ACCUMULATOR_MIN, True
    return total, False


def decode_record(record):
    mask = (1 << COORDINATE_BITS) - 1
    coordinates = tuple((record >> (COORDINATE_BITS * axis)) & mask for axis in range(3))
    atom_type = (record >> 54) & 0xFF
    return coordinates, atom_type


def encode_record(x, y, z, atom_type, reserved=0):
    return x | (y << 18) | (z << 36) | (atom_type << 54) | (reserved << 62)


def pack_table_entry(coefficients):
    word = 0
    for grid, coefficient in enumerate(coefficients):
        word |= (coefficient & 0xFFF) << (COEFFICIENT_BITS * grid)
    return word


def unpack_table_entry(word):
    return tuple(to_signed(word >> (COEFFICIENT_BITS * grid), COEFFICIENT_BITS) for grid in range(GRIDS))


def beat_points(beat):
    x_pair = (beat >> 8) & 7
    y = (beat >> 4) & 15
    z = beat & 15
    return (2 * x_pair, y, z), (2 * x_pair + 1, y, z)


class FrameResult:
    def __init__(self, records, grids, saturation_events, saturation_flags, range_errors, range_flag, beats):
        self.records = records
        self.grids = grids
        self.saturation_events = saturation_events
        self.saturation_flags = saturation_flags
        self.range_errors = range_errors
        self.range_flag = range_flag
        self.beats = beats

    def value(self, x, y, z, grid):
        return self.grids[grid][point_index(x, y, z)]


class Spreader:
    def __init__(self):
        self.table = [0] * TYPES
        self.grids = [[0] * POINTS for _ in range(GRIDS)]
        self.saturation_flags = 0
        self.range_errors = 0
        self.range_flag = False

    # Registers

    def write_table(self, atom_type, coefficients):
        self.table[atom_type] = pack_table_entry(coefficients)

    def read_table(self, atom_type):
        return unpack_table_entry(self.table[atom_type])

    def clear_saturation(self, mask):
        self.saturation_flags &= ~mask & 0x7F

    def clear_range_errors(self):
        self.range_errors = 0
        self.range_flag = False

    # Spreading

    def spread(self, record):
        coordinates, atom_type = decode_record(record)
        integers = [u >> FRACTION_BITS for u in coordinates]
        if any(i > LAST_BASE for i in integers):
            self.range_errors = min(self.range_errors + 1, RANGE_COUNT_MAX)
            self.range_flag = True
            return 0

        axis_weights = [weights(u & (ONE - 1)) for u in coordinates]
        coefficients = unpack_table_entry(self.table[atom_type])
        events = 0
        for kx in range(4):
            for ky in range(4):
                for kz in range(4):
                    point_weight = axis_weights[0][kx] * axis_weights[1][ky] * axis_weights[2][kz]
                    index = point_index(integers[0] + kx, integers[1] + ky, integers[2] + kz)
                    for grid in range(GRIDS):
                        increment = product_increment(coefficients[grid], point_weight)
                        total, saturated = saturating_add(self.grids[grid][index], increment)
                        self.grids[grid][index] = total
                        if saturated:
                            events |= 1 << grid
        self.saturation_flags |= events
        return events

    def read_and_clear(self):
        beats = []
        for beat in range(BEATS):
            word = 0
            for half, point in enumerate(beat_points(beat)):
                index = point_index(*point)
                for grid in range(GRIDS):
                    word |= (self.grids[grid][index] & 0xFFFFFFFF) << (224 * half + 32 * grid)
                    self.grids[grid][index] = 0
            beats.append(word)
        return beats

    def run_frame(self, records):
        events = 0
        for record in records:
            events |= self.spread(record)
        grids = [list(values) for values in self.grids]
        beats = self.read_and_clear()
        return FrameResult(list(records), grids, events, self.saturation_flags, self.range_errors, self.range_flag, beats)


# Case files

class CaseError(Exception):
    pass


def parse_integer(text):
    return int(text, 0)


def parse_coordinate(text):
    if ":" in text:
        integer, fraction = text.split(":")
        integer = int(integer, 0)
        fraction = int(fraction, 0)
        if not (0 <= integer < GRID and 0 <= fraction < ONE):
            raise CaseError(f"coordinate out of format: {text}")
        return (integer << FRACTION_BITS) | fraction
    value = int(text, 0)
    if not 0 <= value < (1 << COORDINATE_BITS):
        raise CaseError(f"coordinate out of format: {text}")
    return value


class Case:
    def __init__(self, path):
        self.path = pathlib.Path(path)
        self.steps = []
        self.parse()

    def parse(self):
        for number, raw in enumerate(self.path.read_text().splitlines(), 1):
            line = raw.split("#", 1)[0].split()
            if not line:
                continue
            try:
                self.steps.append((number, self.parse_line(line)))
            except (ValueError, IndexError, CaseError) as error:
                raise CaseError(f"{self.path.name}:{number}: {error}") from None

    @staticmethod
    def parse_line(words):
        keyword = words[0]
        if keyword == "table":
            coefficients = [int(word, 0) for word in words[2:9]]
            if len(coefficients) != GRIDS or any(not -2048 <= c < 2048 for c in coefficients):
                raise CaseError("table needs a type and seven coefficients in [-2048, 2047]")
            return ("table", int(words[1], 0), coefficients)
        if keyword == "frame":
            return ("frame",)
        if keyword == "end":
            return ("end",)
        if keyword in ("atom", "record", "repeat"):
            count = 1
            if keyword == "repeat":
                count = int(words[1], 0)
                words = words[2:]
                keyword = words[0]
            if keyword == "atom":
                x, y, z = (parse_coordinate(word) for word in words[1:4])
                record = encode_record(x, y, z, int(words[4], 0))
            elif keyword == "record":
                record = parse_integer(words[1])
            else:
                raise CaseError(f"repeat of {keyword}")
            return ("atoms", [record] * count)
        if keyword == "clear_saturation":
            return ("clear_saturation", int(words[1], 0))
        if keyword == "clear_range":
            return ("clear_range",)
        if keyword == "expect":
            kind = words[1]
            values = [int(word, 0) for word in words[2:]]
            sizes = {"weights": 5, "value": 5, "saturation": 1, "events": 1, "range": 2, "beat": 2, "nonzero": 1}
            if kind not in sizes or len(values) != sizes[kind]:
                raise CaseError(f"bad expectation: {' '.join(words)}")
            return ("expect", kind, values)
        raise CaseError(f"unknown keyword {keyword}")


class Checker:
    def __init__(self, case, verbose=False):
        self.case = case
        self.verbose = verbose
        self.failures = []
        self.checked = 0

    def compare(self, number, what, got, expected):
        self.checked += 1
        if got != expected:
            self.failures.append(f"{self.case.path.name}:{number}: {what}: got {got}, expected {expected}")
        elif self.verbose:
            print(f"  ok {what} = {got}")

    def run(self):
        spreader = Spreader()
        pending = None
        result = None
        frames = []

        for number, step in self.case.steps:
            kind = step[0]
            if kind in ("frame", "end", "clear_saturation", "clear_range") and pending is not None:
                result = spreader.run_frame(pending)
                frames.append(result)
                pending = None
            if kind == "table":
                spreader.write_table(step[1], step[2])
            elif kind == "frame":
                pending = []
            elif kind == "atoms":
                if pending is None:
                    raise CaseError(f"{self.case.path.name}:{number}: atom outside a frame")
                pending.extend(step[1])
            elif kind == "clear_saturation":
                spreader.clear_saturation(step[1])
            elif kind == "clear_range":
                spreader.clear_range_errors()
            elif kind == "expect":
                self.expect(number, step[1], step[2], pending, result)
        if pending is not None:
            raise CaseError(f"{self.case.path.name}: last frame has no end")
        return frames

    def expect(self, number, kind, values, pending, result):
        if kind == "weights":
            fraction = values[0]
            self.compare(number, f"weights({fraction})", list(weights(fraction)), values[1:])
            self.compare(number, f"reciprocal weights({fraction})", list(weights_by_reciprocal(fraction)), values[1:])
            return
        if pending is not None:
            raise CaseError(f"{self.case.path.name}:{number}: expect {kind} inside an open frame")
        if result is None:
            raise CaseError(f"{self.case.path.name}:{number}: expect {kind} before any frame")
        if kind == "saturation":
            self.compare(number, "saturation flags", result.saturation_flags, values[0])
        elif kind == "events":
            self.compare(number, "saturation events", result.saturation_events, values[0])
        elif kind == "range":
            self.compare(number, "range errors", [result.range_errors, int(result.range_flag)], values)
        elif kind == "beat":
            beat, word = values
            self.compare(number, f"beat {beat}", f"{result.beats[beat]:0112x}", f"{word:0112x}")
        elif kind == "value":
            x, y, z, grid, value = values
            self.compare(number, f"grid {grid} at ({x}, {y}, {z})", result.value(x, y, z, grid), value)
        elif kind == "nonzero":
            count = sum(1 for grid in result.grids for value in grid if value)
            self.compare(number, "nonzero values", count, values[0])


# Output files

def write_hex_files(frames, spreader_table, directory):
    directory = pathlib.Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "table.hex").write_text("".join(f"{word:032x}\n" for word in spreader_table))
    for number, frame in enumerate(frames):
        (directory / f"atoms_{number}.hex").write_text("".join(f"{record:016x}\n" for record in frame.records))
        (directory / f"beats_{number}.hex").write_text("".join(f"{word:0112x}\n" for word in frame.beats))


def random_case(seed, frames, atoms):
    generator = random.Random(seed)
    lines = [f"# random case, seed {seed}"]
    types = generator.sample(range(TYPES), 8)
    for atom_type in types:
        coefficients = [generator.randrange(-2048, 2048) for _ in range(GRIDS)]
        lines.append(f"table {atom_type} " + " ".join(str(c) for c in coefficients))
    for _ in range(frames):
        lines.append("frame")
        for _ in range(atoms):
            integer_limit = GRID - 1 if generator.random() < 0.02 else LAST_BASE
            coordinates = [
                f"{generator.randint(0, integer_limit)}:{generator.randrange(ONE)}" for _ in range(3)
            ]
            lines.append("atom " + " ".join(coordinates) + f" {generator.choice(types)}")
        lines.append("end")
    return "\n".join(lines) + "\n"


def summarize(frames):
    for number, frame in enumerate(frames):
        nonzero = sum(1 for grid in frame.grids for value in grid if value)
        digest = hashlib.sha256("".join(f"{word:0112x}" for word in frame.beats).encode()).hexdigest()[:16]
        print(
            f"frame {number}: nonzero {nonzero}, saturation events {frame.saturation_events:#04x}, "
            f"flags {frame.saturation_flags:#04x}, range errors {frame.range_errors} "
            f"(flag {int(frame.range_flag)}), beat digest {digest}"
        )


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the LJ-PME grid spreader.")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="run a case file and compare its expectations")
    run.add_argument("case")
    run.add_argument("--dump", metavar="DIR", help="write table.hex, atoms_N.hex and beats_N.hex")
    run.add_argument("--verbose", action="store_true")

    weight = commands.add_parser("weights", help="print the weights of a 14-bit fraction")
    weight.add_argument("fraction", type=lambda text: int(text, 0))

    generate = commands.add_parser("random", help="write a random case file")
    generate.add_argument("--seed", type=int, default=1)
    generate.add_argument("--frames", type=int, default=1)
    generate.add_argument("--atoms", type=int, default=64)
    generate.add_argument("output")

    arguments = parser.parse_args(argv)

    if arguments.command == "weights":
        print(" ".join(str(w) for w in weights(arguments.fraction)))
        return 0

    if arguments.command == "random":
        text = random_case(arguments.seed, arguments.frames, arguments.atoms)
        pathlib.Path(arguments.output).write_text(text)
        print(f"wrote {arguments.output}")
        return 0

    checker = Checker(Case(arguments.case), arguments.verbose)
    frames = checker.run()
    summarize(frames)
    if arguments.dump:
        table = [0] * TYPES
        for _, step in checker.case.steps:
            if step[0] == "table":
                table[step[1]] = pack_table_entry(step[2])
        write_hex_files(frames, table, arguments.dump)
        print(f"wrote hex files to {arguments.dump}")
    for failure in checker.failures:
        print(f"MISMATCH {failure}")
    print(f"{checker.checked - len(checker.failures)} passed, {len(checker.failures)} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
