#!/usr/bin/env python3
import argparse
import re
import sys

NAME = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
MODULE = re.compile(r"^\s*module\s+" + NAME + r"(.*?)^\s*endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*fakeram_256x128\s+" + NAME + r"\s*\(", re.M)
INDEX = re.compile(r"g_sram\[(\d+)\]")
LANES = 4
BANKS = 4


def reference(lane, instance, pin):
    # An escaped name ends at white space, so one must stand before the pin's dot.
    if instance.startswith("\\"):
        return f"bench.dut.u_lane{lane}.{instance} .{pin}"
    return f"bench.dut.u_lane{lane}.{instance}.{pin}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", default="nrx_lane")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as text:
        modules = {match.group(1): match.group(2) for match in MODULE.finditer(text.read())}
    if args.module not in modules:
        sys.exit(f"sram_pins: {args.netlist} does not define {args.module}")

    # BANK SRAMS BY INDEX
    banks = {}
    for name in INSTANCE.findall(modules[args.module]):
        found = INDEX.findall(name)
        if len(found) != 1:
            sys.exit(f"sram_pins: no bank index in the SRAM instance name {name}")
        bank = int(found[0])
        if bank in banks:
            sys.exit(f"sram_pins: two SRAM instances for bank {bank}: {banks[bank]} and {name}")
        banks[bank] = name
    if sorted(banks) != list(range(BANKS)):
        sys.exit(f"sram_pins: expected the banks 0 to {BANKS - 1} in {args.module}, found {sorted(banks)}")

    # PIN ASSIGNMENTS
    lines = []
    for lane in range(LANES):
        for bank in range(BANKS):
            enable = reference(lane, banks[bank], "ce_in")
            write = reference(lane, banks[bank], "we_in")
            data = reference(lane, banks[bank], "wd_in")
            lines.append(f"assign sram_read[{lane}][{bank}] = {enable} & ~{write};")
            lines.append(f"assign sram_write[{lane}][{bank}] = {enable} & {write};")
            lines.append(f"assign sram_wdata[{lane}][{bank}] = {data};")
    with open(args.out, "w") as out:
        out.write(f"// Written by scripts/latency/sram_pins.py from {args.netlist}\n")
        out.write("\n".join(lines) + "\n")
    for bank in range(BANKS):
        print(f"bank {bank} SRAM {banks[bank]}")


if __name__ == "__main__":
    main()
