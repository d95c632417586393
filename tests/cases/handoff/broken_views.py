#!/usr/bin/env python3
# Broken copies of the hand-off views
import argparse
import re
import sys

PITCH = 0.48


# Move bus_req by one Metal2 pitch and leave out scan_out[7]
def edit_pins(text):
    lines = []
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] == "scan_out[7]":
            continue
        if fields and fields[0] == "bus_req":
            fields[4] = f"{float(fields[4]) + PITCH:.3f}"
            line = " ".join(fields)
        lines.append(line)
    return "\n".join(lines) + "\n"


# Move bus_req, turn sym_ready into an output, drop the Metal3 obstruction
def edit_lef(text):
    block = re.search(r"  PIN bus_req\n.*?  END bus_req\n", text, re.S)
    moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
                   lambda match: "RECT  {:.3f} {} {:.3f} {} ;".format(
                       float(match.group(1)) + PITCH, match.group(2), float(match.group(3)) + PITCH, match.group(4)),
                   block.group(0))
    text = text.replace(block.group(0), moved)
    block = re.search(r"  PIN sym_ready\n.*?  END sym_ready\n", text, re.S)
    text = text.replace(block.group(0), block.group(0).replace("DIRECTION INPUT", "DIRECTION OUTPUT"))
    obstructions = re.search(r"  OBS\n.*?  END\n", text, re.S)
    trimmed = re.sub(r"    LAYER Metal3 ;\n(\s+RECT[^\n]*\n)+", "", obstructions.group(0))
    return text.replace(obstructions.group(0), trimmed)


# Lengthen the setup time of tap_re[0] by 0.2 ns
def edit_liberty(text):
    block = re.search(r'pin\("tap_re\[0\]"\) \{.*?timing_type : setup_rising;.*?\n    \}\n', text, re.S)
    setup_start = block.group(0).index("setup_rising")
    head, tail = block.group(0)[:setup_start], block.group(0)[setup_start:]
    tail = re.sub(r'values\("([-0-9.]+)"\)', lambda match: f'values("{float(match.group(1)) + 0.2:.5f}")', tail)
    return text.replace(block.group(0), head + tail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="views folder of a finished layout")
    parser.add_argument("out", help="folder for the broken copies")
    args = parser.parse_args()
    edits = (("doline_jd.pins", edit_pins), ("doline_jd.lef", edit_lef), ("doline_jd_slow.lib", edit_liberty))
    for name, edit in edits:
        original = open(f"{args.views}/{name}").read()
        broken = edit(original)
        if broken == original:
            sys.exit(f"broken_views: {name} unchanged")
        open(f"{args.out}/{name}", "w").write(broken)
        print(f"broken_views: {args.out}/{name} written")


if __name__ == "__main__":
    main()
