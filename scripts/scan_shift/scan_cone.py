#!/usr/bin/env python3
"""Cut a level's netlist and its partitions' netlists down to what a scan shift can see.

With SE at 1 a scan flop loads SI whatever its D pin holds, so the logic that only feeds D pins
cannot change what the chains shift. This script keeps every scan flop and the whole fan-in cone
of its CLK, SI and SE pins and of the ports that the shift reads (scan_out, and the partition
outputs that the parent's cone reaches), walked back through every other cell with all of its
inputs, clock gates, SRAMs and non-scan flops included, and across the partition boundaries in
both directions until nothing more is reached. Every other instance is left out, and each kept
scan flop's D pin is left open. Instances and assign statements are copied from the input text
as they stand, so the kept part is the final netlist itself.

Why the cut cannot change the result: every kept net is driven by a kept cell whose inputs are
kept nets, except the open D pins. Both runs start from the same unknown state and get the same
stimulus, so the first difference between them could only come from a scan flop loading D,
which happens only at a clock edge with SE other than 1. The cell models of the cut run
(make_cells.py --scan-enable-check) fail the run at any such edge; as long as none comes, every
kept net, scan_out among them, carries the same values in both runs.
"""
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;=:]")
SCAN_FLOP = re.compile(r"^SDF\w+_ASAP7_75t_\w+$")
# The pins of a scan flop that the shift does not read
OPEN_PINS = ("D",)
DECLARATIONS = ("input", "output", "inout", "wire")


def fail(message):
    sys.exit(f"scan_cone: {message}")


class Module:
    """One netlist module: ports, wire widths, instances with their pin connections per bit and
    the span of each instance statement in the text."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        # Whole-line comments are blanked for the parse, so that the offsets still fit the text.
        bare = re.sub(r"(?m)^[ \t]*//.*$", lambda match: " " * len(match.group(0)), self.text)
        tokens = [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(bare)]
        # Only the forms that write_verilog uses are read; an operator or anything else that the
        # tokens skip stops the cut.
        previous = 0
        for _, start, end in tokens:
            if bare[previous:start].strip():
                fail(f"cannot read '{bare[previous:start].strip()[:40]}' in {path}")
            previous = end
        if bare[previous:].strip():
            fail(f"cannot read '{bare[previous:].strip()[:40]}' in {path}")
        self.name = None
        self.ports = {}        # port name -> (direction, msb, lsb)
        self.widths = {}       # wire or port name -> (msb, lsb)
        self.instances = {}    # instance -> (master, {pin: [net per bit, least significant first]})
        self.spans = {}        # instance -> (start, end) of its statement, end after the ';'
        self.pin_spans = {}    # instance -> {pin: (start, end) of the text inside the pin's parentheses}
        self.aliases = []
        position = 0
        count = len(tokens)
        modules = 0

        def statement_end(start):
            end = start
            while end < count and tokens[end][0] != ";":
                end += 1
            if end == count:
                fail(f"statement without ';' in {path}")
            return end

        while position < count:
            token = tokens[position][0]
            if token == "module":
                modules += 1
                self.name = tokens[position + 1][0]
                position = statement_end(position) + 1
            elif token in DECLARATIONS:
                end = statement_end(position)
                names = [item[0] for item in tokens[position + 1:end]]
                msb = lsb = None
                if names and names[0] == "[":
                    msb, lsb = int(names[1]), int(names[3])
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    self.widths[name] = (msb, lsb)
                    if token != "wire":
                        self.ports[name] = (token, msb, lsb)
                position = end + 1
            elif token == "endmodule":
                position += 1
            elif token == "assign":
                end = statement_end(position)
                equals = next(index for index in range(position, end) if tokens[index][0] == "=")
                left = "".join(item[0] for item in tokens[position + 1:equals])
                right = "".join(item[0] for item in tokens[equals + 1:end])
                self.aliases.append((left, right))
                position = end + 1
            else:
                master = token
                name = tokens[position + 1][0]
                end = statement_end(position)
                pins = {}
                spans = {}
                index = position + 3
                while index < end - 1:
                    if tokens[index][0] == ".":
                        pin = tokens[index + 1][0]
                        depth = 0
                        index += 2
                        start = index + 1
                        while True:
                            if tokens[index][0] == "(":
                                depth += 1
                            elif tokens[index][0] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            index += 1
                        pins[pin] = [item[0] for item in tokens[start:index]]
                        spans[pin] = (tokens[start - 1][2], tokens[index][1])
                    index += 1
                if name in self.instances:
                    fail(f"instance {name} twice in {path}")
                self.instances[name] = (master, pins)
                self.spans[name] = (tokens[position][1], tokens[end][2])
                self.pin_spans[name] = spans
                position = end + 1
        if modules != 1:
            fail(f"expected one module in {path}, found {modules}")

    def bits(self, expression):
        """A connection's nets, least significant bit first."""
        text = "".join(expression)
        if not text:
            return []
        if text.startswith("{"):
            if not text.endswith("}") or "{" in text[1:-1]:
                fail(f"unsupported concatenation {text} in {self.path}")
            parts = [part for part in text[1:-1].split(",") if part]
            result = []
            for part in reversed(parts):
                result += self.bits([part])
            return result
        match = re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$", text)
        if match and text in self.widths and self.widths[text][0] is not None:
            msb, lsb = self.widths[text]
            step = 1 if msb >= lsb else -1
            return [f"{text}[{bit}]" for bit in range(lsb, msb + step, step)]
        if re.match(r"^\d+'[bB][01xXzZ_]+$", text):
            value = text.split("'")[1][1:].replace("_", "")
            width = int(text.split("'")[0])
            value = value.rjust(width, "0")
            return [f"1'b{bit}" for bit in reversed(value)]
        if re.match(r"^\d+'", text):
            fail(f"unsupported constant {text} in {self.path}")
        if not re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?)$", text):
            fail(f"unsupported expression {text} in {self.path}")
        return [text]


class Union:
    def __init__(self, aliases, module):
        self.parent = {}
        for left, right in aliases:
            lefts = module.bits([left])
            rights = module.bits([right])
            if len(lefts) != len(rights):
                fail(f"assign {left} = {right} of unequal widths in {module.path}")
            for a, b in zip(lefts, rights):
                a = self.find(a)
                b = self.find(b)
                if a != b:
                    self.parent[a] = b

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


def read_models(path):
    """Ports of every module of a Verilog model file with ANSI headers:
    {module: {port: (direction, msb, lsb)}}, msb and lsb None for a single bit."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    result = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*(?:\((.*?)\))?\s*;", text, re.S):
        ports = {}
        direction = None
        for entry in (match.group(2) or "").split(","):
            words = entry.replace("[", " [").split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                direction = words.pop(0)
            if words and words[0] in ("reg", "wire"):
                words.pop(0)
            msb = lsb = None
            if words and words[0].startswith("["):
                bounds = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", " ".join(words))
                if not bounds:
                    fail(f"unsupported range in {entry.strip()} in {path}")
                msb, lsb = int(bounds.group(1)), int(bounds.group(2))
                words = " ".join(words)[bounds.end():].split()
            if direction is None or len(words) != 1:
                fail(f"unsupported port declaration {entry.strip()} in {path}")
            ports[words[0]] = (direction, msb, lsb)
        result[match.group(1)] = ports
    return result


def port_bits(port, msb, lsb):
    """A port's pin names per bit, least significant first."""
    if msb is None:
        return [port]
    step = 1 if msb >= lsb else -1
    return [f"{port}[{bit}]" for bit in range(lsb, msb + step, step)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", action="append", required=True,
                        help="Verilog models of the cells and macros, for their ports")
    parser.add_argument("--partition", action="append", default=[], metavar="NETLIST=OUT")
    parser.add_argument("--list", help="write the kept instances here, one 'module instance' a line")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    ports = {}
    for path in args.models:
        ports.update(read_models(path))

    top = Module(args.netlist)
    partitions = {}
    outputs = {top.name: args.out}
    for entry in args.partition:
        path, _, out = entry.partition("=")
        if not out:
            fail(f"--partition {entry} is not NETLIST=OUT")
        module = Module(path)
        partitions[module.name] = module
        outputs[module.name] = out
    for module in partitions.values():
        ports[module.name] = module.ports
    # Partitions first, so that the top's walk sees what they read
    order = list(partitions.values()) + [top]

    # PINS AND DRIVERS
    # Each instance's pins per bit with their directions, and each net's one driver.
    directions = {}
    for master, declared in ports.items():
        directions[master] = {}
        for port, (direction, msb, lsb) in declared.items():
            for key in port_bits(port, msb, lsb):
                directions[master][key] = direction
    prepared = {}
    for module in order:
        nets = Union(module.aliases, module)
        pins_of = {}
        drivers = {}
        for name, (master, pins) in module.instances.items():
            if master not in ports:
                fail(f"no model for {master} ({name} in {module.path})")
            expanded = {}
            for pin, expression in pins.items():
                bits = module.bits(expression)
                if not bits:
                    continue
                if pin not in ports[master]:
                    fail(f"{master} has no pin {pin} ({name} in {module.path})")
                direction, msb, lsb = ports[master][pin]
                keys = port_bits(pin, msb, lsb)
                if len(keys) != len(bits):
                    fail(f"{name}.{pin} has {len(bits)} bits, {master} {len(keys)} in {module.path}")
                if direction not in ("input", "output"):
                    fail(f"{master} pin {pin} is {direction}")
                for key, net in zip(keys, bits):
                    net = nets.find(net)
                    expanded[key] = net
                    if direction == "output":
                        if net in drivers:
                            fail(f"net {net} driven by {drivers[net]} and {name}.{key} in {module.path}")
                        drivers[net] = (name, key)
            pins_of[name] = expanded
        # An assign can join an input port to an output port, so a net may carry several ports.
        port_nets = {}
        for port, (direction, msb, lsb) in module.ports.items():
            if direction == "input":
                for key in port_bits(port, msb, lsb):
                    port_nets.setdefault(nets.find(key), []).append(key)
        prepared[module.name] = (nets, pins_of, drivers, port_nets)

    # CONE
    # needed[partition] holds the output port bits that the parent's cone reaches, reads[module]
    # the input port bits that the module's own cone reaches. Both only grow, so the rounds end.
    needed = {name: set() for name in partitions}
    reads = {module.name: set() for module in order}
    kept = {}
    rounds = 0
    changed = True
    while changed:
        changed = False
        rounds += 1
        for module in order:
            nets, pins_of, drivers, port_nets = prepared[module.name]
            if module is top:
                starts = [key for port, (_, msb, lsb) in module.ports.items() if port == "scan_out"
                          for key in port_bits(port, msb, lsb)]
                if not starts:
                    fail(f"{module.name} has no scan_out port")
            else:
                starts = sorted(needed[module.name])
            work = [nets.find(key) for key in starts]
            keep = set()
            walked = set()

            def walk(name):
                """Keep an instance and ask for the inputs that the shift reads."""
                if name in walked:
                    return
                walked.add(name)
                keep.add(name)
                master = module.instances[name][0]
                for key, net in pins_of[name].items():
                    if directions[master][key] != "input":
                        continue
                    if SCAN_FLOP.match(master) and key in OPEN_PINS:
                        continue
                    if master in partitions and key not in reads[master]:
                        continue
                    work.append(net)

            for name, (master, _) in module.instances.items():
                if SCAN_FLOP.match(master):
                    walk(name)
            seen = set()
            found = set()
            while work:
                net = work.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net in drivers:
                    name, key = drivers[net]
                    master = module.instances[name][0]
                    if master in partitions and key not in needed[master]:
                        needed[master].add(key)
                        changed = True
                    walk(name)
                elif net in port_nets:
                    found.update(port_nets[net])
            if found != reads[module.name]:
                reads[module.name] = found
                changed = True
            kept[module.name] = keep

    # OUTPUT
    for module in order:
        keep = kept[module.name]
        pieces = []
        cursor = 0
        opened = 0
        for instance, (start, end) in sorted(module.spans.items(), key=lambda item: item[1][0]):
            master = module.instances[instance][0]
            if instance not in keep:
                pieces.append(module.text[cursor:start])
                cursor = end
                continue
            if SCAN_FLOP.match(master):
                for pin in OPEN_PINS:
                    if pin in module.pin_spans[instance]:
                        inner_start, inner_end = module.pin_spans[instance][pin]
                        pieces.append(module.text[cursor:inner_start])
                        cursor = inner_end
                        opened += 1
        pieces.append(module.text[cursor:])
        with open(outputs[module.name], "w") as handle:
            handle.write(f"// Scan shift cone of {module.path}, written by scripts/scan_shift/scan_cone.py\n")
            handle.write("".join(pieces))
        print(f"CONE {module.name}: {len(keep)} of {len(module.instances)} instances kept, "
              f"{opened} scan flop D pins left open, {len(reads[module.name])} input port bits read, "
              f"{len(needed.get(module.name, ()))} output port bits asked for")
    print(f"CONE {len(order)} modules in {rounds} rounds")
    if args.list:
        with open(args.list, "w") as handle:
            for module in order:
                for name in sorted(kept[module.name]):
                    handle.write(f"{module.name} {name}\n")


if __name__ == "__main__":
    main()
