#!/usr/bin/env python3
# Soft pilot tables

import argparse
import math
import pathlib
import sys

import jd_constants

ROOT = pathlib.Path(__file__).resolve().parent.parent

SEGMENTS = 8
RECIPROCAL_ENTRIES = 16
CONFIDENCE = 4
TABLE_TOLERANCE = 2.0
BREAKPOINTS = {
    "QPSK": (0, 20, 40, 60, 84, 112, 152, 216),
    "16": (0, 40, 80, 128, 184, 256, 352, 496),
}


def table_scale(constants, modulation):
    """Table input per unit of the tanh argument."""
    level = 4 * (constants["P_QPSK"] if modulation == "QPSK" else constants["P_16"])
    axes = 2 * 2 * constants["SYMBOLS_PER_FIELD"]
    return 2.0 ** (constants["SOFT_E0"] + 11) / (level * axes * CONFIDENCE)


def table(constants, modulation):
    """Breakpoints, values and slopes of one table, derived from tanh."""
    peak = constants["P_QPSK"] if modulation == "QPSK" else constants["P_16"]
    scale = table_scale(constants, modulation)
    breakpoints = BREAKPOINTS[modulation]
    values = [round(peak * math.tanh(x / scale)) for x in breakpoints]
    values[-1] = peak
    slopes = []
    for j in range(SEGMENTS - 1):
        rise = values[j + 1] - values[j]
        slopes.append(round(rise * 2 ** constants["SOFT_S_T"] / (breakpoints[j + 1] - breakpoints[j])))
    slopes.append(0)
    return list(breakpoints), values, slopes


def reciprocals():
    """Mantissa reciprocal 2^11 / (1 + (i + 0.5) / 16), rounded to five significant bits."""
    return [128 * round(512 / (33 + 2 * i)) for i in range(RECIPROCAL_ENTRIES)]


def package_lines(constants):
    lines = []
    for index, value in enumerate(reciprocals()):
        lines.append(f"  localparam int SOFT_RECIP_{index} = {value};")
    for modulation in ("QPSK", "16"):
        breakpoints, values, slopes = table(constants, modulation)
        for name, row in (("X", breakpoints), ("Y", values), ("M", slopes)):
            for index, value in enumerate(row):
                lines.append(f"  localparam int SOFT_{modulation}_{name}{index} = {value};")
    return lines


def error_report(constants, modulation):
    """Largest error of the table against peak * tanh over the table input range."""
    import jd_model
    peak = constants["P_QPSK"] if modulation == "QPSK" else constants["P_16"]
    scale = table_scale(constants, modulation)
    worst = 0.0
    for x in range(constants["SOFT_X_MAX"] + 1):
        value = jd_model.soft_table(x, modulation)
        worst = max(worst, abs(value - peak * math.tanh(x / scale)))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--package", default=str(jd_constants.PACKAGE))
    arguments = parser.parse_args()
    constants = jd_constants.load(arguments.package)
    expected = package_lines(constants)
    if not arguments.check:
        print("\n".join(expected))
        return 0

    # Compare every derived constant with the package
    failures = 0
    for line in expected:
        name = line.split()[2]
        value = int(line.split()[4].rstrip(";"))
        if constants.get(name) != value:
            print(f"MISMATCH {name}: package {constants.get(name)}, derived {value}", flush=True)
            failures += 1
    if not failures:
        for modulation in ("QPSK", "16"):
            error = error_report(constants, modulation)
            print(f"table {modulation}: largest error {error:.2f} pilot units", flush=True)
            if error > TABLE_TOLERANCE:
                print(f"table {modulation} is off by more than {TABLE_TOLERANCE} pilot units", flush=True)
                failures += 1
    print("SOFT TABLE FAIL" if failures else "SOFT TABLE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
