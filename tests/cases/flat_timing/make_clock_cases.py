#!/usr/bin/env python3
"""Stand-in partitions for the clock tree report's targets, written into a folder.

skewed.v: two flops, the second behind eight more clock buffers, so that the flops' clock spreads
over more than the 60 ps limit at SS. late.v: both flops behind forty clock buffers, so that the
mean insertion delay is over the 600 ps limit at SS while the spread stays small.

Usage: make_clock_cases.py FOLDER
"""

import os
import sys

HEADER = """module vrf_quadrant (clk, d_in, q_out);
  input clk;
  input d_in;
  output q_out;
  wire clk_root;
  wire q_first;
  wire d_last;
  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(clk_root));
"""


def chain(prefix, source, count):
    lines = []
    for k in range(count):
        lines.append(f"  wire {prefix}{k};")
        lines.append(f"  BUFx2_ASAP7_75t_R {prefix}_buffer{k} (.A({source}), .Y({prefix}{k}));")
        source = f"{prefix}{k}"
    return lines, source


def partition(comment, first_clock, last_clock, lines):
    return (f"// {comment}\n// Written by make_clock_cases.py.\n" + HEADER + "".join(line + "\n" for line in lines)
            + f"  DFFHQNx1_ASAP7_75t_R first (.CLK({first_clock}), .D(d_in), .QN(q_first));\n"
            + "  INVx1_ASAP7_75t_R middle (.A(q_first), .Y(d_last));\n"
            + f"  DFFHQNx1_ASAP7_75t_R last (.CLK({last_clock}), .D(d_last), .QN(q_out));\n"
            + "endmodule\n")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    lines, late = chain("late_clk", "clk_root", 8)
    with open(os.path.join(folder, "skewed.v"), "w") as handle:
        handle.write(partition("The second flop sits eight clock buffers behind the first.", "clk_root", late, lines))
    lines, deep = chain("deep_clk", "clk_root", 40)
    with open(os.path.join(folder, "late.v"), "w") as handle:
        handle.write(partition("Both flops sit forty clock buffers behind the clock pin.", deep, deep, lines))


if __name__ == "__main__":
    main()
