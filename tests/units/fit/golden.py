#!/usr/bin/env python3
"""Expected fit results for the fit unit testbench."""

import argparse
import random
import sys

GRID_ROWS = 16
PATCHES = 24
RECORDS = GRID_ROWS * PATCHES
SOLVES = 5
ACCUMULATOR_BITS = 40
CASE_WORDS = 400
RECORD_OFFSET = 16


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


def record_fields(record):
    offset = record & 0x1FF
    if offset & 0x100:
        offset -= 0x200
    confidence = (record >> 9) & 0xFF
    valid = (record >> 31) & 1
    return offset, confidence, valid


def regressors(settings, address):
    grid = address // PATCHES
    patch = address % PATCHES
    x = 8 * (settings["patch_x0"] + patch * settings["patch_x_step"])
    y0 = settings["grid_y0"] + grid * settings["grid_y_step"]
    u = x + 8 - 640
    w = y0 + 4 - 480
    return (1, u, w, (u * w) >> 10)


def weights(settings, records, theta, solve):
    cutoff = max(1, settings["tukey_cutoff"])
    scale = (1 << 24) // (cutoff * cutoff)
    result = []
    for address, record in enumerate(records):
        offset, confidence, valid = record_fields(record)
        if not valid or confidence < settings["conf_threshold"]:
            result.append(0)
            continue
        if solve == 0:
            result.append(256)
            continue
        phi = regressors(settings, address)
        residual = offset - (sum(t * p for t, p in zip(theta, phi)) >> 12)
        if abs(residual) >= cutoff:
            result.append(0)
            continue
        taper = (residual * residual * scale) >> 16
        result.append(((256 - taper) ** 2) >> 8)
    return result


def solve_system(matrix_sums, right_sums, pivot_fraction):
    """Return (status, theta) for one solve."""
    values = [matrix_sums[j][k] for j in range(4) for k in range(j, 4)] + right_sums
    shift = 0
    while any(abs(value >> shift) >= (1 << 29) for value in values):
        shift += 1
    m = [[matrix_sums[j][k] >> shift for k in range(4)] for j in range(4)]
    q = [value >> shift for value in right_sums]
    diagonal = [m[k][k] for k in range(4)]

    for k in range(4):
        pivot = m[k][k]
        if pivot <= 0 or 256 * pivot < diagonal[k] * pivot_fraction:
            return 1, None
        for j in range(k + 1, 4):
            factor = saturate(divide_toward_zero(m[j][k] << 16, pivot), 32)
            for col in range(k + 1, 4):
                m[j][col] = saturate(m[j][col] - ((factor * m[k][col]) >> 16), 32)
            q[j] = saturate(q[j] - ((factor * q[k]) >> 16), 32)

    theta = [0, 0, 0, 0]
    for k in range(3, -1, -1):
        error = q[k] - sum((m[k][col] * theta[col]) >> 12 for col in range(k + 1, 4))
        error = saturate(error, 48)
        theta[k] = saturate(divide_toward_zero(error << 12, m[k][k]), 32)
    return 0, theta


def fit(settings, records):
    """Run the five solves and return the result fields."""
    theta = [0, 0, 0, 0]
    used = 0
    status = 0
    solves = 0
    for solve in range(SOLVES):
        weight = weights(settings, records, theta, solve)
        chosen = [a for a in range(RECORDS) if weight[a] > 0]
        rows = {a // PATCHES for a in chosen}
        columns = {a % PATCHES for a in chosen}
        if len(chosen) < settings["min_records"]:
            status = 2
            break
        if len(rows) < 2 or len(columns) < 3:
            status = 3
            break

        matrix_sums = [[0] * 4 for _ in range(4)]
        right_sums = [0] * 4
        for address in chosen:
            phi = regressors(settings, address)
            offset = record_fields(records[address])[0]
            for j in range(4):
                for k in range(4):
                    matrix_sums[j][k] += weight[address] * phi[j] * phi[k]
                right_sums[j] += weight[address] * phi[j] * offset
        matrix_sums = [[wrap(v, ACCUMULATOR_BITS) for v in row] for row in matrix_sums]
        right_sums = [wrap(v, ACCUMULATOR_BITS) for v in right_sums]

        status, solved = solve_system(matrix_sums, right_sums, settings["pivot_fraction"])
        if status:
            break
        theta = solved
        used = len(chosen)
        solves += 1
    return {
        "theta": theta,
        "used": used,
        "solves": solves,
        "valid": int(solves == SOLVES),
        "status": status,
    }


def pack_result(fields, frame_number):
    word = 0
    for index, value in enumerate(fields["theta"]):
        word |= (saturate(value, 24) & 0xFFFFFF) << (24 * index)
    word |= (frame_number & 0xFFFF) << 96
    word |= (fields["used"] & 0x1FF) << 112
    word |= (fields["solves"] & 0x7) << 121
    word |= (fields["valid"] & 1) << 124
    word |= (fields["status"] & 0x7) << 125
    return word


DEFAULT_SETTINGS = {
    "grid_y0": 24,
    "grid_y_step": 60,
    "patch_x0": 8,
    "patch_x_step": 6,
    "conf_threshold": 20,
    "tukey_cutoff": 64,
    "pivot_fraction": 4,
    "min_records": 32,
}


def make_record(offset, confidence, valid=True):
    if not valid:
        return (1 << 26)
    return (1 << 31) | ((confidence & 0xFF) << 9) | (offset & 0x1FF)


def field_records(settings, rng, model, outlier_share, invalid_share, noise):
    records = []
    for address in range(RECORDS):
        phi = regressors(settings, address)
        offset = sum(t * p for t, p in zip(model, phi)) >> 12
        offset += rng.randint(-noise, noise)
        if rng.random() < outlier_share:
            offset += rng.choice([-1, 1]) * rng.randint(70, 140)
        offset = saturate(offset, 9)
        if rng.random() < invalid_share:
            records.append(make_record(0, 0, valid=False))
        else:
            records.append(make_record(offset, rng.randint(0, 255)))
    return records


def build_cases(seed):
    rng = random.Random(seed)
    cases = []

    # Field with outliers at the register defaults
    settings = dict(DEFAULT_SETTINGS)
    records = field_records(settings, rng, [40000, -300, 500, 200], 0.08, 0.1, 3)
    cases.append(("field_outliers", settings, records))

    # Tight cut-off, so that later solves reject most records
    settings = dict(DEFAULT_SETTINGS, tukey_cutoff=3, conf_threshold=0, min_records=200)
    records = field_records(settings, rng, [-20000, 250, -400, 900], 0.2, 0.0, 6)
    cases.append(("later_solve_fails", settings, records))

    # Every weighted record in one grid row
    settings = dict(DEFAULT_SETTINGS, min_records=8)
    records = field_records(settings, rng, [10000, 100, 100, 0], 0.0, 0.0, 2)
    records = [r if a // PATCHES == 5 else make_record(0, 0, valid=False)
               for a, r in enumerate(records)]
    cases.append(("single_row", settings, records))

    # Two patch columns only
    settings = dict(DEFAULT_SETTINGS, min_records=8)
    records = field_records(settings, rng, [10000, 100, 100, 0], 0.0, 0.0, 2)
    records = [r if a % PATCHES in (3, 17) else make_record(0, 0, valid=False)
               for a, r in enumerate(records)]
    cases.append(("two_columns", settings, records))

    # Too few records above the confidence threshold
    settings = dict(DEFAULT_SETTINGS, conf_threshold=200)
    records = field_records(settings, rng, [10000, 100, 100, 50], 0.0, 0.0, 2)
    records = [make_record(record_fields(r)[0], 220 if a % 13 == 0 else 100)
               for a, r in enumerate(records)]
    cases.append(("few_records", settings, records))

    # Two neighbouring grid rows far from the centre leave the focal ratio column nearly
    # dependent on the constant one
    settings = dict(DEFAULT_SETTINGS, grid_y0=576, grid_y_step=8)
    records = field_records(settings, rng, [30000, 100, -200, 300], 0.0, 0.0, 2)
    records = [r if a // PATCHES < 2 else make_record(0, 0, valid=False)
               for a, r in enumerate(records)]
    cases.append(("near_singular", settings, records))

    # Largest register values, beyond the image
    settings = {
        "grid_y0": 1023, "grid_y_step": 63, "patch_x0": 255, "patch_x_step": 7,
        "conf_threshold": 0, "tukey_cutoff": 255, "pivot_fraction": 0, "min_records": 3,
    }
    records = [make_record(rng.randint(-256, 255), rng.randint(0, 255)) for _ in range(RECORDS)]
    cases.append(("largest_geometry", settings, records))

    # Zero cut-off, which counts as 1
    settings = dict(DEFAULT_SETTINGS, tukey_cutoff=0, min_records=1)
    records = field_records(settings, rng, [8192, 0, 0, 0], 0.0, 0.0, 0)
    cases.append(("zero_cutoff", settings, records))

    # Random records and settings
    for index in range(4):
        settings = {
            "grid_y0": rng.randint(4, 60),
            "grid_y_step": rng.randint(8, 58),
            "patch_x0": rng.randint(0, 20),
            "patch_x_step": rng.randint(2, 7),
            "conf_threshold": rng.randint(0, 60),
            "tukey_cutoff": rng.randint(1, 255),
            "pivot_fraction": rng.randint(0, 24),
            "min_records": rng.randint(0, 120),
        }
        model = [rng.randint(-600000, 600000), rng.randint(-2000, 2000),
                 rng.randint(-2000, 2000), rng.randint(-4000, 4000)]
        records = field_records(settings, rng, model, rng.random() * 0.3,
                                rng.random() * 0.3, rng.randint(0, 20))
        cases.append((f"random_{index}", settings, records))

    # Patch columns centred one pixel left of the image centre, so that every record at
    # unit weight makes the first factor exactly -1.0 and the divider's negative quotient
    # divides without remainder
    settings = dict(DEFAULT_SETTINGS, grid_y0=4, grid_y_step=8, conf_threshold=0,
                    tukey_cutoff=48, pivot_fraction=1)
    records = field_records(settings, rng, [-40000, -330, 330, -380], 0.0, 0.0, 3)
    cases.append(("exact_factor", settings, records))
    return cases


def case_words(settings, records, frame_number, expected):
    words = [
        settings["grid_y0"], settings["grid_y_step"], settings["patch_x0"],
        settings["patch_x_step"], settings["conf_threshold"], settings["tukey_cutoff"],
        settings["pivot_fraction"], settings["min_records"], frame_number,
    ]
    words += [(expected >> (32 * i)) & 0xFFFFFFFF for i in range(4)]
    words += [0] * (RECORD_OFFSET - len(words))
    words += records
    assert len(words) == CASE_WORDS
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    cases = build_cases(arguments.seed)
    words = [len(cases)]
    for index, (name, settings, records) in enumerate(cases):
        frame_number = (0x1230 + 7 * index) & 0xFFFF
        fields = fit(settings, records)
        expected = pack_result(fields, frame_number)
        print(f"case {index:2d} {name:18s} status {fields['status']} "
              f"solves {fields['solves']} used {fields['used']:3d} theta {fields['theta']}")
        words += case_words(settings, records, frame_number, expected)

    with open(arguments.output, "w") as handle:
        handle.write("// fit unit cases\n")
        for word in words:
            handle.write(f"{word & 0xFFFFFFFF:08x}\n")
    print(f"wrote {len(cases)} cases to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
