#!/usr/bin/env python3
# Spread of the quality figures of model/report.py over independent sets of slots

import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import argparse
import collections
import multiprocessing
import sys

import numpy as np

import channel
import jd_model
import report

NOMINAL_ENERGY = 0.5
HELPERS = {"counting_sat", "sat", "q16", "fin", "rnd"}


def calling_step():
    """Name of the model step that asked for the saturation, past the helpers."""
    frame = sys._getframe(1)
    while frame is not None and frame.f_code.co_name in HELPERS:
        frame = frame.f_back
    return frame.f_code.co_name if frame is not None else "unknown"


def one_set(job):
    """quality() of report.py for one set, with the saturated values counted per slot."""
    arguments, index = job
    channel.TAP_ENERGY = 2.0 ** 20 * arguments.tap_energy
    observe = {"slots": []}
    saturated = {}
    counting = [False]
    clip = jd_model.sat
    run_slot = jd_model.run_slot

    # Count only within run_slot, the arithmetic of the block, and not in the
    # report's own comparisons such as its warm-started pass 2
    def counting_sat(a, bits):
        value = np.asarray(a, dtype=np.int64)
        result = clip(value, bits)
        count = int(np.count_nonzero(result != value))
        if counting[0] and count:
            slot = len(observe["slots"])
            saturated.setdefault(slot, collections.Counter())[calling_step()] += count
        return result

    def counting_run_slot(*args, **kwargs):
        counting[0] = True
        try:
            return run_slot(*args, **kwargs)
        finally:
            counting[0] = False

    jd_model.sat = counting_sat
    jd_model.run_slot = counting_run_slot
    try:
        report.quality(arguments.slots, arguments.snr, arguments.speed, None, lambda text: None,
                       tap_error_db=arguments.tap_error_db, noise=arguments.noise,
                       noise_floor=arguments.noise_floor,
                       seed_offset=index * arguments.seed_step, observe=observe)
    finally:
        jd_model.sat = clip
        jd_model.run_slot = run_slot
    slots = observe["slots"]
    if len(slots) != arguments.slots or len(observe["row_losses"]) != 44:
        raise RuntimeError(f"set {index}: {len(slots)} slots and "
                           f"{len(observe['row_losses'])} block rows observed")
    pass2 = [report.decibel(*slot["pass2"]) for slot in slots]
    pass1 = [report.decibel(*slot["pass1"]) for slot in slots]
    details = [(slot, pass1[slot], pass2[slot], dict(steps)) for slot, steps in sorted(saturated.items())]
    pooled = {name: report.decibel(sum(slot[name][0] for slot in slots),
                                   sum(slot[name][1] for slot in slots))
              for name in ("pass1", "pass2")}
    return {
        "set": index,
        "loss_mean": float(np.mean(observe["row_losses"])),
        "loss_largest": float(np.max(observe["row_losses"])),
        "pass1": pooled["pass1"],
        "pass2": pooled["pass2"],
        "below": sum(value < arguments.below_db for value in pass2),
        "saturating": len(details),
        "saturated": sum(sum(steps.values()) for steps in saturated.values()),
        "details": details,
    }


def spread(values):
    return f"{np.min(values):.2f} / {np.median(values):.2f} / {np.max(values):.2f}"


def main():
    parser = argparse.ArgumentParser(
        description="Runs the quality tables of report.py on independent sets of slots, with "
                    "the slot seeds moved by --seed-step for each further set, and prints the "
                    "spread of the figures over the sets.")
    parser.add_argument("--snr", type=float, required=True)
    parser.add_argument("--speed", type=float, default=0.0)
    parser.add_argument("--slots", type=int, default=30)
    parser.add_argument("--sets", type=int, default=20)
    parser.add_argument("--seed-step", type=int, default=1000)
    parser.add_argument("--tap-error-db", type=float, default=-30.0)
    parser.add_argument("--tap-energy", type=float, default=NOMINAL_ENERGY,
                        help="tap set energy with 1.0 = 16384, 0.5 nominal")
    parser.add_argument("--noise", type=int, default=None)
    parser.add_argument("--noise-floor", type=int, default=None)
    parser.add_argument("--below-db", type=float, default=10.0,
                        help="count the slots whose pass-2 SINR is below this value")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.sets < 1 or arguments.slots < 1:
        parser.error("--sets and --slots must be positive")

    noise = ("from the SNR" if arguments.noise is None else f"set to {arguments.noise}") + (
        "" if arguments.noise_floor is None else f", held at {arguments.noise_floor} or more")
    print(f"{arguments.sets} sets of {arguments.slots} slots at {arguments.snr:g} dB chip SNR, "
          f"{arguments.speed:g} km/h, tap set error {arguments.tap_error_db:g} dB, tap energy "
          f"{arguments.tap_energy:g}, NOISE {noise}, slot seeds moved by {arguments.seed_step} "
          f"per set", flush=True)
    jobs = [(arguments, index) for index in range(arguments.sets)]
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(one_set, jobs)

    print(f"{'set':>4} {'loss mean':>10} {'loss row':>9} {'pass 1':>7} {'pass 2':>7} "
          f"{'below':>6} {'sat slots':>9} {'sat values':>10}")
    for result in results:
        print(f"{result['set']:>4} {result['loss_mean']:>10.2f} {result['loss_largest']:>9.2f} "
              f"{result['pass1']:>7.2f} {result['pass2']:>7.2f} {result['below']:>6} "
              f"{result['saturating']:>9} {result['saturated']:>10}")
    print("loss: mean over the 44 block rows and the largest row (dB); pass 1, pass 2: SINR "
          "pooled over the set's slots (dB); below: slots with pass 2 below "
          f"{arguments.below_db:g} dB; sat: slots with a saturated value and their values")
    for result in results:
        for slot, pass1, pass2, steps in result["details"]:
            where = ", ".join(f"{name} {count}" for name, count in sorted(steps.items()))
            print(f"set {result['set']} slot {slot}: pass 1 {pass1:.2f} dB, pass 2 {pass2:.2f} dB, "
                  f"saturated values by step: {where}")
    print("min / median / max over the sets")
    print(f"  loss mean over the rows  {spread([r['loss_mean'] for r in results])} dB")
    print(f"  loss in the worst row    {spread([r['loss_largest'] for r in results])} dB")
    print(f"  pass 2 pooled            {spread([r['pass2'] for r in results])} dB")
    print(f"  slots below {arguments.below_db:g} dB        "
          f"{spread([r['below'] for r in results])}")
    print(f"  slots with saturation    {spread([r['saturating'] for r in results])}")
    print(f"saturating slots in all sets: {sum(r['saturating'] for r in results)} of "
          f"{arguments.sets * arguments.slots}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
