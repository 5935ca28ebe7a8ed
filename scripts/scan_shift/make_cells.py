#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
THRESHOLDS = ("LVT", "SLVT")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)", re.M)


def liberty_files(corner):
    root = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for threshold in THRESHOLDS:
        for group in GROUPS:
            found = sorted(glob.glob(f"{root}/asap7sc7p5t_{group}_{threshold}_{corner}_nldm_*.lib*"))
            if not found:
                sys.exit(f"make_cells: no {group} {threshold} {corner} Liberty file under {root}")
            files.append(found[0])
    return files


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def attribute(line, name):
    match = re.match(r"\s*" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", line)
    return match.group(1).strip() if match else None


def read_cells(paths, wanted):
    """Pins, functions and state of the wanted cells, keyed by cell name."""
    cells = {}
    for path in paths:
        with open_text(path) as text:
            cell = None
            depth = 0
            cell_depth = 0
            group = None
            group_depth = 0
            for line in text:
                header = re.match(r"\s*(cell|pin|ff|latch|statetable)\s*\(([^)]*)\)\s*\{", line)
                if header and header.group(1) == "cell":
                    name = header.group(2).strip().strip('"')
                    cell = {"name": name, "pins": {}, "ff": None, "latch": False, "gating": None} \
                        if name in wanted else None
                    cell_depth = depth + 1
                elif header and cell is not None and depth == cell_depth:
                    kind = header.group(1)
                    argument = header.group(2).strip().strip('"')
                    group = (kind, argument)
                    group_depth = depth + 1
                    if kind == "pin":
                        cell["pins"][argument] = {"direction": None, "function": None}
                    elif kind == "ff":
                        states = [part.strip() for part in argument.split(",")]
                        cell["ff"] = {"states": states, "clocked_on": None, "next_state": None}
                    elif kind == "latch":
                        cell["latch"] = True
                elif cell is not None and group is not None and depth == group_depth:
                    kind, argument = group
                    if kind == "pin":
                        for key in ("direction", "function"):
                            value = attribute(line, key)
                            if value is not None:
                                cell["pins"][argument][key] = value
                    elif kind == "ff":
                        for key in ("clocked_on", "next_state"):
                            value = attribute(line, key)
                            if value is not None:
                                cell["ff"][key] = value
                elif cell is not None and depth == cell_depth:
                    value = attribute(line, "clock_gating_integrated_cell")
                    if value is not None:
                        cell["gating"] = value

                depth += line.count("{") - line.count("}")
                if group is not None and depth < group_depth:
                    group = None
                if cell is not None and depth < cell_depth:
                    cells.setdefault(cell["name"], cell)
                    cell = None
    return cells


# Sum-of-products forms written as one operator, which simulates faster with the same
# four-state result
EXCLUSIVE = {
    "(A * !B) + (!A * B)": "A ^ B",
    "(A * B) + (!A * !B)": "~(A ^ B)",
}


def expression(function, names):
    """Liberty Boolean expression to a Verilog expression over the given names."""
    if function in ("0", "1"):
        return "1'b" + function
    if function in EXCLUSIVE and not names:
        return EXCLUSIVE[function]
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^&|()]|\S", function)
    out = []
    previous = None
    for token in tokens:
        if re.match(r"[A-Za-z_]", token):
            if previous is not None and (re.match(r"[A-Za-z_)]", previous)):
                raise ValueError(f"implicit AND in '{function}'")
            out.append(names.get(token, token))
        elif token in "*&":
            out.append("&")
        elif token in "+|":
            out.append("|")
        elif token == "!":
            out.append("~")
        elif token in "^()":
            out.append(token)
        else:
            raise ValueError(f"unsupported token '{token}' in '{function}'")
        previous = token
    return " ".join(out).replace("( ", "(").replace(" )", ")").replace("~ ", "~")


def model(cell, scan_enable_check=False):
    name = cell["name"]
    pins = cell["pins"]
    inputs = sorted(pin for pin, info in pins.items() if info["direction"] == "input")
    outputs = sorted(pin for pin, info in pins.items() if info["direction"] == "output")
    if cell["latch"]:
        raise ValueError(f"{name}: latches are not modelled")
    ports = [f"    input  {pin}" for pin in inputs] + [f"    output {pin}" for pin in outputs]
    lines = [f"module {name} (", ",\n".join(ports), ");", ""]

    if cell["gating"] is not None:
        if cell["gating"] != "latch_posedge_precontrol" or inputs != ["CLK", "ENA", "SE"] or outputs != ["GCLK"]:
            raise ValueError(f"{name}: unexpected clock gate {cell['gating']}")
        lines += [
            "    reg IQ;",
            "",
            "    // Transparent while CLK is low",
            "    /* verilator lint_off LATCH */",
            "    always @(CLK or ENA or SE)",
            "        if (!CLK)",
            "            IQ = ENA | SE;",
            "    /* verilator lint_on LATCH */",
            "",
            "    assign GCLK = CLK & IQ;",
        ]
    elif cell["ff"] is not None:
        ff = cell["ff"]
        clock = ff["clocked_on"]
        if clock not in inputs and not (clock.startswith("!") and clock[1:] in inputs):
            raise ValueError(f"{name}: clock '{clock}' is not a single pin")
        edge = "negedge " + clock[1:] if clock.startswith("!") else "posedge " + clock
        state, inverse = ff["states"]
        lines += [f"    reg {state};", ""]
        if scan_enable_check and "SE" in inputs and "SI" in inputs:
            # The scan shift's cone-reduced netlists leave D open (scan_cone.py), which holds
            # only while every clock edge finds SE at 1.
            lines += [f"    always @({edge}) begin",
                      "        if (SE !== 1'b1) begin",
                      '            $display("SCAN FAIL scan enable %b at a clock edge of %m", SE);',
                      '            $fatal(1, "scan enable not 1");',
                      "        end",
                      f"        {state} <= {expression(ff['next_state'], {})};",
                      "    end", ""]
        else:
            lines += [f"    always @({edge})", f"        {state} <= {expression(ff['next_state'], {})};", ""]
        for pin in outputs:
            lines.append(f"    assign {pin} = {expression(pins[pin]['function'], {inverse: '~' + state})};")
    else:
        for pin in outputs:
            if pins[pin]["function"] is None:
                raise ValueError(f"{name}: output {pin} has no function")
            lines.append(f"    assign {pin} = {expression(pins[pin]['function'], {})};")
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def cell_types(netlists):
    types = set()
    defined = set()
    for path in netlists:
        with open(path) as text:
            body = text.read()
        defined.update(MODULE.findall(body))
        for master, _ in INSTANCE.findall(body):
            if master not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                types.add(master)
    return types - defined


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out")
    parser.add_argument("--check", help="only check that this model file covers the netlists")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--macros", default="fakeram_256x128,fakeram_256x64")
    parser.add_argument("--scan-enable-check", action="store_true",
                        help="scan flops fail the run at a clock edge with SE other than 1")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    macros = set(filter(None, args.macros.split(",")))
    types = cell_types(args.netlists) - macros

    if args.check:
        with open(args.check) as text:
            modelled = set(MODULE.findall(text.read()))
        missing = sorted(types - modelled)
        if missing:
            sys.exit(f"make_cells: {args.check} has no model for " + " ".join(missing))
        return
    if not args.out:
        sys.exit("make_cells: give --out or --check")
    physical = sorted(name for name in types if PHYSICAL.match(name))
    logic = sorted(types - set(physical))
    cells = read_cells(liberty_files(args.corner), set(logic))
    missing = [name for name in logic if name not in cells]
    if missing:
        sys.exit("make_cells: no Liberty cell for " + " ".join(missing))

    parts = ["// Generated by scripts/scan_shift/make_cells.py from the ASAP7 Liberty function strings.", ""]
    parts.append("/* verilator lint_off DECLFILENAME */")
    parts.append("/* verilator lint_off MULTITOP */")
    parts.append("")
    for name in physical:
        parts += [f"module {name};", "endmodule", ""]
    try:
        for name in logic:
            parts.append(model(cells[name], args.scan_enable_check))
    except ValueError as error:
        sys.exit(f"make_cells: {error}")
    parts.append("/* verilator lint_on MULTITOP */")
    parts.append("/* verilator lint_on DECLFILENAME */")

    with open(args.out, "w") as out:
        out.write("\n".join(parts) + "\n")
    print(f"make_cells: {len(logic)} logic and {len(physical)} physical cell types in {args.out}")


if __name__ == "__main__":
    main()
