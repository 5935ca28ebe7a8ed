#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;=:]")
SCAN_FLOP = re.compile(r"^SDFH\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_\w+$")
CHAINS = 4


def parse(path):
    """Instances as (master, pins), the nets joined by assign statements and the port widths."""
    with open(path) as text:
        tokens = TOKEN.findall(text.read())
    instances = {}
    aliases = []
    ports = {}
    modules = 0
    position = 0
    count = len(tokens)

    def statement_end(start):
        end = start
        while tokens[end] != ";":
            end += 1
        return end

    while position < count:
        token = tokens[position]
        if token == "module":
            modules += 1
            position = statement_end(position) + 1
        elif token in ("input", "output", "inout", "wire"):
            end = statement_end(position)
            if token != "wire":
                width = 1
                if tokens[position + 1] == "[":
                    width = abs(int(tokens[position + 2]) - int(tokens[position + 4])) + 1
                for name in tokens[position + 1:end]:
                    if name not in "[]:," and not name.isdigit():
                        ports[name] = width
            position = end + 1
        elif token == "endmodule":
            position += 1
        elif token == "assign":
            end = statement_end(position)
            equals = tokens.index("=", position, end)
            aliases.append(("".join(tokens[position + 1:equals]), "".join(tokens[equals + 1:end])))
            position = end + 1
        else:
            master = token
            name = tokens[position + 1]
            end = statement_end(position)
            pins = {}
            index = position + 3
            while index < end - 1:
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    depth = 0
                    index += 2
                    start = index + 1
                    while True:
                        if tokens[index] == "(":
                            depth += 1
                        elif tokens[index] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        index += 1
                    net = "".join(tokens[start:index])
                    # A bus pin of a partition comes as a concatenation, most significant bit first.
                    if net.startswith("{"):
                        bits = net[1:-1].split(",")
                        if "{" in net[1:-1]:
                            sys.exit(f"scan_chains: nested concatenation on {name}.{pin} in {path}")
                        for bit, part in enumerate(reversed(bits)):
                            pins[f"{pin}[{bit}]"] = part
                    else:
                        pins[pin] = net
                index += 1
            instances[name] = (master, pins)
            position = end + 1
    if modules != 1:
        sys.exit(f"scan_chains: expected one module in {path}, found {modules}")
    return instances, aliases, ports


class Nets:
    """Union of nets that assign statements join, with the pins on each."""

    def __init__(self, instances, aliases):
        self.parent = {}
        for left, right in aliases:
            left = self.find(left)
            right = self.find(right)
            if left != right:
                self.parent[left] = right
        self.loads = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if net:
                    self.loads.setdefault(self.find(net), []).append((name, pin))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


PARTITION_PIN = re.compile(r"^scan_in\[(\d+)\]$")


def trace(chain, instances, nets, partitions=None):
    """Walk scan_in[chain] to scan_out[chain]; return own flops in order, the partition chains
    passed as (instance, chain) and inversions."""
    partitions = partitions or {}
    net = nets.find(f"scan_in[{chain}]")
    output = nets.find(f"scan_out[{chain}]")
    flops = []
    crossed = []
    seen = set()
    inversions = 0
    while True:
        found = []
        entries = []
        ends = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, parity = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if current == output:
                ends.append(parity)
            for name, pin in nets.loads.get(current, []):
                master, pins = instances[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append((name, parity))
                elif master in partitions and PARTITION_PIN.match(pin):
                    entries.append((name, int(PARTITION_PIN.match(pin).group(1)), parity))
                elif BUFFER.match(master) and pin == "A" and "Y" in pins:
                    pending.append((nets.find(pins["Y"]), parity))
                elif INVERTER.match(master) and pin == "A" and "Y" in pins:
                    pending.append((nets.find(pins["Y"]), parity ^ 1))
        if len(found) + len(entries) > 1:
            names = [name for name, _ in found[:4]] + [f"{name}.scan_in[{inner}]" for name, inner, _ in entries]
            names = " ".join(names)
            return flops, crossed, inversions, \
                f"forks after {len(flops)} flops into {len(found) + len(entries)} inputs ({names})"
        if (found or entries) and ends:
            return flops, crossed, inversions, \
                f"reaches scan_out[{chain}] and another scan input after {len(flops)} flops"
        if entries:
            name, inner, parity = entries[0]
            if (name, inner) in seen:
                return flops, crossed, inversions, f"loops back to {name} chain {inner}"
            if inner >= len(partitions[instances[name][0]]):
                return flops, crossed, inversions, f"enters {name}.scan_in[{inner}], which has no chain"
            seen.add((name, inner))
            crossed.append((name, inner))
            inversions += parity + partitions[instances[name][0]][inner].inversions
            pins = instances[name][1]
            if not pins.get(f"scan_out[{inner}]"):
                return flops, crossed, inversions, f"{name}.scan_out[{inner}] has no net"
            net = nets.find(pins[f"scan_out[{inner}]"])
            continue
        if not found:
            if len(ends) == 1:
                return flops, crossed, inversions + ends[0], None
            return flops, crossed, inversions, f"ends after {len(flops)} flops without reaching scan_out[{chain}]"
        name, parity = found[0]
        if name in seen:
            return flops, crossed, inversions, f"loops back to {name}"
        seen.add(name)
        flops.append(name)
        inversions += parity + 1
        master, pins = instances[name]
        if "QN" not in pins or not pins["QN"]:
            return flops, crossed, inversions, f"{name} has no QN net"
        net = nets.find(pins["QN"])


class Chain:
    def __init__(self, length, inversions, expected, error):
        self.length = length
        self.inversions = inversions
        self.expected = expected
        self.error = error


def trace_level(path, partitions, report):
    """Trace every chain of one netlist, with the partitions' chains known; return the chains,
    the own scan flop count and the errors."""
    instances, aliases, ports = parse(path)
    nets = Nets(instances, aliases)
    count = ports.get("scan_in", 0)
    if count < CHAINS or ports.get("scan_out") != count:
        sys.exit(f"scan_chains: {path} has scan_in[{count - 1}:0] and scan_out of width {ports.get('scan_out')}")
    scan_flops = sorted(name for name, (master, _) in instances.items() if SCAN_FLOP.match(master))
    total = len(scan_flops)
    errors = []

    # A block with scan ports must come with its own netlist.
    blocks = {}
    for name, (master, pins) in sorted(instances.items()):
        if "scan_in[0]" in pins:
            if master not in partitions:
                errors.append(f"no netlist given for {name} ({master})")
            blocks[name] = len(partitions.get(master, []))
    for master in partitions:
        if master not in (instances[name][0] for name in blocks):
            errors.append(f"no instance of partition {master}")

    # Expected lengths follow the stitching rule: the placement walk cut into four equal parts.
    # Chains above the four own ones pass through exactly one partition chain each.
    own = [(chain + 1) * total // CHAINS - chain * total // CHAINS if chain < CHAINS else 0 for chain in range(count)]

    chains = []
    covered = {}
    passed = {}
    for chain in range(count):
        flops, crossed, inversions, error = trace(chain, instances, nets, partitions)
        for name in flops:
            covered[name] = covered.get(name, 0) + 1
        length = len(flops)
        expected = own[chain]
        through = ""
        for name, inner in crossed:
            passed[(name, inner)] = passed.get((name, inner), 0) + 1
            segment = partitions[instances[name][0]][inner]
            length += segment.length
            expected += segment.expected
            through += f" through {name} chain {inner}"
            if error is None and segment.error is not None:
                error = f"passes {name} chain {inner}, which {segment.error}"
        if error is None and chain < CHAINS and crossed:
            error = f"passes {len(crossed)} partition chains, none expected"
        if error is None and chain >= CHAINS and (len(crossed) != 1 or flops):
            error = f"passes {len(crossed)} partition chains and {len(flops)} own flops, one partition chain expected"
        if error is None and length != expected:
            error = f"has {length} flops, {expected} expected"
        report(f"CHAIN {chain} flops {length} inversions {inversions} expected {expected}{through}"
               f"{'' if error is None else ' BROKEN'}")
        if error is not None:
            errors.append(f"chain {chain} {error}")
        chains.append(Chain(length, inversions, expected, error))

    missing = [name for name in scan_flops if name not in covered]
    if missing and not errors:
        errors.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    skipped = [f"{name} chain {inner}" for name, size in blocks.items() for inner in range(size)
               if passed.get((name, inner)) != 1]
    if skipped and not errors:
        errors.append(f"{len(skipped)} partition chains on no chain, first {skipped[0]}")
    return chains, total, blocks, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist of a partition instantiated as a block in the level netlist")
    parser.add_argument("netlist")
    args = parser.parse_args()

    # PARTITIONS
    partitions = {}
    errors = []
    for entry in args.partition:
        master, _, path = entry.partition("=")
        if not path:
            sys.exit(f"scan_chains: --partition {entry} is not MODULE=NETLIST")
        chains, total, _, problems = trace_level(path, {}, lambda line, master=master: print(f"{master} {line}"))
        partitions[master] = chains
        errors += [f"{master} {problem}" for problem in problems]
        print(f"{master} {total} scan flops on {len(chains)} chains in {path}")

    # LEVEL
    chains, total, blocks, problems = trace_level(args.netlist, partitions, print)
    errors += problems

    # A broken chain is still simulated, as if it held only its flops
    plusargs = [f"+level={args.level}", f"+chains={len(chains)}"]
    for index, chain in enumerate(chains):
        inversions = chain.inversions if chain.error is None else chain.expected
        plusargs += [f"+length{index}={chain.expected}", f"+invert{index}={inversions % 2}"]
    with open(args.plusargs, "w") as out:
        out.write("\n".join(plusargs) + "\n")

    if errors:
        print(f"SCAN FAIL {args.level} structure: " + "; ".join(errors))
        sys.exit(1)
    if blocks:
        print(f"STRUCTURE {args.level} {total} scan flops on {CHAINS} chains, {len(chains) - CHAINS} chains through "
              f"{len(blocks)} partitions")
    else:
        print(f"STRUCTURE {args.level} {total} scan flops on {CHAINS} chains")


if __name__ == "__main__":
    main()
