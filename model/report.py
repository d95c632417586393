#!/usr/bin/env python3
# Detection quality report

import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import argparse
import pathlib
import sys

import numpy as np

import channel
import jd_model
import reference

ROOT = pathlib.Path(__file__).resolve().parent.parent
OUTPUT_GAIN = reference.OUTPUT_GAIN


def transmitted(sim, field):
    levels = sim["levels"]
    return (levels[0][field] + 1j * levels[1][field]) * sim["scale"] * OUTPUT_GAIN


def as_complex(pair):
    return pair[0] + 1j * pair[1]


def decibel(signal, error):
    return 10 * np.log10(signal / error)


def random_slot(seed, snr_db, speed_kmh, code_mask=0xFFFF, qam_share=0.5, tap_error_db=-30.0):
    rng = np.random.default_rng(seed + 100000)
    modulation_mask = int(sum(1 << k for k in range(16) if rng.uniform() < qam_share))
    scramble = int(rng.integers(0, 1 << 16))
    return channel.simulate_slot(seed, code_mask, modulation_mask & code_mask, scramble,
                                 snr_db, speed_kmh=speed_kmh, tap_error_db=tap_error_db)


class Accumulator:
    def __init__(self):
        self.signal = {}
        self.error = {}

    def add(self, key, reference_symbols, estimate, mask):
        active = reference_symbols[..., mask]
        self.signal[key] = self.signal.get(key, 0.0) + float(np.sum(np.abs(active) ** 2))
        self.error[key] = self.error.get(key, 0.0) + float(
            np.sum(np.abs(estimate[..., mask] - active) ** 2))

    def value(self, key):
        return decibel(self.signal[key], self.error[key])


def active_codes(descriptor):
    return np.array([(descriptor["code_mask"] >> k) & 1 == 1 for k in range(16)])


def warm_started_segments(sim, trace, pass1_row):
    """Pass 2 as first planned: each segment's row from the segment before it."""
    previous = pass1_row
    results = []
    for segment in trace["segments"]:
        row = jd_model.factor_step(segment["D"], segment["B"], (previous["L"], previous["p"]))
        previous = row
        results.append(jd_model.substitute(segment["mf"]["y"], segment["first"], row)[1])
    return results


def bit_errors(estimate, levels, modulation):
    """Hard bit errors of one axis against the transmitted levels."""
    sign_errors = np.sum(np.sign(estimate + 0.5) != np.sign(levels))
    if not modulation:
        return int(sign_errors), levels.size
    magnitude = np.where(np.abs(estimate) >= jd_model.K["THR_16"], 3, 1)
    return int(sign_errors + np.sum(magnitude != np.abs(levels))), 2 * levels.size


def quality(slots, snr_db, speed_kmh, out, log, code_mask=0xFFFF, qam_share=0.5,
            tap_error_db=-30.0, noise=None, noise_floor=None, seed_offset=0, observe=None):
    """Quality tables of one operating point.

    noise replaces the descriptor's NOISE, noise_floor raises it to at least that value and
    seed_offset moves every slot seed. A dict observe receives the block-row losses
    ("row_losses") and, per slot, the pass-1 and pass-2 signal and error sums over the
    slot's segments ("slots").
    """
    rows = Accumulator()
    segments = Accumulator()
    errors = {}
    floored = 0
    seed_base = 1000 + int(speed_kmh) * 10 + int(snr_db) + seed_offset
    for number in range(slots):
        sim = random_slot(seed_base + number, snr_db, speed_kmh, code_mask, qam_share, tap_error_db)
        descriptor = sim["descriptor"]
        if noise is not None:
            descriptor["noise"] = noise
        if noise_floor is not None:
            descriptor["noise"] = max(descriptor["noise"], noise_floor)
        slot = Accumulator()
        codes = jd_model.effective_codes(descriptor["scramble"])
        mask = active_codes(descriptor)
        trace = {}
        jd_model.run_slot(sim["e"], sim["h"], descriptor, trace)
        warm = warm_started_segments(sim, trace, trace["pass1"]["rows"][-1])

        # Pass 1 per block row, fixed point and exact MMSE
        for field in range(2):
            sent = transmitted(sim, field)
            fixed = as_complex(trace["pass1_fields"][field]["d"])
            x_ext = jd_model.extended_pilot_chips(field, None, descriptor)
            exact = reference.mmse(sim["e"], field, 0, 352, sim["h"], x_ext, codes,
                                   descriptor["code_mask"], descriptor["noise"])
            for row in range(22):
                rows.add(("fixed", field, row), sent[row], fixed[row], mask)
                rows.add(("exact", field, row), sent[row], exact[row], mask)

        # Pass 1 against pass 2 per segment
        for number_segment, segment in enumerate(trace["segments"]):
            field = segment["field"]
            window = slice(segment["start"], segment["start"] + segment["length"])
            sent = transmitted(sim, field)[window]
            pass1 = as_complex(trace["d1"][field])[window]
            pass2 = as_complex(segment["d"])
            x_ext = jd_model.extended_pilot_chips(field, trace["pilots"][field]["chips"], descriptor)
            exact = reference.mmse(sim["e"], field, 16 * segment["start"],
                                   16 * (segment["start"] + segment["length"]), segment["taps"],
                                   x_ext, codes, descriptor["code_mask"], descriptor["noise"])
            segments.add(("pass1", number_segment), sent, pass1, mask)
            segments.add(("pass2", number_segment), sent, pass2, mask)
            segments.add(("exact", number_segment), sent, exact, mask)
            segments.add(("warm", number_segment), sent, as_complex(warm[number_segment]), mask)
            slot.add("pass1", sent, pass1, mask)
            slot.add("pass2", sent, pass2, mask)
            floored += int(segment["ls"]["floored"])

            # Bit errors of both passes
            for k in np.flatnonzero(mask):
                modulation = (descriptor["modulation_mask"] >> k) & 1
                for axis in range(2):
                    sent_levels = sim["levels"][axis][field][window, k]
                    for name, values in (("pass1", trace["d1"][field][axis][window, k]),
                                         ("pass2", segment["d"][axis][:, k])):
                        wrong, total = bit_errors(values, sent_levels, modulation)
                        key = (name, "16QAM" if modulation else "QPSK")
                        counted = errors.get(key, (0, 0))
                        errors[key] = (counted[0] + wrong, counted[1] + total)
        if observe is not None:
            observe.setdefault("slots", []).append(
                {name: (slot.signal[name], slot.error[name]) for name in ("pass1", "pass2")})
        log(f"  slot {number + 1} of {slots} done")

    # Print the tables
    load = (f"{bin(code_mask).count('1')} codes, "
            + ("QPSK and 16QAM mixed" if qam_share > 0 else "QPSK only"))
    lines = [f"Quality at {snr_db:g} dB chip SNR, {speed_kmh:g} km/h, 2 GHz, {slots} slots, {load}, "
             f"tap set error {tap_error_db:g} dB, NOISE "
             + ("from the SNR" if noise is None else f"set to {noise}")
             + ("" if noise_floor is None else f", held at {noise_floor} or more")
             + ("" if not seed_offset else f", slot seeds moved by {seed_offset}"),
             "SINR = 10 log10(sum |d|^2 / sum |d_hat - d|^2) over active codes, d transmitted",
             "",
             "Pass 1 per block row (dB)",
             f"{'row':>4} {'f1 fixed':>9} {'f1 exact':>9} {'f1 loss':>8} "
             f"{'f2 fixed':>9} {'f2 exact':>9} {'f2 loss':>8}"]
    losses = []
    for row in range(22):
        values = []
        for field in range(2):
            fixed = rows.value(("fixed", field, row))
            exact = rows.value(("exact", field, row))
            values += [fixed, exact, exact - fixed]
            losses.append(exact - fixed)
        lines.append(f"{row:>4} " + " ".join(f"{v:>{w}.2f}" for v, w in zip(values, (9, 9, 8) * 2)))
    if observe is not None:
        observe["row_losses"] = losses
    lines.append(f"loss over the {len(losses)} block rows: mean {np.mean(losses):.2f} dB, "
                 f"largest {np.max(losses):.2f} dB")
    lines += ["", "Pass 1 against pass 2 per segment (dB)",
              f"{'seg':>4} {'field':>5} {'symbols':>8} {'pass 1':>7} {'pass 2':>7} "
              f"{'exact':>7} {'warm':>7}"]
    for number_segment in range(8):
        field, segment = divmod(number_segment, 4)
        start = jd_model.SEGMENT_START[segment]
        length = jd_model.SEGMENT_LENGTH[segment]
        lines.append(f"{number_segment:>4} {field + 1:>5} {start:>3}-{start + length - 1:<4} "
                     f"{segments.value(('pass1', number_segment)):>7.2f} "
                     f"{segments.value(('pass2', number_segment)):>7.2f} "
                     f"{segments.value(('exact', number_segment)):>7.2f} "
                     f"{segments.value(('warm', number_segment)):>7.2f}")
    lines += ["exact: floating-point MMSE of the segment with the same pilots and taps",
              "warm: pass 2 with each segment's row warm-started from the segment before",
              f"segments that kept the midamble taps (floor): {floored} of {8 * slots}",
              "", "Bit error rate"]
    for modulation in ("QPSK", "16QAM"):
        for name in ("pass1", "pass2"):
            wrong, total = errors.get((name, modulation), (0, 0))
            if not total:
                continue
            rate = wrong / total
            lines.append(f"  {modulation:>5} {name}: {wrong} of {total} bits, BER {rate:.4f}")
    return lines


def revision_quality(slots, snr_db, speed_kmh, log, code_mask=0xFFFF, qam_share=0.5):
    """Pass 1, pass 2 of both revisions and pass 2 with the transmitted symbols as pilots."""
    names = ("pass1", "base", "final", "true")
    errors = {}
    sinr = Accumulator()
    seed_base = 1000 + int(speed_kmh) * 10 + int(snr_db)
    for number in range(slots):
        sim = random_slot(seed_base + number, snr_db, speed_kmh, code_mask, qam_share)
        descriptor = sim["descriptor"]
        mask = active_codes(descriptor)
        traces = {}
        for name in names[1:]:
            traces[name] = {}
            known = sim["levels"] if name == "true" else None
            revision = "final" if name == "final" else "base"
            jd_model.run_slot(sim["e"], sim["h"], descriptor, traces[name], known_levels=known,
                              revision=revision)

        # Bit errors and SINR over every segment
        for index, segment in enumerate(traces["base"]["segments"]):
            field = segment["field"]
            window = slice(segment["start"], segment["start"] + segment["length"])
            estimates = {"pass1": tuple(part[window] for part in traces["base"]["d1"][field])}
            for name in names[1:]:
                estimates[name] = traces[name]["segments"][index]["d"]
            sent = transmitted(sim, field)[window]
            for name in names:
                sinr.add(name, sent, as_complex(estimates[name]), mask)
            for k in np.flatnonzero(mask):
                modulation = (descriptor["modulation_mask"] >> k) & 1
                for axis in range(2):
                    sent_levels = sim["levels"][axis][field][window, k]
                    for name in names:
                        wrong, total = bit_errors(estimates[name][axis][:, k], sent_levels, modulation)
                        key = (name, "16QAM" if modulation else "QPSK")
                        counted = errors.get(key, (0, 0))
                        errors[key] = (counted[0] + wrong, counted[1] + total)
        log(f"  slot {number + 1} of {slots} done")

    # Table of one operating point
    load = (f"{bin(code_mask).count('1')} codes, "
            + ("QPSK and 16QAM mixed" if qam_share > 0 else "QPSK only"))
    lines = [f"{speed_kmh:g} km/h, {snr_db:g} dB chip SNR, 2 GHz, {slots} slots, {load}",
             f"{'':>6} {'':>8} {'pass 1':>15} {'pass 2 base':>15} {'pass 2 final':>15} "
             f"{'true pilots':>15}"]
    for modulation in ("QPSK", "16QAM"):
        cells = []
        for name in names:
            wrong, total = errors.get((name, modulation), (0, 0))
            cells.append(f"{wrong / total:.4f} ({wrong:>5})" if total else "-")
        if errors.get(("pass1", modulation), (0, 0))[1]:
            total = errors[("pass1", modulation)][1]
            lines.append(f"{'BER':>6} {modulation:>8} " + " ".join(f"{c:>15}" for c in cells)
                         + f"   of {total} bits")
    lines.append(f"{'SINR':>6} {'dB':>8} " + " ".join(f"{sinr.value(name):>15.2f}" for name in names))
    return lines


def final_report(slots, snr_db, out, log):
    report = ["Soft virtual pilots of the final revision against the hard pilots of the base",
              "BER counts hard bit errors of the output symbols of every segment (errors in parentheses)",
              "true pilots: pass 2 with the transmitted symbols as pilots, the bound of any pilot rule",
              ""]
    for speed in (120.0, 350.0):
        for code_mask, qam_share in ((0xFFFF, 0.5), (0x5A5A, 0.0)):
            log(f"final revision quality at {speed:g} km/h, code mask {code_mask:#06x}")
            report += revision_quality(slots, snr_db, speed, log, code_mask, qam_share) + [""]
    text = "\n".join(report)
    (out / "quality_final.txt").write_text(text)
    print(text)
    print(f"written {out / 'quality_final.txt'}")


def midamble_check(out, log):
    """Pass 1 edge rows of the case midamble_edge with and without the edge terms."""
    sys.path.insert(0, str(ROOT / "model"))
    import make_cases
    entry = make_cases.CASES["midamble_edge"][0]
    sim = make_cases.simulate(entry)
    descriptor = sim["descriptor"]
    codes = jd_model.effective_codes(descriptor["scramble"])
    mask = active_codes(descriptor)
    trace = {}
    jd_model.run_slot(sim["e"], sim["h"], descriptor, trace)
    lines = ["", "Midamble edge terms, case midamble_edge, pass 1 SINR (dB)",
             f"{'field':>5} {'row':>4} {'removed':>8} {'ignored':>8}"]
    for field, row in ((0, 21), (1, 0)):
        with_edges = as_complex(trace["pass1_fields"][field]["d"])
        x_ext = jd_model.extended_pilot_chips(field, None, descriptor)
        x_ext[0][:] = 0
        x_ext[1][:] = 0
        mf = jd_model.matched_filter(sim["e"], field, 0, 352, sim["h"], x_ext, codes,
                                     descriptor["code_mask"])
        rows = trace["pass1"]["rows"]
        without = as_complex(jd_model.substitute(mf["y"], rows[0], rows[-1])[1])
        sent = transmitted(sim, field)
        accumulator = Accumulator()
        accumulator.add("with", sent[row], with_edges[row], mask)
        accumulator.add("without", sent[row], without[row], mask)
        lines.append(f"{field + 1:>5} {row:>4} {accumulator.value('with'):>8.2f} "
                     f"{accumulator.value('without'):>8.2f}")
    return lines


def singular_check(log):
    """Segment 1 of the case ls_singular with and without the floor rule."""
    import make_cases
    entry = make_cases.CASES["ls_singular"][0]
    sim = make_cases.simulate(entry)
    descriptor = sim["descriptor"]
    mask = active_codes(descriptor)
    lines = ["", "Singular least squares, case ls_singular, field 1 segment 1",
             f"{'floor':>6} {'floored':>8} {'min t':>7} {'max |delta|':>12} {'pass 1 dB':>10} "
             f"{'pass 2 dB':>10}"]
    saved = jd_model.K["T_FLOOR"]
    for floor in (saved, -(1 << 40)):
        jd_model.K["T_FLOOR"] = floor
        trace = {}
        jd_model.run_slot(sim["e"], sim["h"], descriptor, trace)
        segment = trace["segments"][1]
        window = slice(segment["start"], segment["start"] + segment["length"])
        sent = transmitted(sim, 0)[window]
        accumulator = Accumulator()
        accumulator.add("pass1", sent, as_complex(trace["d1"][0])[window], mask)
        accumulator.add("pass2", sent, as_complex(segment["d"]), mask)
        delta = int(np.max(np.abs(np.concatenate(segment["ls"]["delta"]))))
        lines.append(f"{'on' if floor == saved else 'off':>6} {int(segment['ls']['floored']):>8} "
                     f"{int(segment['ls']['factor']['t'].min()):>7} {delta:>12} "
                     f"{accumulator.value('pass1'):>10.2f} {accumulator.value('pass2'):>10.2f}")
    jd_model.K["T_FLOOR"] = saved
    log("singular check done")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "model"))
    parser.add_argument("--slots", type=int, default=12)
    parser.add_argument("--snr", type=float, default=20.0)
    parser.add_argument("--speeds", default="0,120,350")
    parser.add_argument("--final", action="store_true")
    parser.add_argument("--tap-error-db", type=float, default=-30.0,
                        help="error of the tap set against the channel; -inf gives the exact taps")
    parser.add_argument("--noise", type=int, default=None,
                        help="descriptor NOISE in place of the value from the SNR, for example 0")
    parser.add_argument("--noise-floor", type=int, default=None,
                        help="hold the descriptor NOISE at this value or more")
    parser.add_argument("--seed-offset", type=int, default=0,
                        help="move every slot seed of the quality tables by this amount")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    def log(text):
        print(text, flush=True)

    if arguments.final:
        final_report(arguments.slots, arguments.snr, out, log)
        return

    report = []
    for speed in (float(value) for value in arguments.speeds.split(",")):
        log(f"quality at {speed:g} km/h")
        report += quality(arguments.slots, arguments.snr, speed, out, log,
                          tap_error_db=arguments.tap_error_db, noise=arguments.noise,
                          noise_floor=arguments.noise_floor,
                          seed_offset=arguments.seed_offset) + [""]
    log("quality at 350 km/h, 8 codes, QPSK only")
    report += quality(arguments.slots, arguments.snr, 350.0, out, log, 0x5A5A, 0.0,
                      arguments.tap_error_db, arguments.noise, arguments.noise_floor,
                      arguments.seed_offset) + [""]
    log("midamble edge check")
    report += midamble_check(out, log)
    report += singular_check(log)
    text = "\n".join(report) + "\n"
    (out / "quality.txt").write_text(text)
    print(text)
    print(f"written {out / 'quality.txt'}")


if __name__ == "__main__":
    main()
