# Dambulla-OPA reference model tests

import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import opa_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
FULL_SCALE = 0xFFFF
NO_CEILING = 0xFFFF


def expect(actual, expected, what):
    if actual != expected:
        raise AssertionError(f"{what}: expected {expected!r}, got {actual!r}")


def expect_codes(actual, expected, what):
    wrong = [i for i in range(len(expected)) if actual[i] != expected[i]]
    if wrong or len(actual) != len(expected):
        first = wrong[0] if wrong else min(len(actual), len(expected))
        raise AssertionError(
            f"{what}: {len(wrong)} codes differ, first at element {first}: "
            f"expected {expected[first:first + 1]}, got {actual[first:first + 1]}"
        )


def expect_error(function, *arguments):
    try:
        function(*arguments)
    except ValueError:
        return
    raise AssertionError(f"{function.__name__}{arguments} was accepted")


def single_row(taps):
    row = [0] * model.TAPS
    for t, value in taps.items():
        row[t] = value
    return row


def read_values(name):
    with open(os.path.join(CASES_DIR, name)) as handle:
        return [int(line, 16) for line in handle.read().splitlines() if line and not line.startswith("//")]


# Phase
def test_phase_wraps():
    expect(model.phase(2, 4000, 100, 4095), 103, "4000 + 2 * 100 + 4095")
    expect(model.phase(1023, 4095, 4095, 4095), 3071, "all ones at element 1023")
    expect(model.phase(0, 0, 4095, 0), 0, "element 0 takes no step")
    expect_error(model.phase, 0, 0, 0, 4096)


# Power
def test_single_coefficient():
    phase_list = [0] * model.ELEMENTS
    phase_list[500] = 1000
    rows = [[0] * model.TAPS for _ in range(model.ELEMENTS)]
    rows[500] = single_row({7: 100})
    expect(model.power(500, rows, phase_list), 100000, "centre tap 100 at phase 1000")

    # Move the phase to neighbour i - 7 and use a negative tap
    phase_list[493] = 2000
    rows[500] = single_row({0: -3})
    expect(model.power(500, rows, phase_list), -6000, "tap 0 of -3 at phase 2000")


def test_array_edges():
    phase_list = list(range(model.ELEMENTS))
    rows = [[0] * model.TAPS for _ in range(model.ELEMENTS)]
    rows[3] = [1] * model.TAPS
    rows[1020] = [1] * model.TAPS
    expect(model.power(3, rows, phase_list), 55, "element 3 sums phases 0 to 10")
    expect(model.power(1020, rows, phase_list), 11198, "element 1020 sums phases 1013 to 1023")

    # Taps that reach outside the array see phase zero
    full = [4095] * model.ELEMENTS
    rows[0] = single_row({t: 5 for t in range(7)})
    rows[1023] = single_row({t: 9 for t in range(8, 15)})
    expect(model.power(0, rows, full), 0, "element 0, taps west of the array only")
    expect(model.power(1023, rows, full), 0, "element 1023, taps east of the array only")
    rows[0][7] = 2
    rows[1023][7] = 1
    expect(model.power(0, rows, full), 8190, "element 0 with its own tap")
    expect(model.power(1023, rows, full), 4095, "element 1023 with its own tap")


def test_extreme_sums():
    full = [4095] * model.ELEMENTS
    rows = [[0x7FFF] * model.TAPS, [-0x8000] * model.TAPS] * (model.ELEMENTS // 2)
    expect(model.power(500, rows, full), 2012712975, "fifteen taps of 32767 at phase 4095")
    expect(model.power(501, rows, full), -2012774400, "fifteen taps of -32768 at phase 4095")
    expect(model.map_code(2012712975, FULL_SCALE, NO_CEILING), 44862, "largest code")
    expect(model.map_code(-2012774400, FULL_SCALE, NO_CEILING), 0, "most negative power")


# Mapper
def test_map_single_coefficient():
    steps = model.map_steps(100000, FULL_SCALE, NO_CEILING)
    expect(steps.heat, 99998, "heat of 100000 at full scale")
    expect(steps.root, 316, "root of 99998")
    expect(steps.code, 316, "code")


def test_clamp():
    expect(model.map_code(-6000, FULL_SCALE, NO_CEILING), 0, "negative power")
    expect(model.map_code(-1, FULL_SCALE, NO_CEILING), 0, "power -1")
    expect(model.map_code(0, FULL_SCALE, NO_CEILING), 0, "power 0")
    expect(model.map_code(1, FULL_SCALE, NO_CEILING), 0, "power 1 floors to heat 0")
    expect(model.map_code(2, FULL_SCALE, NO_CEILING), 1, "power 2")


def test_perfect_square():
    expect(model.map_steps(3045512, 0x8000, NO_CEILING).heat, 1522756, "half of 3045512")
    expect(model.map_code(3045512, 0x8000, NO_CEILING), 1234, "heat 1234 squared")
    expect(model.map_code(3045511, 0x8000, NO_CEILING), 1233, "heat 1234 squared - 1 after the floor")
    expect(model.map_code(3045510, 0x8000, NO_CEILING), 1233, "heat 1234 squared - 1")


def test_scale_and_ceiling():
    expect(model.map_code(100000, FULL_SCALE, 300), 300, "ceiling caps")
    expect(model.map_code(100000, FULL_SCALE, 315), 315, "ceiling one below the root")
    expect(model.map_code(100000, FULL_SCALE, 316), 316, "ceiling equal to the root")
    expect(model.map_code(100000, FULL_SCALE, 317), 316, "ceiling one above the root")
    expect(model.map_code(100000, FULL_SCALE, 0), 0, "ceiling zero")
    expect(model.map_code(100000, 0, NO_CEILING), 0, "scale zero")
    expect_error(model.map_code, 100000, 0x10000, NO_CEILING)


# Memory words
def test_row_layout():
    coefficients = single_row({0: 1, 1: -1, 2: 0x1234, 3: -0x8000, 4: 0x7FFF, 14: -2})
    row = model.pack_row(coefficients, reserved=0xBEEF)
    words = [0xFFFF0001, 0x80001234, 0x00007FFF, 0, 0, 0, 0, 0xBEEFFFFE]
    expect(model.row_words(row), words, "host words of the row")
    expect(model.row_from_words(words), row, "row from host words")
    expect(model.row_coefficients(row), coefficients, "coefficients back")
    expect(model.row_reserved(row), 0xBEEF, "reserved half")
    expect(f"{row:064x}"[-4:], "0001", "coefficient 0 in the low digits")


def test_calibration_layout():
    word = model.pack_calibration(0xABC, 0x1234, 0x5678, reserved_low=0xF, reserved_high=0x9ABC)
    expect(word, 0x9ABC56781234FABC, "packed word")
    expect(model.calibration_words(word), [0x1234FABC, 0x9ABC5678], "host words")
    expect(model.calibration_from_words([0x1234FABC, 0x9ABC5678]), word, "word from host words")
    expect(tuple(model.calibration_fields(word)), (0xABC, 0x1234, 0x5678), "fields")
    expect(tuple(model.calibration_fields(0xFFFF00000000F000)), (0, 0, 0), "reserved bits alone")


def test_command_layout():
    expect(model.pack_command(0x123, 0x456, 0x78), 0x78456123, "cmd_data")
    expect(tuple(model.command_fields(0x78456123)), (0x123, 0x456, 0x78), "fields")


def test_addresses():
    expect(model.matrix_address(3, 5, 7), 0x130BC, "matrix slice 3 element 5 word 7")
    expect(model.matrix_address(7, 127, 7), 0x17FFC, "last matrix word")
    expect(model.matrix_address(3, 5, 7, broadcast=True), 0x1B0BC, "matrix broadcast")
    expect(model.calibration_address(0, 0, 0), 0x20000, "first calibration word")
    expect(model.calibration_address(7, 127, 1), 0x27FE4, "last calibration word")
    expect(model.calibration_address(0, 1, 1, broadcast=True), 0x28024, "calibration broadcast")
    expect_error(model.calibration_address, 0, 0, 2)
    expect_error(model.matrix_address, 8, 0, 0)


def test_element_index():
    expect(model.element_index(3, 5), 389, "slice 3 element 5")
    expect(model.split_index(1023), (7, 127), "element 1023")
    expect_error(model.element_index, 0, 128)


def test_timing():
    for lanes, cycles, interval in ((3, 5, 640), (4, 4, 512), (5, 3, 384), (8, 2, 256)):
        expect(model.cycles_per_element(lanes), cycles, f"E for LANES {lanes}")
        expect(model.update_interval(lanes), interval, f"T for LANES {lanes}")
        expect(model.latency_limit(lanes), interval + 40, f"latency limit for LANES {lanes}")
    expect(model.config_value(), 0x01800005, "CONFIG with five lanes")
    expect_error(model.cycles_per_element, 6)


# Whole frame
def test_frame_from_memory_words():
    rows = [0] * model.ELEMENTS
    calibration = [model.pack_calibration(0, FULL_SCALE, NO_CEILING)] * model.ELEMENTS
    rows[0] = model.pack_row(single_row({7: 1}))
    rows[10] = model.pack_row(single_row({7: 3, 8: 2}))
    rows[1000] = model.pack_row(single_row({7: 1000}))

    # Ramp of one count an element from base 0
    codes = model.frame(model.pack_command(1, 0, 0), rows, calibration)
    expect(codes[10], 7, "element 10, power 52")
    expect(codes[1000], 999, "element 1000, power 1000000")
    expect(sum(1 for code in codes if code), 2, "nonzero codes")

    # Base 4095 puts element 0 at phase 4095
    codes = model.frame(model.pack_command(1, 4095, 0), rows, calibration)
    expect(codes[0], 63, "element 0 at phase 4095")
    expect(codes[10], 6, "element 10, power 47")

    # Reserved bits and the tag change nothing
    marked_rows = [row | 0xFFFF << 240 for row in rows]
    marked_calibration = [word | 0xFFFF << 48 | 0xF << 12 for word in calibration]
    marked_codes = model.frame(model.pack_command(1, 4095, 0xFF), marked_rows, marked_calibration)
    expect_codes(marked_codes, codes, "codes with reserved bits set")


def test_slices_with_halos():
    rows = read_values("vectors_matrix.hex")
    calibration = read_values("vectors_calib.hex")
    commands = read_values("vectors_commands.hex")
    coefficients = [model.row_coefficients(row) for row in rows]
    offsets = [model.calibration_fields(word).offset for word in calibration]
    for command in commands:
        step, base, _ = model.command_fields(command)
        phase_list = model.phases(base, step, offsets)
        codes = model.frame(command, rows, calibration)

        # Rebuild every slice from its own phases and the halos at its edges
        for s in range(model.SLICES):
            first = 128 * s
            west = phase_list[first - 7 : first] if s > 0 else [0] * 7
            east = phase_list[first + 128 : first + 135] if s < model.SLICES - 1 else [0] * 7
            window = west + phase_list[first : first + 128] + east
            for j in range(128):
                i = first + j
                total = sum(coefficients[i][t] * window[j + t] for t in range(model.TAPS))
                field = model.calibration_fields(calibration[i])
                expect(codes[i], model.map_code(total, field.scale, field.ceiling), f"slice {s} element {j}")


# Vector files
def test_vector_format():
    shapes = {
        "vectors_matrix.hex": (1024, 64),
        "vectors_calib.hex": (1024, 16),
        "vectors_commands.hex": (3, 8),
        "vectors_codes.hex": (3072, 4),
    }
    for name, (count, width) in shapes.items():
        with open(os.path.join(CASES_DIR, name)) as handle:
            text = handle.read()
        lines = text.splitlines()
        expect(lines[0], gen_cases.HEADER, f"{name} first line")
        expect(len(lines) - 1, count, f"{name} values")
        for number, line in enumerate(lines[1:], start=2):
            if len(line) != width or line.strip("0123456789abcdef"):
                raise AssertionError(f"{name} line {number} is {line!r}, not {width} lower-case hex digits")
        expect(text.endswith("\n"), True, f"{name} ends with a newline")


def test_vector_codes_match_model():
    rows = read_values("vectors_matrix.hex")
    calibration = read_values("vectors_calib.hex")
    commands = read_values("vectors_commands.hex")
    codes = read_values("vectors_codes.hex")
    for n, command in enumerate(commands):
        expect_codes(model.frame(command, rows, calibration), codes[n * 1024 : n * 1024 + 1024], f"codes of command {n}")


def test_vectors_are_current():
    files, _ = gen_cases.build_cases()
    for name in gen_cases.FILE_NAMES:
        with open(os.path.join(CASES_DIR, name)) as handle:
            committed = handle.read().splitlines()
        fresh = files[name].splitlines()
        for number, (old, new) in enumerate(zip(committed, fresh), start=1):
            if old != new:
                raise AssertionError(f"{name} line {number}: committed {old!r}, generator gives {new!r}")
        expect(len(committed), len(fresh), f"{name} line count")


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error}")
            if not isinstance(error, AssertionError):
                traceback.print_exc(limit=3)
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
