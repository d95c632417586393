#!/usr/bin/env python3
# Resource meter for one command

import argparse
import datetime
import fcntl
import os
import resource
import signal
import subprocess
import sys
import time

SAMPLE_SECONDS = 2.0
FORWARDED_SIGNALS = (signal.SIGINT, signal.SIGTERM, signal.SIGHUP, signal.SIGQUIT)
PAGE_BYTES = os.sysconf("SC_PAGE_SIZE")
GIB = 1024 ** 3


def fail(message):
    print(f"meter: {message}", file=sys.stderr)
    sys.exit(2)


def parse_arguments():
    parser = argparse.ArgumentParser(
        usage="meter.py [--label LABEL] --table FILE -- command [args...]")
    parser.add_argument("--label", help="row label; default: the name of the command's -log file, "
                        "else of its last argument, without the extension")
    parser.add_argument("--table", required=True, help="tab-separated table to append the row to")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    if arguments.command[:1] == ["--"]:
        arguments.command = arguments.command[1:]
    if not arguments.command:
        fail("no command given after --")
    return arguments


def default_label(command):
    if "-log" in command[:-1]:
        name = os.path.basename(command[command.index("-log") + 1])
        return name[:-4] if name.endswith(".log") else name
    return os.path.splitext(os.path.basename(command[-1]))[0]


# Check the table and /proc before the command starts
def check_table(path):
    try:
        directory = os.path.dirname(path)
        if directory:
            os.makedirs(directory, exist_ok=True)
        with open(path, "a"):
            pass
    except OSError as error:
        fail(f"cannot write the table {path}: {error}")


def check_proc():
    try:
        with open("/proc/self/statm") as handle:
            int(handle.read().split()[1])
        os.listdir("/proc")
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read process memory from /proc: {error}")


# Sum the resident memory of the tree below root and of its process group
def tree_bytes(root):
    parents = {}
    groups = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except (OSError, IndexError):
            continue
        pid = int(entry)
        parents[pid] = int(fields[1])
        groups[pid] = int(fields[2])
    members = {root} if root in parents else set()
    members |= {pid for pid, group in groups.items() if group == root}
    grown = True
    while grown:
        children = {pid for pid, parent in parents.items() if parent in members} - members
        members |= children
        grown = bool(children)
    total = 0
    for pid in members:
        try:
            with open(f"/proc/{pid}/statm") as handle:
                total += int(handle.read().split()[1]) * PAGE_BYTES
        except (OSError, ValueError, IndexError):
            continue
    return total


def append_row(path, row):
    try:
        with open(path, "a") as handle:
            fcntl.flock(handle, fcntl.LOCK_EX)
            handle.write("\t".join(row) + "\n")
    except OSError as error:
        print(f"meter: cannot write the table {path}: {error}", file=sys.stderr)
        return False
    return True


# Tell whether a make -n above runs this recursive make only to print
def make_dry_run():
    flags = os.environ.get("MAKEFLAGS", "").split()
    return bool(flags) and not flags[0].startswith("-") and "n" in flags[0]


def main():
    arguments = parse_arguments()
    label = "_".join((arguments.label or default_label(arguments.command)).split())

    # A make that only prints its commands would give a false row
    if make_dry_run():
        try:
            os.execvp(arguments.command[0], arguments.command)
        except OSError as error:
            fail(f"cannot start {arguments.command[0]}: {error}")
    check_proc()
    check_table(arguments.table)

    # Start the command in a process group of its own
    start = datetime.datetime.now(datetime.timezone.utc)
    clock = time.monotonic()
    try:
        child = subprocess.Popen(arguments.command, process_group=0, close_fds=False)
    except OSError as error:
        print(f"meter: cannot start {arguments.command[0]}: {error}", file=sys.stderr)
        append_row(arguments.table, [label, start.strftime("%Y-%m-%dT%H:%M:%SZ"), "0", "0.000", "127"])
        sys.exit(127)

    # Pass signals on to the whole group
    def forward(number, frame):
        try:
            os.killpg(child.pid, number)
        except ProcessLookupError:
            pass
    for number in FORWARDED_SIGNALS:
        signal.signal(number, forward)

    # Sample until the command ends
    peak = 0
    while True:
        peak = max(peak, tree_bytes(child.pid))
        try:
            status = child.wait(timeout=SAMPLE_SECONDS)
            break
        except subprocess.TimeoutExpired:
            continue
    wall = time.monotonic() - clock

    # A child shorter than one sample still leaves its own maximum
    peak = max(peak, resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss * 1024)
    code = 128 - status if status < 0 else status
    row = [label, start.strftime("%Y-%m-%dT%H:%M:%SZ"), f"{wall:.0f}", f"{peak / GIB:.3f}", str(code)]
    written = append_row(arguments.table, row)
    print(f"meter: {label} {wall:.0f} s, peak {peak / GIB:.2f} GiB, exit {code}", file=sys.stderr)
    if not written:
        sys.exit(code or 2)
    sys.exit(code)


if __name__ == "__main__":
    main()
