#!/usr/bin/env python3
# Model self test

import math
import pathlib
import shutil
import subprocess
import sys

import numpy as np

import jd_constants
import jd_model

ROOT = pathlib.Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "model" / "selftest"

failures = []


def expect(name, condition):
    print(f"{'ok  ' if condition else 'FAIL'} {name}", flush=True)
    if not condition:
        failures.append(name)


def raises(function, error):
    try:
        function()
    except error:
        return True
    return False


WORK.mkdir(parents=True, exist_ok=True)

# Reject a package without constants
empty = WORK / "empty_pkg.sv"
empty.write_text("package jd_pkg;\nendpackage\n")
expect("empty package is rejected", raises(lambda: jd_constants.load(empty), RuntimeError))

# Reject constants that break a scale relation
package = (ROOT / "rtl" / "jd_pkg.sv").read_text()
broken = WORK / "broken_pkg.sv"
broken.write_text(package.replace("localparam int S_MF = 6;", "localparam int S_MF = 7;"))
saved = dict(jd_model.K)
jd_model.K.update(jd_constants.load(broken))
expect("broken S_MF is rejected", raises(jd_model.check_constants, ValueError))
jd_model.K.clear()
jd_model.K.update(saved)
expect("package constants pass", not raises(jd_model.check_constants, ValueError))

# Stop on an accumulator overflow
expect("overflow is caught", raises(lambda: jd_model.check_acc(1 << 39), jd_model.AccumulatorOverflow))
expect("largest accumulator value passes", not raises(lambda: jd_model.check_acc((1 << 39) - 1),
                                                      jd_model.AccumulatorOverflow))

# Compare the rounding and the pivot with exact references
rng = np.random.default_rng(5)
values = rng.integers(-(1 << 30), 1 << 30, 2000)
shift = 7
reference = [math.floor((int(v) + 64) / 128) for v in values]
expect("rnd is round half up", list(jd_model.rnd(values, shift)) == reference)
expect("rnd rejects a zero shift", raises(lambda: jd_model.rnd(values, 0), ValueError))
arguments = list(rng.integers(1, 1 << 38, 2000)) + [0, -5, 1, 4095, 4096, 1 << 44]
pivots = [min(65535, math.isqrt((1 << 44) // max(int(t), 1))) for t in arguments]
expect("pivot matches math.isqrt", [jd_model.pivot(t) for t in arguments] == pivots)

# Detect a corrupted case file
copy = WORK / "cases"
shutil.rmtree(copy, ignore_errors=True)
shutil.copytree(ROOT / "tests" / "cases" / "qpsk4", copy / "qpsk4")
check = [sys.executable, "make_cases.py", "--check", "--only", "qpsk4", "--out", str(copy)]
clean = subprocess.run(check, cwd=ROOT / "model", capture_output=True, text=True)
expect("case check passes on a clean copy", clean.returncode == 0 and "CASES PASS" in clean.stdout)
expect_file = copy / "qpsk4" / "expect.hex"
lines = expect_file.read_text().splitlines()
lines[17] = f"{int(lines[17], 16) ^ 1:011x}"
expect_file.write_text("\n".join(lines) + "\n")
corrupt = subprocess.run(check, cwd=ROOT / "model", capture_output=True, text=True)
expect("case check fails on a flipped bit", corrupt.returncode != 0 and "CASES FAIL" in corrupt.stdout)

print("SELFTEST FAIL" if failures else "SELFTEST PASS")
sys.exit(1 if failures else 0)
