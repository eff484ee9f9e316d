#!/usr/bin/env python3
"""Writes vrf_top_wrapped_offset.v from vrf_top.v: the clocks of partitions 1, 2 and 3 pass
through 2, 4 and 6 more clock buffers, so that each offset from phase 0 to 3 stays within
1.0 ns +/- 100 ps while the hand-over from phase 3 to the next phase 0 comes over 100 ps short.

Usage: make_wrapped_offset.py
"""

import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))
DELAYS = {1: 2, 2: 4, 3: 6}


def main():
    with open(os.path.join(HERE, "vrf_top.v")) as handle:
        text = handle.read()
    text = text.replace("// Four partitions on their own clock muxes, standing in for vrf_top\n",
                        "// As vrf_top.v, with 2, 4 and 6 more clock buffers in front of partitions 1, 2 and 3\n"
                        "// Written by make_wrapped_offset.py.\n")
    wires = []
    for quadrant, count in DELAYS.items():
        source = f"quadrant_clk[{quadrant}]"
        lines = []
        for k in range(count):
            name = f"late_quadrant{quadrant}_clk{k}"
            wires.append(f"  wire {name};\n")
            lines.append(f"  BUFx2_ASAP7_75t_R late_quadrant{quadrant}_buffer{k} (.A({source}), .Y({name}));\n")
            source = name
        instance = f"  vrf_quadrant u_quadrant{quadrant} (.clk(quadrant_clk[{quadrant}])"
        assert instance in text
        text = text.replace(instance, "".join(lines) + f"  vrf_quadrant u_quadrant{quadrant} (.clk({source})")
    text = re.sub(r"(  wire \[3:0\] from_quadrant;\n)", lambda match: match.group(1) + "".join(wires), text)
    with open(os.path.join(HERE, "vrf_top_wrapped_offset.v"), "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
