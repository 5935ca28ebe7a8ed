#!/usr/bin/env python3
import argparse
import re
import sys

FIGURE = re.compile(r"^FIGURE\s+(\S+)\s+(-?\d+)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--read-limit", type=int, default=8)
    parser.add_argument("--halo-limit", type=int, default=5)
    parser.add_argument("--broadcast-limit", type=int, default=0)
    parser.add_argument("--status", type=int, default=0, help="exit status of the simulation")
    parser.add_argument("log")
    args = parser.parse_args()

    limits = {
        "head_read_cycles": args.read_limit,
        "head_read_far_lane_cycles": args.read_limit,
        "halo_write_cycles": args.halo_limit,
        "broadcast_mismatch_cycles": args.broadcast_limit,
    }
    measured_at_all = ("head_read_cycles", "head_read_far_lane_cycles", "halo_write_cycles")
    problems = []

    try:
        with open(args.log, errors="replace") as text:
            lines = text.read().splitlines()
    except OSError as error:
        print(f"LATENCY FAIL no simulation log: {error}")
        return 1

    if args.status == 124:
        problems.append("simulation timed out")
    elif args.status != 0:
        problems.append(f"simulation exited with status {args.status}")

    # FIGURES
    figures = {}
    for line in lines:
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE.match(line)
        if not match:
            problems.append(f"unparsed figure line: {line}")
            continue
        name, value = match.group(1), int(match.group(2))
        if name in figures:
            problems.append(f"figure {name} given twice")
        figures[name] = value

    for name, limit in limits.items():
        if name not in figures:
            problems.append(f"figure {name} missing")
            continue
        value = figures[name]
        verdict = "ok" if value <= limit else "OVER"
        print(f"FIGURE {name} {value} (limit {limit}, {verdict})")
        if value > limit:
            problems.append(f"{name} {value} over its limit {limit}")
        if name in measured_at_all and value <= 0:
            problems.append(f"{name} {value}: nothing measured")
    for name in sorted(set(figures) - set(limits)):
        problems.append(f"unknown figure {name}")

    # BENCH AND MONITOR VERDICTS
    if not any(line.startswith("BENCH PASS") for line in lines):
        problems.append("no BENCH PASS line")
    if not any(line.strip() == "LATENCY PASS" for line in lines):
        problems.append("no LATENCY PASS line from the monitor")
    failed = [line.strip() for line in lines if line.startswith(("LATENCY FAIL", "BENCH FAIL"))]
    problems += [f"log: {line}" for line in failed[:5]]
    if len(failed) > 5:
        problems.append(f"log: {len(failed) - 5} more failure lines")

    for problem in problems:
        print(f"LATENCY FAIL {problem}")
    if problems:
        return 1
    print("LATENCY PASS all figures within their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
