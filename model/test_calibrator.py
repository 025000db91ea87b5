#!/usr/bin/env python3
# Calibrator model checks

import random
import sys
import tempfile
import time
from dataclasses import replace
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import calibrator as model
from calibrator import CaseParameters, FitResult, Record
from make_cases import BASIC, CASE_ROOT, CASES


def unit_settings(**changes):
    return replace(model.register_settings(CaseParameters()), **changes)


def costs_with(background, points):
    costs = np.full((model.VERTICAL_SHIFTS, model.HORIZONTAL_SHIFTS), background, dtype=np.int64)
    for (v, h), value in points.items():
        costs[v, h] = value
    return costs


# Test images
def test_texture_array_matches_scalar():
    generator = random.Random(7)
    x = [generator.randint(-5000, 5000) for _ in range(500)] + [0, -1, 2**31, 2**32 - 1]
    y = [generator.randint(-5000, 5000) for _ in range(500)] + [0, -1, 1, -(2**31)]
    for seed in (0, 1, 0x5A, 2**32 - 1):
        array = model.texture_array(x, y, seed)
        assert [int(value) for value in array] == [model.texture(a, b, seed) for a, b in zip(x, y)]


def test_images_match_scalar_pixels():
    generator = random.Random(11)
    for name, params in CASES.items():
        left, right = model.make_images(params)
        for _ in range(400):
            x = generator.randrange(model.IMAGE_WIDTH)
            y = generator.randrange(model.IMAGE_HEIGHT)
            assert left[y, x] == model.left_pixel(params, x, y), (name, x, y)
            assert right[y, x] == model.right_pixel(params, x, y), (name, x, y)


def test_outlier_box_applies_after_texture_box():
    params = replace(BASIC, texture_kind=model.TEXTURE_BOX, textured_box=(0, 10, 0, 10),
                     outlier_box=(500, 501, 500, 501))
    assert model.right_pixel(params, 500, 500) == model.texture(500, 500, params.seed + 1)
    assert model.right_pixel(params, 700, 700) == params.seed & 255


# Matching
def test_costs_match_brute_force():
    params = CASES["edges"]
    settings = model.register_settings(params)
    left, right = model.make_images(params)
    g, p = 3, 22
    assert settings.inside(g, p)
    y0 = settings.y0(g)
    x = settings.x(p)
    base = settings.hbase[g]
    costs = model.patch_costs(left, right, settings, g, p)
    for v in range(model.VERTICAL_SHIFTS):
        for h in range(model.HORIZONTAL_SHIFTS):
            total = sum(abs(model.left_pixel(params, x + i, y0 + y)
                            - model.right_pixel(params, x + base + h + i, y0 + y + v - 4))
                        for y in range(8) for i in range(16))
            assert costs[v, h] == total, (v, h)


def test_tie_goes_to_smallest_v_then_h():
    assert model.record_from_costs(costs_with(50, {})) == Record(model.REASON_EDGE, 0, 0)
    tied = costs_with(900, {(3, 5): 10, (2, 7): 10})
    assert (model.record_from_costs(tied).v, model.record_from_costs(tied).h) == (2, 7)
    tied = costs_with(900, {(3, 5): 10, (3, 2): 10})
    assert (model.record_from_costs(tied).v, model.record_from_costs(tied).h) == (3, 2)


def test_record_arithmetic():
    # Check a positive parabola offset and the confidence floor
    record = model.record_from_costs(costs_with(900, {(4, 10): 100, (3, 10): 400,
                                                      (5, 10): 200, (8, 1): 150}))
    assert record == Record(model.REASON_VALID, 4, 10, 8, 24)

    # Check that a negative offset truncates toward zero
    record = model.record_from_costs(costs_with(900, {(5, 10): 100, (4, 10): 300,
                                                      (6, 10): 500}))
    assert record.offset == 32 - 5
    assert record.confidence == 144

    # Check the zero best, saturated confidence and zero second best
    record = model.record_from_costs(costs_with(5000, {(2, 3): 0}))
    assert record == Record(model.REASON_VALID, 2, 3, -64, 255)
    record = model.record_from_costs(costs_with(5000, {(4, 10): 0, (7, 20): 0}))
    assert record.reason == model.REASON_SECOND_ZERO


def test_window_limits():
    settings = unit_settings(grid_y0=4, grid_y_step=63, patch_x0=0, patch_x_step=7,
                             hbase=(0, -1, 9, 10, -48) + (0,) * 11)
    assert settings.inside(0, 0) and settings.inside(0, 22)
    assert not settings.inside(1, 0)
    assert settings.inside(2, 22) and not settings.inside(3, 22)
    assert not settings.inside(4, 23) and settings.inside(4, 22)
    assert settings.y0(15) == 949 and not settings.inside(15, 5)


# Records and registers
def test_record_packing():
    word = Record(model.REASON_VALID, v=5, h=17, offset=-37, confidence=200).pack()
    assert word == 0x816391DB
    assert Record.unpack(word) == Record(model.REASON_VALID, 5, 17, -37, 200)
    assert Record(model.REASON_WINDOW).pack() == 1 << 26


def test_register_clamps():
    params = CaseParameters(grid_y0=0x7FF, grid_y_step=3, patch_x_step=0xF, tukey_cutoff=0x100,
                            min_records=0x3FF, hbase=(0x7FF, 0x400, -5) + (0,) * 13)
    settings = model.register_settings(params)
    assert (settings.grid_y0, settings.grid_y_step, settings.patch_x_step) == (0x3FF, 8, 7)
    assert (settings.tukey_cutoff, settings.min_records) == (1, 0x1FF)
    assert settings.hbase[:3] == (-1, -1024, -5)
    assert model.register_settings(replace(params, grid_y_step=64)).grid_y_step == 8


def test_parameter_words_round_trip():
    for params in CASES.values():
        assert CaseParameters.from_words(params.words()) == params


# Fit
def test_tukey_weight():
    assert model.tukey_weight(0, 64) == 256
    assert model.tukey_weight(64, 64) == 0 and model.tukey_weight(-64, 64) == 0
    assert model.tukey_weight(-20, 64) == model.tukey_weight(20, 64)
    assert model.tukey_weight(32, 64) == 144
    assert model.tukey_weight(63, 64) == 0


def test_fit_recovers_plane():
    settings = unit_settings()
    truth = (20000, -150, 230, -300)
    records = []
    for index in range(model.RECORDS):
        phi = model.patch_terms(settings, *divmod(index, model.PATCHES_PER_ROW))
        offset = (sum(t * term for t, term in zip(truth, phi)) + 2048) >> 12
        records.append(Record(model.REASON_VALID, 4, 10, offset, 100))
    result = model.fit(records, settings)
    assert result.valid and result.status == model.FIT_OK and result.count == model.RECORDS
    assert all(abs(got - want) <= max(2, abs(want) // 20) for got, want in zip(result.theta, truth))


def test_solver_agrees_with_float():
    generator = random.Random(3)
    settings = unit_settings()
    for _ in range(20):
        rows = []
        for index in generator.sample(range(model.RECORDS), 100):
            phi = model.patch_terms(settings, *divmod(index, model.PATCHES_PER_ROW))
            rows.append((phi, generator.randint(-144, 144), generator.randint(1, 256)))
        a = [[sum(w * phi[j] * phi[k] for phi, _, w in rows) for k in range(4)] for j in range(4)]
        b = [sum(w * phi[j] * d for phi, d, w in rows) for j in range(4)]
        status, theta = model.solve(a, b, 4)
        exact = np.linalg.solve(np.array(a, dtype=float), np.array(b, dtype=float)) * 4096
        # Allow for the bits that the normalization shift drops from b0
        assert status == model.FIT_OK
        assert all(abs(got - want) <= limit for got, want, limit in zip(theta, exact, (64, 2, 2, 2)))


def test_fit_failures():
    settings = unit_settings()
    assert model.solve([[256, 0, 0, 0], [0, 0, 0, 0], [0, 0, 1, 0], [0, 0, 0, 1]],
                       [0, 0, 0, 0], 4)[0] == model.FIT_PIVOT

    # Keep too few records, then records of one grid row only
    few = [Record(model.REASON_VALID, 4, 10, 0, 100)] * 31 + [Record(model.REASON_EDGE)] * 353
    assert model.fit(few, settings).status == model.FIT_FEW_RECORDS
    one_row = [Record(model.REASON_VALID, 4, 10, 0, 100) if index // 24 == 3
               else Record(model.REASON_EDGE) for index in range(model.RECORDS)]
    result = model.fit(one_row, replace(settings, min_records=16))
    assert (result.status, result.solves, result.theta) == (model.FIT_COVERAGE, 0, (0, 0, 0, 0))


def test_result_packing():
    result = FitResult(status=model.FIT_OK, solves=5, count=300, theta=(1 << 24, -1, 5, -(1 << 30)))
    value = model.pack_result(result, frame_number=0x1234)
    assert model.result_words(value) == [0xFF7FFFFF, 0x0005FFFF, 0x80000000, 0x1B2C1234]
    assert value & 0xFFFFFF == 0x7FFFFF
    assert (value >> 24) & 0xFFFFFF == 0xFFFFFF
    assert (value >> 72) & 0xFFFFFF == 0x800000
    assert (value >> 96) & 0xFFFF == 0x1234
    assert (value >> 112) & 0x1FF == 300
    assert (value >> 121) & 0x7 == 5 and (value >> 124) & 1 == 1 and value >> 125 == 0


# Case files
def test_case_files_match_model():
    folders = sorted(path for path in CASE_ROOT.glob("*") if (path / "params.hex").exists())
    assert folders, f"no cases in {CASE_ROOT}, run model/make_cases.py"
    for folder in folders:
        params = CaseParameters.from_words(model.read_hex(folder / "params.hex"))
        output = model.run_case(params)
        assert not model.compare_records(output.record_words(),
                                         model.read_hex(folder / "records.hex")), folder.name
        assert not model.compare_result(output.result_words(),
                                        model.read_hex(folder / "result.hex")), folder.name


def test_corrupted_record_file_is_caught():
    expected = model.read_hex(CASE_ROOT / "basic" / "records.hex")
    corrupted = list(expected)
    corrupted[100] ^= 1 << 9
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "records.hex"
        model.write_hex(path, corrupted)
        mismatches = model.compare_records(expected, model.read_hex(path))
    print(f"    corrupted file gives: {mismatches[0] if mismatches else 'no mismatch'}")
    assert len(mismatches) == 1 and mismatches[0].startswith("record 100 ")


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        start = time.time()
        try:
            function()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
            continue
        print(f"pass {name} ({time.time() - start:.2f} s)")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
