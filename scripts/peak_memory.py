#!/usr/bin/env python3
"""Run a command and report its peak memory: the summed resident size of its process tree, and the
machine's memory in use (MemTotal less MemAvailable) above what was in use when it started.

Samples every --interval seconds; the summary line is 'peak memory: tree X GB, machine +Y GB over Z min'
and the exit status is the command's. A sample that cannot be read is skipped and counted, and the
summary then says how many were lost.
"""
import argparse
import os
import subprocess
import sys
import time

GB = 1024 ** 3


def meminfo():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, value = line.split(":", 1)
            values[name] = int(value.split()[0]) * 1024
    return values["MemTotal"] - values["MemAvailable"]


def children():
    tree = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        tree.setdefault(int(fields[1]), []).append(int(entry))
    return tree


def tree_rss(root):
    tree = children()
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        stack.extend(tree.get(pid, []))
        try:
            with open(f"/proc/{pid}/status") as handle:
                for line in handle:
                    if line.startswith("VmRSS:"):
                        total += int(line.split()[1]) * 1024
                        break
        except OSError:
            continue
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--interval", type=float, default=5.0)
    parser.add_argument("--log", help="write each sample (seconds, tree GB, machine GB) here")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.command and args.command[0] == "--":
        args.command = args.command[1:]
    if not args.command:
        parser.error("no command given")

    baseline = meminfo()
    start = time.time()
    process = subprocess.Popen(args.command)
    peak_tree = 0
    peak_machine = 0
    samples = 0
    lost = 0
    log = open(args.log, "w") if args.log else None
    while process.poll() is None:
        try:
            tree = tree_rss(process.pid)
            machine = meminfo() - baseline
        except (OSError, ValueError, IndexError):
            lost += 1
        else:
            samples += 1
            peak_tree = max(peak_tree, tree)
            peak_machine = max(peak_machine, machine)
            if log:
                log.write(f"{time.time() - start:.0f} {tree / GB:.2f} {machine / GB:.2f}\n")
                log.flush()
        time.sleep(args.interval)
    minutes = (time.time() - start) / 60
    note = f", {lost} samples lost" if lost else ""
    print(f"peak memory: tree {peak_tree / GB:.1f} GB, machine +{peak_machine / GB:.1f} GB over {minutes:.0f} min"
          f" ({samples} samples every {args.interval:g} s{note})", file=sys.stderr)
    if samples == 0:
        print("peak memory: FAIL no sample was taken", file=sys.stderr)
        return process.returncode or 1
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
