#!/usr/bin/env python3
# Calibrator test case writer

import collections
import sys
import time
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from calibrator import (GRID_ROWS, CaseParameters, TEXTURE_BOX, TEXTURE_FLAT, read_hex,
                        run_case, write_hex)

CASE_ROOT = Path(__file__).resolve().parent.parent / "tests" / "cases"

# Basic image
BASIC = CaseParameters(seed=1, shift_x=-10, field=(2816, 8, -11, 6))

# Edge bases
EDGE_BASES = (0, -1, 0, 9, 10, -48, -12, -13, -1024, 1023, 0, 2, -4, 5, -7, 3)

# Beyond-range bases, with the true h at 22 - HBASE
BEYOND_BASES = (0, -1, -2, -6, 22, 23, 30, 0, 4, 0, -1, -2, 22, 23, 0, 0)

# Compact grid: grid row 15 reads right rows up to 135, so a frame's records are complete after 136 lines.
# Its rows span only 128 image rows, which makes the fit's pivots small, so PIVOT_FRACTION is 1.
COMPACT = dict(grid_y0=4, grid_y_step=8, pivot_fraction=1)

# Grid rows 2 to 13 moved left by 1024 columns, which leaves four patches of each inside the image
SPARSE_BASES = (0, 0) + (-1024,) * 12 + (0, 0)

CASES = {
    "basic": BASIC,
    "outliers": replace(BASIC, conf_threshold=16, tukey_cutoff=48,
                        outlier_box=(395, 630, 255, 340)),
    # Write the steps as 0x7F and 0xF to check that only bits 5:0 and 2:0 are kept
    "edges": replace(BASIC, grid_y0=3, grid_y_step=0x7F, patch_x0=0, patch_x_step=0xF,
                     hbase=EDGE_BASES),
    "flat": replace(BASIC, seed=0x5A, texture_kind=TEXTURE_FLAT),
    "single_row": replace(BASIC, texture_kind=TEXTURE_BOX, textured_box=(0, 1279, 430, 470),
                          min_records=16),
    "mid_frame": replace(BASIC, hbase=tuple((g % 4) * 4 - 6 for g in range(GRID_ROWS)),
                         conf_threshold=40, tukey_cutoff=48),
    # Flat below row 320 and one outlier column in patch (5, 3), which leaves that
    # patch a zero best and a zero second best
    "second_zero": replace(BASIC, texture_kind=TEXTURE_BOX, shift_x=0, field=(0, 0, 0, 0),
                           textured_box=(-4096, 4095, -4096, 320),
                           outlier_box=(208, 208, 320, 328)),
    "beyond_range": replace(BASIC, shift_x=-22, field=(2048, 10, -48, 8), grid_y0=4,
                            grid_y_step=63, hbase=BEYOND_BASES),

    # Compact variants, for frames that complete within the first 136 lines
    # A step of 10 keeps the matcher ahead of a line every 2,000 cycles
    "basic_compact": replace(BASIC, **(COMPACT | {"grid_y_step": 10})),
    "outliers_compact": replace(BASIC, **COMPACT, conf_threshold=16, tukey_cutoff=48,
                                outlier_box=(395, 630, 36, 51)),
    "mid_frame_compact": replace(BASIC, **COMPACT,
                                 hbase=tuple((g % 4) * 4 - 6 for g in range(GRID_ROWS)),
                                 conf_threshold=40, tukey_cutoff=48),
    "flat_compact": replace(BASIC, **COMPACT, seed=0x5A, texture_kind=TEXTURE_FLAT),
    "single_row_compact": replace(BASIC, **COMPACT, texture_kind=TEXTURE_BOX,
                                  textured_box=(0, 1279, 60, 67), min_records=16),
    "second_zero_compact": replace(BASIC, **COMPACT, texture_kind=TEXTURE_BOX, shift_x=0,
                                   field=(0, 0, 0, 0), textured_box=(-4096, 4095, -4096, 40),
                                   outlier_box=(208, 208, 40, 48)),
    # A field of -6 to +6 rows over the compact grid. PIVOT_FRACTION 0 lets the fit run until the
    # Tukey weights leave too few records, with theta0 saturated.
    "beyond_compact": replace(BASIC, **(COMPACT | {"pivot_fraction": 0}), shift_x=-22,
                              field=(-168920, 10, -410, 8), hbase=BEYOND_BASES),
    # GRID_Y_STEP written as 0x48 and PATCH_X_STEP as 0xF to check that only bits 5:0 and 2:0 are kept
    "edges_compact": replace(BASIC, **(COMPACT | {"grid_y0": 3, "grid_y_step": 0x48}), patch_x0=0,
                             patch_x_step=0xF, hbase=EDGE_BASES),
    # GRID_Y0 at its reset value, for the frame after a configuration reset. MIN_RECORDS is above
    # the 130 valid records, so that the fit stops before its first solve.
    "sparse_rows": replace(BASIC, **(COMPACT | {"grid_y0": 24}), hbase=SPARSE_BASES,
                           conf_threshold=16, tukey_cutoff=48, min_records=200),
    # Every register at its reset value but GRID_Y0, which puts grid row 15 on 948
    "basic_bottom": replace(BASIC, grid_y0=48),
    # Grid row 0 one row below the limit, so every patch is outside the image
    "below_image": replace(BASIC, grid_y0=949, grid_y_step=8),
    # Only patch 23 of grid row 15 inside the image, so that record 383 comes straight from the
    # minimum search of the frame's one matched patch, 132 lines after the start of frame
    "last_patch": replace(BASIC, grid_y0=0, grid_y_step=8, patch_x0=80, patch_x_step=2,
                          hbase=(1023,) * 15 + (-1000,)),
}


def summarize(name, output, seconds):
    reasons = collections.Counter(record.reason for record in output.records)
    counts = "  ".join(f"r{reason}:{reasons[reason]}" for reason in range(5))
    excluded = sum(1 for record in output.records
                   if record.valid and record.confidence < output.settings.conf_threshold)
    fit = output.fit
    print(f"{name}: {counts}  below threshold {excluded}  ({seconds:.2f} s)")
    for step in fit.steps:
        theta = " ".join(f"{value:7d}" for value in step.theta) if step.theta else "-"
        print(f"  solve {step.index}: status {step.status}  records {step.count:3d}  theta {theta}")
    print(f"  result: status {fit.status}  solves {fit.solves}  valid {int(fit.valid)}"
          f"  records {fit.count}")


def write_case(name, params):
    start = time.time()
    output = run_case(params)
    folder = CASE_ROOT / name
    folder.mkdir(parents=True, exist_ok=True)

    # Write the three files and read them back
    files = {"params.hex": params.words(),
             "records.hex": output.record_words(),
             "result.hex": output.result_words()}
    for filename, words in files.items():
        write_hex(folder / filename, words)
        if read_hex(folder / filename) != words:
            raise RuntimeError(f"{folder / filename} does not read back")
    summarize(name, output, time.time() - start)


def main(names):
    unknown = [name for name in names if name not in CASES]
    if unknown:
        sys.exit(f"unknown case {', '.join(unknown)}; cases are {', '.join(CASES)}")
    for name in names or CASES:
        write_case(name, CASES[name])
    print(f"wrote {len(names or CASES)} cases to {CASE_ROOT}")


if __name__ == "__main__":
    main(sys.argv[1:])
