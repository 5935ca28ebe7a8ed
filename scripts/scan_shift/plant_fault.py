#!/usr/bin/env python3
import argparse
import re
import sys

from scan_chains import Nets, parse, trace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--kind", choices=("link", "enable"), default="link",
                        help="link: a flop's SI moves one flop back; enable: a flop's SE is tied low")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    instances, aliases, _ = parse(args.netlist)
    flops, _, _, error = trace(args.chain, instances, Nets(instances, aliases))
    if error is not None or len(flops) < 3:
        sys.exit(f"plant_fault: chain {args.chain} cannot be traced: {error}")

    # link: the middle flop takes its SI from the net that feeds its predecessor, which drops
    # the predecessor from the chain. enable: the middle flop's SE is tied low, so that it
    # loads D while the others shift.
    victim = flops[len(flops) // 2]
    port = "SI" if args.kind == "link" else "SE"
    feed = instances[flops[len(flops) // 2 - 1]][1]["SI"] if args.kind == "link" else "1'b0"
    old = instances[victim][1][port]

    with open(args.netlist) as text:
        body = text.read()
    start = re.search(r"\s" + re.escape(victim) + r"\s*\(", body)
    end = body.index(";", start.end())
    statement = body[start.start():end]
    pin = re.compile(r"\." + port + r"\(\s*" + re.escape(old) + r"\s*\)")
    if len(pin.findall(statement)) != 1:
        sys.exit(f"plant_fault: {port} pin of {victim} not found")
    statement = pin.sub(lambda _: f".{port}(" + feed + (" " if feed.startswith("\\") else "") + ")", statement)

    with open(args.out, "w") as out:
        out.write(body[:start.start()] + statement + body[end:])
    print(f"FAULT chain {args.chain}: {port} of {victim} moved from {old} to {feed}")


if __name__ == "__main__":
    main()
