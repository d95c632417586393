# Constants from the RTL package

import pathlib
import re

PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "jd_pkg.sv"


def load(path=PACKAGE):
    pattern = re.compile(r"^\s*localparam\s+int\s+(\w+)\s*=\s*(-?\d+)\s*;")
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            values[match.group(1)] = int(match.group(2))
    if not values:
        raise RuntimeError(f"no constants found in {path}")
    return values
