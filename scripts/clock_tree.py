#!/usr/bin/env python3
# Clock insertion and skew check

import argparse
import os
import sys

INSERTION_LIMIT = 380.0
SKEW_LIMIT = 60.0
OFFSET_LIMIT = 100.0


def read_sinks(path):
    sinks = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 3:
            raise ValueError(f"bad line: {line.strip()}")
        name, kind, latency = words
        sinks.append((name, kind, None if latency == "none" else float(latency)))
    return sinks


def read_schedule(path):
    offsets = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split(None, 4)
        if len(words) < 5:
            raise ValueError(f"bad line: {line.strip()}")
        offsets.append((words[0], float(words[1]), float(words[2]), words[4].strip()))
    return offsets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sinks", help="clock sink report of a stage (STAGE_clock_sinks.txt)")
    parser.add_argument("--schedule", required=True, help="skew schedule (skew_schedule.txt)")
    parser.add_argument("--out", help="summary file")
    args = parser.parse_args()

    # Read the reports
    for path in (args.sinks, args.schedule):
        if not os.path.isfile(path):
            print(f"clock_tree: FAIL input {path} is missing")
            return 1
    print(f"clock_tree: reading {args.sinks}")
    try:
        sinks = read_sinks(args.sinks)
        schedule = read_schedule(args.schedule)
    except (OSError, ValueError) as error:
        print(f"clock_tree: FAIL cannot read the reports: {error}")
        return 1
    untimed = [name for name, kind, latency in sinks if latency is None]
    outside = [latency for name, kind, latency in sinks if kind != "scheduled" and latency is not None]
    scheduled = [name for name, kind, latency in sinks if kind == "scheduled"]
    if not outside:
        print("clock_tree: FAIL no core_clk sinks outside the schedule")
        return 1
    if not schedule:
        print("clock_tree: FAIL the skew schedule is empty")
        return 1

    # Judge insertion and skew outside the scheduled set
    insertion = max(outside)
    skew = max(outside) - min(outside)
    failures = 0
    lines = [
        f"sinks {len(sinks)} ({len(scheduled)} scheduled, {len(untimed)} untimed)",
        f"insertion_ps {insertion:.1f} (limit {INSERTION_LIMIT:.0f})",
        f"earliest_ps {min(outside):.1f}",
        f"skew_ps {skew:.1f} (limit {SKEW_LIMIT:.0f})",
    ]
    if insertion > INSERTION_LIMIT:
        lines.append("clock_tree: FAIL insertion delay over the limit")
        failures += 1
    if skew > SKEW_LIMIT:
        lines.append("clock_tree: FAIL skew over the limit")
        failures += 1
    if untimed:
        lines.append(f"clock_tree: FAIL {len(untimed)} sinks untimed, first {untimed[0]}")
        failures += 1

    # Judge each scheduled offset from the mean register latency of this report
    registers = [latency for name, kind, latency in sinks if kind == "register" and latency is not None]
    if not registers:
        print("clock_tree: FAIL no timed core_clk registers in the report")
        return 1
    mean = sum(registers) / len(registers)
    lines.append(f"mean_register_ps {mean:.1f}")
    measured = {name: latency for name, kind, latency in sinks if kind == "scheduled" and latency is not None}
    for name, latency, offset, reason in schedule:
        if name not in measured:
            lines.append(f"clock_tree: FAIL scheduled pin {name} is not among the sinks")
            failures += 1
            continue
        now = measured[name] - mean
        lines.append(f"offset {name} {now:+.1f} ps at {measured[name]:.1f} ps (scheduled {offset:+.1f}): {reason}")
        if abs(now) > OFFSET_LIMIT or not reason:
            lines.append(f"clock_tree: FAIL offset of {name} beyond {OFFSET_LIMIT:.0f} ps or without a reason")
            failures += 1
    missing = sorted(set(scheduled) - {entry[0] for entry in schedule})
    if missing:
        lines.append(f"clock_tree: FAIL {len(missing)} scheduled sinks not in the schedule, first {missing[0]}")
        failures += 1

    lines.append(f"clock_tree: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as summary:
            summary.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
