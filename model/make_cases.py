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
