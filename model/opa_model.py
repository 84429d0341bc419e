# Dambulla-OPA reference model

import math
from collections import namedtuple

# Array
ELEMENTS = 1024
SLICES = 8
SLICE_ELEMENTS = 128
TAPS = 15
REACH = 7
TURN = 4096

# Lanes and timing
LANES = 5
LANE_CHOICES = (3, 4, 5, 8)
LATENCY_MARGIN = 40

# Memory map
MATRIX_BASE = 0x10000
CALIBRATION_BASE = 0x20000
BROADCAST = 0x8000
ROW_WORDS = 8
CALIBRATION_WORDS = 2

Calibration = namedtuple("Calibration", "offset scale ceiling")
Command = namedtuple("Command", "step base tag")
Mapping = namedtuple("Mapping", "clamped heat root code")


def check_range(name, value, low, high):
    if not low <= value <= high:
        raise ValueError(f"{name} {value} outside {low}..{high}")


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


# Index a global element
def element_index(slice_index, element):
    check_range("slice", slice_index, 0, SLICES - 1)
    check_range("element", element, 0, SLICE_ELEMENTS - 1)
    return SLICE_ELEMENTS * slice_index + element


def split_index(i):
    check_range("element index", i, 0, ELEMENTS - 1)
    return divmod(i, SLICE_ELEMENTS)


# Derive the update timing
def cycles_per_element(lanes=LANES):
    if lanes not in LANE_CHOICES:
        raise ValueError(f"LANES {lanes} is not one of {LANE_CHOICES}")
    return -(-TAPS // lanes)


def update_interval(lanes=LANES):
    return SLICE_ELEMENTS * cycles_per_element(lanes)


def latency_limit(lanes=LANES):
    return update_interval(lanes) + LATENCY_MARGIN


def config_value(lanes=LANES):
    return update_interval(lanes) << 16 | lanes


# Form the wanted phase
def phase(i, base, step, offset):
    check_range("base", base, 0, TURN - 1)
    check_range("step", step, 0, TURN - 1)
    check_range("offset", offset, 0, TURN - 1)
    return (base + i * step + offset) % TURN


def phases(base, step, offsets):
    return [phase(i, base, step, offsets[i]) for i in range(ELEMENTS)]


# Apply the crosstalk band
def power(i, rows, phase_list):
    coefficients = rows[i]
    if len(coefficients) != TAPS:
        raise ValueError(f"row {i} has {len(coefficients)} coefficients")
    total = 0
    for t, coefficient in enumerate(coefficients):
        check_range("coefficient", coefficient, -0x8000, 0x7FFF)
        neighbour = i + t - REACH
        if 0 <= neighbour < ELEMENTS:
            total += coefficient * phase_list[neighbour]
    return total


# Map power to a drive code
def map_steps(power_value, scale, ceiling):
    check_range("power", power_value, -(1 << 31), (1 << 31) - 1)
    check_range("scale", scale, 0, 0xFFFF)
    check_range("ceiling", ceiling, 0, 0xFFFF)
    clamped = max(power_value, 0)
    heat = (clamped * scale) >> 16
    root = math.isqrt(heat)
    return Mapping(clamped, heat, root, min(root, ceiling))


def map_code(power_value, scale, ceiling):
    return map_steps(power_value, scale, ceiling).code


# Split and join matrix rows
def row_words(row):
    return [(row >> (32 * k)) & 0xFFFFFFFF for k in range(ROW_WORDS)]


def row_from_words(words):
    row = 0
    for k, word in enumerate(words):
        check_range("row word", word, 0, 0xFFFFFFFF)
        row |= word << (32 * k)
    return row


def row_coefficients(row):
    return [to_signed16(row >> (16 * t)) for t in range(TAPS)]


def row_reserved(row):
    return (row >> 240) & 0xFFFF


def pack_row(coefficients, reserved=0):
    if len(coefficients) != TAPS:
        raise ValueError(f"a row holds {TAPS} coefficients, not {len(coefficients)}")
    check_range("reserved", reserved, 0, 0xFFFF)
    row = reserved << 240
    for t, coefficient in enumerate(coefficients):
        check_range("coefficient", coefficient, -0x8000, 0x7FFF)
        row |= (coefficient & 0xFFFF) << (16 * t)
    return row


# Split and join calibration words
def calibration_words(word):
    return [word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF]


def calibration_from_words(words):
    low, high = words
    check_range("calibration word", low, 0, 0xFFFFFFFF)
    check_range("calibration word", high, 0, 0xFFFFFFFF)
    return high << 32 | low


def calibration_fields(word):
    return Calibration(word & 0xFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0xFFFF)


def calibration_reserved(word):
    return (word >> 12) & 0xF, (word >> 48) & 0xFFFF


def pack_calibration(offset, scale, ceiling, reserved_low=0, reserved_high=0):
    check_range("offset", offset, 0, TURN - 1)
    check_range("scale", scale, 0, 0xFFFF)
    check_range("ceiling", ceiling, 0, 0xFFFF)
    check_range("reserved bits 15:12", reserved_low, 0, 0xF)
    check_range("reserved bits 63:48", reserved_high, 0, 0xFFFF)
    return reserved_high << 48 | ceiling << 32 | scale << 16 | reserved_low << 12 | offset


# Pack the steering command
def pack_command(step, base, tag):
    check_range("step", step, 0, TURN - 1)
    check_range("base", base, 0, TURN - 1)
    check_range("tag", tag, 0, 0xFF)
    return tag << 24 | base << 12 | step


def command_fields(word):
    check_range("cmd_data", word, 0, 0xFFFFFFFF)
    return Command(word & 0xFFF, (word >> 12) & 0xFFF, (word >> 24) & 0xFF)


# Form host addresses
def memory_offset(slice_index, element, broadcast):
    check_range("slice", slice_index, 0, SLICES - 1)
    check_range("element", element, 0, SLICE_ELEMENTS - 1)
    return (BROADCAST if broadcast else 0) | slice_index << 12 | element << 5


def matrix_address(slice_index, element, word, broadcast=False):
    check_range("row word", word, 0, ROW_WORDS - 1)
    return MATRIX_BASE | memory_offset(slice_index, element, broadcast) | word << 2


def calibration_address(slice_index, element, word, broadcast=False):
    check_range("calibration word", word, 0, CALIBRATION_WORDS - 1)
    return CALIBRATION_BASE | memory_offset(slice_index, element, broadcast) | word << 2


# Compute one update from the memory contents
def frame_steps(command, rows, calibration):
    if len(rows) != ELEMENTS or len(calibration) != ELEMENTS:
        raise ValueError(f"a frame needs {ELEMENTS} rows and calibration words")
    step, base, _ = command_fields(command)
    fields = [calibration_fields(word) for word in calibration]
    coefficients = [row_coefficients(row) for row in rows]
    phase_list = phases(base, step, [field.offset for field in fields])
    powers = [power(i, coefficients, phase_list) for i in range(ELEMENTS)]
    mappings = [map_steps(powers[i], fields[i].scale, fields[i].ceiling) for i in range(ELEMENTS)]
    return phase_list, powers, mappings


def frame(command, rows, calibration):
    _, _, mappings = frame_steps(command, rows, calibration)
    return [mapping.code for mapping in mappings]
