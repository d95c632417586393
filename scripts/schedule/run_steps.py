#!/usr/bin/env python3
# Steps of make signoff by memory

import argparse
import fnmatch
import os
import signal
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
METER = os.path.join(ROOT, "scripts", "meter.py")


def say(message):
    print(f"schedule: {message}", flush=True)


def fail(message):
    say(message)
    sys.exit(2)


# Read the steps and check their needs
def read_steps(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
        machine = config["machine"]
        for key in ("reserve_gib", "margin", "target_hours", "steps_table", "logs"):
            if key not in machine:
                fail(f"{path}: [machine] has no {key}")
        steps = config["step"]
        for step in steps:
            for key in ("name", "make", "needs", "memory_gib", "minutes", "source"):
                if key not in step:
                    fail(f"{path}: step {step.get('name', '?')} has no {key}")
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"cannot read {path}: {error}")
    names = [step["name"] for step in steps]
    if len(set(names)) != len(names):
        fail(f"{path}: a step name is given twice")
    for step in steps:
        for need in step["needs"]:
            if need not in names:
                fail(f"{path}: step {step['name']} needs {need}, which is no step")
    order = {}
    def depth(name, seen=()):
        if name in seen:
            fail(f"{path}: the needs of {name} form a loop")
        if name not in order:
            step = steps[names.index(name)]
            order[name] = 1 + max((depth(need, seen + (name,)) for need in step["needs"]), default=0)
        return order[name]
    for name in names:
        depth(name)
    return machine, steps


# Rows of each label in a meter table
def read_table(path):
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path}:{number}: not a meter row: {line.strip()}")
            label, start, wall, peak, code = fields
            rows.setdefault(label, []).append((start, float(wall), float(peak), int(code)))
    return rows


# Largest peak of every run, longest wall time of the runs that were not killed
# A run that found its files up to date leaves a small row, so the largest
# figure is taken and never the latest.
def largest(rows):
    walls = [wall for start, wall, peak, code in rows if code < 128]
    return max(peak for start, wall, peak, code in rows), max(walls) if walls else None


# Figures of a step: its own rows, else the meter rows it names, else the estimate
def figures(step, machine):
    own = read_table(os.path.join(ROOT, machine["steps_table"])).get(step["name"])
    if own:
        peak, wall = largest(own)
        minutes = wall / 60 if wall is not None else step["minutes"]
        return peak * machine["margin"], minutes, f"measured, {len(own)} runs in {machine['steps_table']}"
    peaks, minutes, tables = [], 0.0, set()
    for entry in step.get("measured", []):
        table, pattern = entry.rsplit(":", 1)
        for label, rows in read_table(os.path.join(ROOT, table)).items():
            if fnmatch.fnmatchcase(label, pattern):
                peak, wall = largest(rows)
                peaks.append(peak)
                minutes += (wall or 0) / 60
                tables.add(table)
    if peaks:
        return max(peaks) * machine["margin"], minutes, f"measured, {len(peaks)} runs in {', '.join(sorted(tables))}"
    return step["memory_gib"], step["minutes"], "estimate"


def memory_total_gib():
    try:
        with open("/proc/meminfo") as handle:
            for line in handle:
                if line.startswith("MemTotal:"):
                    return int(line.split()[1]) / 1024 ** 2
    except OSError as error:
        fail(f"cannot read /proc/meminfo: {error}")
    fail("no MemTotal in /proc/meminfo")


# Tell whether a step fits from start on beside the held and reserved memory
def fits(occupancy, start, duration, need, budget):
    points = [start] + [begin for begin, end, memory in occupancy if start < begin < start + duration]
    return all(sum(memory for begin, end, memory in occupancy if begin <= point < end) + need <= budget for point in points)


# Pick the steps to start now
# Steps are taken by priority. One that is ready and fits starts. One that
# does not fit, or whose needs are still running, is given the earliest time
# at which the running and reserved steps leave room for it, and a later step
# starts now only if it leaves that room too, so that a small step never
# holds back a sign-off run.
def startable(steps, state, memory, minutes, budget, now, ends):
    # A step past its expected end is taken to end at once, so a later step fits beside what waits for it
    expected = {name: max(ends[name], now + 0.01) for name, status in state.items() if status == "running"}
    occupancy = [(now, expected[name], memory[name]) for name in expected]
    chosen = []
    for step in steps:
        name = step["name"]
        if state[name] != "waiting" or any(state[need] not in ("passed", "running") and need not in chosen for need in step["needs"]):
            continue
        ready = max([expected[need] for need in step["needs"] if need in expected] + [now])
        if ready == now and (fits(occupancy, now, minutes[name], memory[name], budget) or not occupancy):
            chosen.append(name)
            expected[name] = now + minutes[name]
            occupancy.append((now, expected[name], memory[name]))
            continue
        times = sorted({ready} | {end for begin, end, held in occupancy if end > ready})
        begin = next((time for time in times if fits(occupancy, time, minutes[name], memory[name], budget)), times[-1])
        expected[name] = begin + minutes[name]
        occupancy.append((begin, expected[name], memory[name]))
    return chosen


def blocked(steps, state):
    changed = True
    while changed:
        changed = False
        for step in steps:
            if state[step["name"]] == "waiting" and any(state[need] in ("failed", "not run") for need in step["needs"]):
                state[step["name"]] = "not run"
                changed = True


# Simulate the schedule on the figures
def simulate(steps, memory, minutes, budget):
    state = {step["name"]: "waiting" for step in steps}
    start, end, cause, expected = {}, {}, {}, {}
    clock, last_event = 0.0, None
    while any(status in ("waiting", "running") for status in state.values()):
        for name in startable(steps, state, memory, minutes, budget, clock, expected):
            state[name] = "running"
            start[name] = clock
            expected[name] = clock + minutes[name]
            cause[name] = last_event
        running = [name for name, status in state.items() if status == "running"]
        if not running:
            break
        finishing = min(running, key=lambda name: start[name] + minutes[name])
        clock = start[finishing] + minutes[finishing]
        end[finishing] = clock
        state[finishing] = "passed"
        last_event = finishing
    return start, end, cause


def plan(steps, machine, memory, minutes, origin, budget):
    say(f"memory budget {budget:.1f} GiB ({budget + machine['reserve_gib']:.1f} GiB less {machine['reserve_gib']} GiB)")
    say(f"{'step':<18} {'GiB':>6} {'min':>6}  figures")
    for step in steps:
        name = step["name"]
        say(f"{name:<18} {memory[name]:6.1f} {minutes[name]:6.0f}  {origin[name]}")
    start, end, cause = simulate(steps, memory, minutes, budget)
    say("expected timeline")
    for name in sorted(start, key=lambda name: (start[name], name)):
        say(f"  {start[name] / 60:5.2f} h to {end[name] / 60:5.2f} h  {name}")
    finish = max(end.values())
    target = machine["target_hours"] * 60
    say(f"expected end {finish / 60:.2f} h, target {machine['target_hours']:.1f} h")

    # Walk back from the last step through what let each step start
    needs = {step["name"]: step["needs"] for step in steps}
    chain = [max(end, key=end.get)]
    while cause[chain[-1]] is not None:
        chain.append(cause[chain[-1]])
    say("path to the end:")
    for name in reversed(chain):
        after = cause[name]
        how = "at the start" if after is None else ("after " + after if after in needs[name] else "when " + after + " freed memory")
        say(f"  {name:<18} {minutes[name]:5.0f} min, {how}")
    if finish > target:
        say(f"over the target by {(finish - target) / 60:.2f} h")
    return finish <= target


# Run the steps
def run(steps, machine, memory, minutes, budget):
    logs = os.path.join(ROOT, machine["logs"])
    os.makedirs(logs, exist_ok=True)
    table = os.path.join(ROOT, machine["steps_table"])

    # Give each step a plain make, because a -j or a variable given to make
    # signoff would change the thread counts that the figures were measured at
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS")}
    state = {step["name"]: "waiting" for step in steps}
    by_name = {step["name"]: step for step in steps}
    children, began, took, expected = {}, {}, {}, {}
    clock = time.monotonic()
    stopping = []

    def stop(number, frame):
        say(f"signal {number}: stopping {len(children)} running steps, starting no more")
        stopping.append(number)
        for child in children.values():
            child.send_signal(number)
    for number in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
        signal.signal(number, stop)

    def launch(name):
        step = by_name[name]
        adjust = step.get("oom_score_adj")
        def prepare():
            if adjust is not None:
                with open("/proc/self/oom_score_adj", "w") as handle:
                    handle.write(str(adjust))
        command = [METER, "--label", name, "--table", table, "--", "make", "--no-print-directory", *step["make"]]
        with open(os.path.join(logs, name + ".log"), "w") as log:
            try:
                children[name] = subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                                  env=environment, preexec_fn=prepare)
            except (OSError, subprocess.SubprocessError) as error:
                say(f"{name} failed to start: {error}")
                state[name] = "failed"
                return
        began[name] = time.monotonic()
        state[name] = "running"
        held = sum(memory[other] for other in children)
        say(f"{name} started ({' '.join(step['make'])}), {memory[name]:.1f} GiB of {held:.1f} GiB held, log {machine['logs']}/{name}.log")

    while True:
        if stopping:
            for name, status in state.items():
                if status == "waiting":
                    state[name] = "not run"
        now = (time.monotonic() - clock) / 60
        for name in startable(steps, state, memory, minutes, budget, now, expected):
            if not children and memory[name] > budget:
                say(f"{name} needs {memory[name]:.1f} GiB, more than the budget, and starts alone")
            expected[name] = now + minutes[name]
            launch(name)
        if not children:
            break
        time.sleep(machine.get("poll_seconds", 5))
        for name, child in list(children.items()):
            if child.poll() is None:
                continue
            del children[name]
            took[name] = time.monotonic() - began[name]
            state[name] = "passed" if child.returncode == 0 else "failed"
            hours = (time.monotonic() - clock) / 3600
            say(f"{name} {state[name]} (exit {child.returncode}) after {took[name] / 60:.1f} min, at {hours:.2f} h")
            if child.returncode != 0:
                with open(os.path.join(logs, name + ".log")) as handle:
                    for line in handle.readlines()[-15:]:
                        print(f"  {line}", end="")
        blocked(steps, state)

    # Summarize
    measured = read_table(table)
    say(f"{'step':<18} {'result':<8} {'min':>6} {'peak GiB':>9}")
    for step in steps:
        name = step["name"]
        row = measured.get(name, [None])[-1]
        peak = f"{row[2]:9.2f}" if row and name in took else f"{'-':>9}"
        wall = f"{took[name] / 60:6.1f}" if name in took else f"{'-':>6}"
        say(f"{name:<18} {state[name]:<8} {wall} {peak}")
    total = (time.monotonic() - clock) / 3600
    failed = [name for name, status in state.items() if status != "passed"]
    if failed:
        say(f"FAIL after {total:.2f} h: {', '.join(failed)}")
        return False
    say(f"PASS after {total:.2f} h")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("steps")
    parser.add_argument("--dry-run", action="store_true", help="print the figures and the expected timeline, run nothing")
    parser.add_argument("--memory-gib", type=float, help="machine memory instead of MemTotal")
    arguments = parser.parse_args()
    machine, steps = read_steps(arguments.steps)
    total = arguments.memory_gib or memory_total_gib()
    budget = total - machine["reserve_gib"]
    memory, minutes, origin = {}, {}, {}
    for step in steps:
        memory[step["name"]], minutes[step["name"]], origin[step["name"]] = figures(step, machine)
    plan(steps, machine, memory, minutes, origin, budget)
    if arguments.dry_run:
        return 0
    return 0 if run(steps, machine, memory, minutes, budget) else 1


if __name__ == "__main__":
    sys.exit(main())
