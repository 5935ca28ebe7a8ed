#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("L", "SL")
PRIMITIVE = re.compile(r"^\s*primitive\b.*?^\s*endprimitive\b[^\n]*\n", re.M | re.S)
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule\b", re.M | re.S)
UNNAMED = re.compile(r"^(\s*)(altos_\w+)\s*\(", re.M)

# Verilator runs the kit's sequential primitives so that a register can take the value that
# its neighbour takes at the same edge, which shifts pipelines by a cycle. The primitives are
# replaced by modules of the same names and ports that use non-blocking assignments. The
# notifier and the x-detection inputs have no effect in a two-state simulation.
REPLACEMENTS = """
module altos_latch (output reg q, input v, input clk, input d);
  always @* if (clk) q = d;
endmodule

module altos_latch_r (output reg q, input v, input clk, input d, input r);
  always @* if (r) q = 1'b0; else if (clk) q = d;
endmodule

module altos_latch_s (output reg q, input v, input clk, input d, input s);
  always @* if (s) q = 1'b1; else if (clk) q = d;
endmodule

module altos_latch_sr_0 (output reg q, input v, input clk, input d, input s, input r);
  always @* if (r) q = 1'b0; else if (s) q = 1'b1; else if (clk) q = d;
endmodule

module altos_latch_sr_1 (output reg q, input v, input clk, input d, input s, input r);
  always @* if (s) q = 1'b1; else if (r) q = 1'b0; else if (clk) q = d;
endmodule

module altos_dff (output reg q, input v, input clk, input d, input xcr);
  always @(posedge clk) q <= d;
endmodule

module altos_dff_r (output reg q, input v, input clk, input d, input r, input xcr);
  always @(posedge clk or posedge r) if (r) q <= 1'b0; else q <= d;
endmodule

module altos_dff_s (output reg q, input v, input clk, input d, input s, input xcr);
  always @(posedge clk or posedge s) if (s) q <= 1'b1; else q <= d;
endmodule

module altos_dff_sr_0 (output reg q, input v, input clk, input d, input s, input r, input xcr);
  always @(posedge clk or posedge s or posedge r) if (r) q <= 1'b0; else if (s) q <= 1'b1; else q <= d;
endmodule

module altos_dff_sr_1 (output reg q, input v, input clk, input d, input s, input r, input xcr);
  always @(posedge clk or posedge s or posedge r) if (s) q <= 1'b1; else if (r) q <= 1'b0; else q <= d;
endmodule

module altos_dff_err (output q, input clk, input d);
  assign q = 1'b0;
endmodule

module altos_dff_r_err (output q, input clk, input d, input r);
  assign q = 1'b0;
endmodule

module altos_dff_s_err (output q, input clk, input d, input s);
  assign q = 1'b0;
endmodule

module altos_dff_sr_err (output q, input clk, input d, input s, input r);
  assign q = 1'b0;
endmodule
"""


def name_instances(body):
    count = 0

    def named(match):
        nonlocal count
        count += 1
        return f"{match.group(1)}{match.group(2)} u_primitive_{count} ("

    return UNNAMED.sub(named, body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stdcell", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    parts = []
    for group in GROUPS:
        found = sorted(glob.glob(os.path.join(args.stdcell, f"asap7sc7p5t_{group}_RVT_TT_*.v")))
        if not found:
            sys.exit(f"cell_models: no {group} cell models under {args.stdcell}")
        with open(found[0]) as text:
            source = PRIMITIVE.sub("", text.read())
        modules = [f"module {name}{name_instances(body)}endmodule\n" for name, body in MODULE.findall(source)]
        if not modules:
            sys.exit(f"cell_models: no modules in {found[0]}")

        # The kit's models carry the regular threshold's suffix; the netlists use L and SL.
        for threshold in THRESHOLDS:
            renamed = [re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", module) for module in modules]
            parts.append(f"// {group} cells, {threshold} threshold, from {found[0]}\n" + "\n".join(renamed))

    parts.append("// Sequential primitives\n" + REPLACEMENTS)
    with open(args.out, "w") as out:
        out.write("\n".join(parts))


if __name__ == "__main__":
    main()
