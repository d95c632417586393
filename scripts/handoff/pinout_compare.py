#!/usr/bin/env python3
# Pinout comparison of two revisions
import argparse
import sys


def fail(message):
    print(f"pinout_compare: {message}")
    print("pinout_compare: FAIL")
    sys.exit(1)


def read_pins(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    pins = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            fail(f"{path}:{number}: expected pin, edge, order, layer, x, y: {line}")
        name, edge, order, layer, x, y = fields
        if edge not in ("west", "north", "east", "south"):
            fail(f"{path}:{number}: unknown edge {edge}")
        try:
            pins[name] = (edge, int(order), layer, round(float(x), 3), round(float(y), 3))
        except ValueError:
            fail(f"{path}:{number}: unreadable order or position: {line}")
    if not pins:
        fail(f"{path} lists no pin")
    return pins


def lef_statements(path):
    # One statement a line, as OpenROAD writes an abstract
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if line.endswith(";"):
            line = line[:-1]
        words = line.split()
        if words:
            yield words


def number(word):
    return f"{float(word):.3f}"


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    in_obs = False
    for statement in lef_statements(path):
        keyword = statement[0]
        if keyword == "SIZE" and pin is None:
            size = (number(statement[1]), number(statement[3]))
        elif keyword == "PIN":
            pin = statement[1]
            pins[pin] = {"direction": None, "use": None, "shapes": set(), "other": set()}
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "END" and len(statement) == 1:
            in_obs = False
            layer = None
        elif keyword == "END" and statement[1] == pin:
            pin = None
            layer = None
        elif pin is None or in_obs:
            continue
        elif keyword == "DIRECTION":
            pins[pin]["direction"] = statement[1]
        elif keyword == "USE":
            pins[pin]["use"] = statement[1]
        elif keyword == "LAYER":
            layer = statement[1]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                fail(f"{path}: pin {pin} has a shape before its layer")
            pins[pin]["shapes"].add((layer, keyword, tuple(number(word) for word in statement[1:])))
        elif keyword != "PORT" and keyword != "END":
            pins[pin]["other"].add(" ".join(statement))
    if size is None:
        fail(f"{path} has no SIZE")
    if not pins:
        fail(f"{path} has no PIN")
    return size, pins


def compare(label, base, final, describe):
    differences = []
    for name in sorted(set(base) | set(final)):
        if name not in final:
            differences.append(f"{label} {name}: only in the base revision")
        elif name not in base:
            differences.append(f"{label} {name}: only in the final revision")
        elif base[name] != final[name]:
            differences.append(f"{label} {name}: base {describe(base[name])}, final {describe(final[name])}")
    return differences


def describe_pin(entry):
    edge, order, layer, x, y = entry
    return f"{edge} {order} {layer} ({x:.3f} {y:.3f})"


def describe_lef_pin(entry):
    shapes = " ".join(f"{layer} {kind} {' '.join(values)}" for layer, kind, values in sorted(entry["shapes"]))
    other = " ".join(sorted(entry["other"]))
    return f"{entry['direction']} {entry['use']} {shapes} {other}".strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="views folder of the base revision")
    parser.add_argument("--final", required=True, help="views folder of the final revision")
    args = parser.parse_args()

    # Compare the pin-order files
    base_pins = read_pins(f"{args.base}/doline_jd.pins")
    final_pins = read_pins(f"{args.final}/doline_jd.pins")
    print(f"pinout_compare: pin order, {len(base_pins)} pins in the base revision, {len(final_pins)} in the final")
    differences = compare("pin order", base_pins, final_pins, describe_pin)

    # Compare the abstracts
    base_size, base_lef = read_lef(f"{args.base}/doline_jd.lef")
    final_size, final_lef = read_lef(f"{args.final}/doline_jd.lef")
    base_shapes = sum(len(pin["shapes"]) for pin in base_lef.values())
    final_shapes = sum(len(pin["shapes"]) for pin in final_lef.values())
    print(f"pinout_compare: LEF, {len(base_lef)} pins with {base_shapes} shapes in the base revision, "
          f"{len(final_lef)} with {final_shapes} in the final")
    if base_size != final_size:
        differences.append(f"LEF size: base {' by '.join(base_size)}, final {' by '.join(final_size)}")
    differences += compare("LEF pin", base_lef, final_lef, describe_lef_pin)

    for line in differences:
        print(f"pinout_compare: {line}")
    if differences:
        print(f"pinout_compare: {len(differences)} differences")
        print("pinout_compare: FAIL")
        sys.exit(1)
    print(f"pinout_compare: outline {' by '.join(base_size)} um and every pin equal")
    print("pinout_compare: PASS")


if __name__ == "__main__":
    main()
