# Hex dumps of slot intermediates

import pathlib
import shutil

import numpy as np

import jd_model


def word(value, bits):
    return int(value) & ((1 << bits) - 1)


def complex_lines(pair, bits):
    re = np.asarray(pair[0]).reshape(-1)
    im = np.asarray(pair[1]).reshape(-1)
    digits = (2 * bits + 3) // 4
    return [f"{(word(i, bits) << bits) | word(r, bits):0{digits}x}" for r, i in zip(re, im)]


def real_lines(values, bits):
    digits = (bits + 3) // 4
    return [f"{word(v, bits):0{digits}x}" for v in np.asarray(values).reshape(-1)]


def write(folder, name, lines):
    path = pathlib.Path(folder) / name
    path.write_text("\n".join(lines) + "\n")


def dump_row(folder, prefix, row, with_c):
    if with_c:
        write(folder, f"{prefix}_C.hex", complex_lines(row["C"], 16))
    write(folder, f"{prefix}_L.hex", complex_lines(row["L"], 16))
    write(folder, f"{prefix}_p.hex", real_lines(row["p"], 16))
    write(folder, f"{prefix}_t.hex", real_lines(row["t"], 40))


def dump_system(folder, prefix, mf, z, d):
    write(folder, f"{prefix}_ec.hex", complex_lines(mf["ec"], 12))
    write(folder, f"{prefix}_u.hex", complex_lines(mf["u"], 16))
    write(folder, f"{prefix}_y.hex", complex_lines(mf["y"], 16))
    write(folder, f"{prefix}_z.hex", complex_lines(z, 16))
    write(folder, f"{prefix}_d.hex", complex_lines(d, 16))


def dump_slot(folder, e, h, descriptor, trace):
    folder = pathlib.Path(folder)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    # Inputs
    write(folder, "chips.hex", complex_lines(e, 12))
    write(folder, "taps.hex", complex_lines(h, 16))
    write(folder, "descriptor.txt", [f"{key} {value:#06x}" for key, value in descriptor.items()])

    # Pass 1
    pass1 = trace["pass1"]
    write(folder, "p1_D.hex", complex_lines(pass1["D"], 16))
    write(folder, "p1_B.hex", complex_lines(pass1["B"], 16))
    dump_row(folder, "p1_row0", pass1["rows"][0], False)
    for index in range(1, len(pass1["rows"])):
        dump_row(folder, f"p1_row{index}", pass1["rows"][index], True)
    for field, result in enumerate(trace["pass1_fields"]):
        dump_system(folder, f"p1_f{field + 1}", result["mf"], result["z"], result["d"])

    # Pilots
    for field, result in enumerate(trace["pilots"]):
        write(folder, f"pilots_f{field + 1}.hex", complex_lines(result["pilots"], 16))
        write(folder, f"pilot_chips_f{field + 1}.hex", complex_lines(result["chips"], 12))

    # Soft pilots of the final revision
    if "soft" in trace:
        soft = trace["soft"]
        write(folder, "soft_noise.hex", real_lines(soft["noise"], 32))
        write(folder, "soft_weights.hex", [f"{shift:02x}{reciprocal:04x}" for reciprocal, shift in soft["weights"]])
        write(folder, "soft_pilot_words.hex", [f"{value:016x}" for value in jd_model.pilot_words(soft["pilots"])])

    # Pass 2 segments, numbered 0 to 7 in processing order
    for number, segment in enumerate(trace["segments"]):
        prefix = f"s{number}"
        ls = segment["ls"]
        write(folder, f"{prefix}_residual.hex", complex_lines(ls["residual"], 12))
        write(folder, f"{prefix}_G.hex", complex_lines(ls["G"], 40))
        write(folder, f"{prefix}_r.hex", complex_lines(ls["r"], 40))
        write(folder, f"{prefix}_A.hex", complex_lines(ls["A"], 16))
        write(folder, f"{prefix}_v.hex", complex_lines(ls["v"], 16))
        dump_row(folder, f"{prefix}_ls", ls["factor"], False)
        write(folder, f"{prefix}_floored.hex", [f"{int(ls['floored']):x}"])
        write(folder, f"{prefix}_delta.hex", complex_lines(ls["delta"], 16))
        write(folder, f"{prefix}_taps.hex", complex_lines(segment["taps"], 16))
        write(folder, f"{prefix}_D.hex", complex_lines(segment["D"], 16))
        write(folder, f"{prefix}_B.hex", complex_lines(segment["B"], 16))
        dump_row(folder, f"{prefix}_first", segment["first"], False)
        dump_row(folder, f"{prefix}_row1", segment["converged"], True)
        dump_system(folder, prefix, segment["mf"], segment["z"], segment["d"])

    # Output symbols
    write(folder, "symbols.hex", symbol_lines(trace["outputs"]))


def symbol_lines(outputs):
    lines = []
    for code, index, re, im in outputs:
        value = (code << 38) | (index << 32) | (word(re, 16) << 16) | word(im, 16)
        lines.append(f"{value:011x}")
    return lines
