#!/usr/bin/env python3
# Cycle schedule of one slot

import argparse
import math
import pathlib

import jd_constants

K = jd_constants.load()
ROOT = pathlib.Path(__file__).resolve().parent.parent

PIVOT_LATENCY = 24
RECURRENCE = 5
FINISH_LATENCY = 4
TAP_LATENCY = 3
RESPONSE_ENTRIES = 136 + 256
RESPONSE_LATENCY = 16
SLICE_TAIL = 200
READ_LATENCY = 3
RECIPROCAL_LATENCY = 1
SOFT_SLICER_LATENCY = 3
SOFT_AXES_PER_CYCLE = 4
EVENT_LATENCY = 10
SLOT_LIMIT = 63000
SEGMENTS = (6, 5, 5, 6)


def passes(items, lanes):
    return math.ceil(items / lanes) if items > 0 else 0


# Building blocks

def correlation_blocks(lanes):
    """Tap autocorrelation on the lanes, then D and B from the response builder."""
    macs = 136
    cycles = passes(16, lanes) * 16 + RESPONSE_ENTRIES + RESPONSE_LATENCY
    return macs, cycles


def diagonal_cholesky(lanes):
    """Column by column, each column waits for its pivot."""
    macs = 680 + 120
    cycles = 0
    for j in range(16):
        dot = j * passes(15 - j, lanes)
        cycles += max(TAP_LATENCY + PIVOT_LATENCY + FINISH_LATENCY, dot + TAP_LATENCY + FINISH_LATENCY)
    return macs, cycles


def off_diagonal_solve(lanes):
    """Rows of C, a triangular solve with L' of the row above, one row per lane."""
    macs = 16 * 120
    per_pass = sum(max(j, RECURRENCE) for j in range(16))
    return macs, passes(16, lanes) * per_pass


def gram(lanes):
    """C C^H, lower triangle and diagonal, rows held in the lanes."""
    macs = 136 * 16
    cycles = sum(16 * passes(16 - j, lanes) for j in range(16))
    return macs, cycles


def factor_step(lanes):
    parts = [off_diagonal_solve(lanes), gram(lanes), diagonal_cholesky(lanes)]
    return sum(p[0] for p in parts), sum(p[1] for p in parts)


def substitution_row_terms(first):
    """Factor entries read per unknown of one block row, forward or back."""
    return [(0 if first else 16) + i for i in range(16)]


def substitution(blocks, buses):
    """Forward and back substitution of one system, entries split over the buses."""
    cycles = 0
    macs = 0
    for direction in range(2):
        for block in range(blocks):
            for terms in substitution_row_terms(block == 0):
                macs += terms
                cycles += max(math.ceil(terms / buses), RECURRENCE)
    return macs, cycles


def matched_filter(chips, lanes, edge_macs):
    macs = 16 * chips + edge_macs
    return macs, passes(chips, lanes) * 16 + passes(edge_macs, lanes)


def least_squares(symbols, lanes):
    chips = 16 * symbols
    residual = (16 * chips, passes(chips, lanes) * 16)
    column = (16 * chips, passes(16, lanes) * chips)
    toeplitz = (240, passes(240, lanes))
    correlation = (16 * chips, passes(16, lanes) * chips)
    solve_factor = diagonal_cholesky(lanes)
    solve = substitution(1, 1)
    parts = [residual, column, toeplitz, correlation, solve_factor, solve]
    return sum(p[0] for p in parts), sum(p[1] for p in parts)


def soft_slicing(axes_per_cycle=SOFT_AXES_PER_CYCLE):
    """Noise sums in, weights, then the solution words through the soft slicer."""
    noise_reads = K["CODES"]
    weights = noise_reads + READ_LATENCY + RECIPROCAL_LATENCY
    axes = 4 * K["CODES"] * K["SYMBOLS_PER_FIELD"]
    cycles = weights + axes // axes_per_cycle + READ_LATENCY + SOFT_SLICER_LATENCY + 1
    return 0, cycles


# Slot

def slot_schedule(lanes, steps, revision="base"):
    rows = []

    def add(step, work, lanes_used, bus, cycles):
        rows.append((step, work[0], lanes_used, bus, work[1] if cycles is None else cycles))

    # Pass 1
    add("p1 correlation blocks", correlation_blocks(lanes), f"0-{lanes - 1}", "broadcast", None)
    first = diagonal_cholesky(lanes)
    add("p1 first block", first, f"0-{lanes - 1}", "broadcast", None)
    step = factor_step(lanes)
    for index in range(steps):
        add(f"p1 factor step {index + 1}", step, f"0-{lanes - 1}", "broadcast, factor", None)
    add("p1 matched filter, 2 fields", matched_filter(704, lanes, 240), f"0-{lanes - 1}", "broadcast", None)
    lockstep = substitution(22, 2)
    add("p1 substitution, 2 fields", (2 * lockstep[0], lockstep[1]), "0-3", "factor 0 and 1", None)
    add("p1 slicing tail", (0, SLICE_TAIL), "-", "-", None)
    if revision == "final":
        add("p1 soft slicing pass", soft_slicing(), "-", "solution, pilots", None)
    pass1 = sum(row[4] for row in rows)

    # Pass 2 stage A and stage B per segment
    stage_lanes = lanes - 1
    stage_a = []
    stage_b = []
    for field in range(2):
        for symbols in SEGMENTS:
            parts = [least_squares(symbols, stage_lanes), correlation_blocks(stage_lanes),
                     diagonal_cholesky(stage_lanes), factor_step(stage_lanes),
                     matched_filter(16 * symbols, stage_lanes, 240)]
            stage_a.append((sum(p[0] for p in parts), sum(p[1] for p in parts), parts))
            stage_b.append(substitution(symbols, 1))
    pass2 = stage_a[0][1]
    for index in range(7):
        pass2 += max(stage_a[index + 1][1], stage_b[index][1])
    pass2 += stage_b[7][1]
    output = 16 * SEGMENTS[-1]
    slot_cycles = pass1 + pass2 + output
    return rows, stage_a, stage_b, pass1, pass2, output, slot_cycles


def render(lanes, steps, revision="base"):
    rows, stage_a, stage_b, pass1, pass2, output, slot_cycles = slot_schedule(lanes, steps, revision)
    lines = [f"{revision} revision, LANES = {lanes}, pass 1 factor steps = {steps}, "
             f"pivot latency {PIVOT_LATENCY}, recurrence {RECURRENCE} cycles per unknown", "",
             f"{'step':<30} {'MACs':>7} {'lanes':>6} {'bus':<18} {'cycles':>7}"]
    for step, macs, lanes_used, bus, cycles in rows:
        lines.append(f"{step:<30} {macs:>7} {lanes_used:>6} {bus:<18} {cycles:>7}")
    lines.append(f"{'pass 1 total':<64} {pass1:>7}")
    lines += ["", f"pass 2 stage A on lanes 1-{lanes - 1} and the broadcast bus, "
              "stage B on lane 0 and its factor bus",
              f"{'seg':>4} {'symbols':>7} {'A: LS':>7} {'corr':>6} {'first':>6} {'step':>6} "
              f"{'MF':>6} {'A total':>8} {'A MACs':>7} {'B subst':>8} {'B MACs':>7}"]
    for index in range(8):
        macs, cycles, parts = stage_a[index]
        symbols = SEGMENTS[index % 4]
        lines.append(f"{index:>4} {symbols:>7} " + " ".join(f"{p[1]:>6}" for p in parts)
                     + f" {cycles:>8} {macs:>7} {stage_b[index][1]:>8} {stage_b[index][0]:>7}")
    binding = sum(1 for index in range(7) if stage_a[index + 1][1] >= stage_b[index][1])
    lines += [f"pass 2 total {pass2} (A(0) + sum of max(A(s+1), B(s)) + B(7)); "
              f"stage A binds in {binding} of 7 overlaps",
              f"output of the last segment {output}", "",
              f"slot_cycles   {slot_cycles}",
              f"slot_latency  {slot_cycles + EVENT_LATENCY} (slot event crossing {EVENT_LATENCY})",
              f"margin to {SLOT_LIMIT}: {SLOT_LIMIT - slot_cycles} "
              f"({100.0 * (SLOT_LIMIT - slot_cycles) / SLOT_LIMIT:.1f}%)"]
    if slot_cycles > SLOT_LIMIT:
        lines.append(f"OVER the limit of {SLOT_LIMIT} cycles")
    if revision == "final":
        for axes in (2, 1):
            extra = soft_slicing(axes)[1] - soft_slicing()[1]
            unit = "axis" if axes == 1 else "axes"
            lines.append(f"soft slicer at {axes} {unit} a cycle instead of {SOFT_AXES_PER_CYCLE}: "
                         f"pass {soft_slicing(axes)[1]}, slot_cycles {slot_cycles + extra}")
    return lines, slot_cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "model"))
    arguments = parser.parse_args()
    report = []
    totals = {}
    for revision in ("base", "final"):
        for lanes in (5, 6):
            for steps in sorted({K["P1_STEPS"], 3}):
                print(f"schedule of the {revision} revision at {lanes} lanes, {steps} pass-1 steps",
                      flush=True)
                lines, total = render(lanes, steps, revision)
                totals[(revision, lanes, steps)] = total
                report += lines + ["", ""]
    report.append("summary (slot_cycles)")
    for (revision, lanes, steps), total in totals.items():
        report.append(f"  {revision:<5} LANES {lanes}, pass-1 steps {steps}: {total}")
    text = "\n".join(report) + "\n"
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "schedule.txt").write_text(text)
    print(text)


if __name__ == "__main__":
    main()
