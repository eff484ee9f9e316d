# Scan shift simulation

The 16 scan chains of vrf_top run first through one partition and then through a segment of top
registers. Every chain flop is a kit SDFH cell, whose only output QN inverts, so a chain of odd
length hands a bit to `scan_out` inverted. The flow records the chains in
`build/vrf_top/scan_chains.json` and `build/vrf_quadrant/scan_chains.json`, and we check them
twice: the chain description holds the files to the chain rules, and the gate-level simulation
shifts real bits through the routed netlists.

## Chain description

```
scripts/scan_chain_description.py OUT.csv [--top-chains JSON] [--quadrant-chains JSON]
```

The script writes one CSV row per chain segment, in shift order, below a comment line that names
the script and its inputs. `parity` is 1 when `scan_out` shows a bit given at `scan_in` inverted
after `chain_length` shifts. It exits with 1, and writes no file, if there are not exactly 16
chains, if segment lengths do not add up to the chain length (or to the partition's own chain), if
the longest chain is more than 2% longer than the shortest, if a chain runs from the top back into
a partition, or if a segment is clocked by another phase than its partition (`scan_clk`q for
partition q, `scan_clk0` for the top).

## Simulation

```
scripts/scan_shift_sim.sh [-t NETLIST] [-q NETLIST] [-c JSON] [-C JSON] [-w FOLDER] [-s SEED] [-b] [-x]
```

The netlists default to `build/vrf_top/final.v` and `build/vrf_quadrant/final.v`. Until they
exist, `scripts/scan_sim_standin.sh` writes stand-ins from the placed databases into
`build/scan_sim/standin` (`QUADRANT_DB` and `TOP_DB` select other databases, such as
`cts.odb`), and they are passed with `-t` and `-q` or with `TOP_NETLIST` and `QUADRANT_NETLIST`.
Its `-d` option removes stale port drivers before writing, which is only a stand-in for a fixed
database: a cell left driving a net named like a port makes `write_verilog` drive that port twice.

The run uses Icarus Verilog. Run-time copies of the kit's RVT models are made for the R, L and SL
flavours in the work folder. The copies leave out the timing sections, which Icarus does not use,
and give every flop output a delay of 10 ps, because with zero delay a flop behind a deeper branch
of the clock tree takes its neighbour's new value. On the partition after clock tree synthesis
that lost bits in chains 3, 7, 11 and 15 at the gated read clocks of bank 2. `-b` replaces the
kit's SDFH models with the behavioural ones in `scan_flops.v`, which brings a run from about ten
minutes to about four.

The testbench (`scan_shift_tb.sv`, with tables that `scripts/scan_shift_testbench.py` generates
from the chain files) runs these steps:

| step | clocks | checked |
|------|--------|---------|
| flush and load | one burst of L+128 shift cycles, phases at 0, 1, 2 and 3 ns of a 4 ns cycle | every bit at `scan_out` from cycle L on against `scan_in`, then every flop's QN |
| capture | one `clk` pulse, `scan_enable` and `scan_clock_select` low | every flop's QN against its D before the pulse, or its loaded value if its clock pin did not rise |
| unload and second load | one burst of L+128 cycles | every unloaded bit against the captured value, the flush tail, then every flop's QN |

L is the length of the longest chain. `test_mode`, `scan_clock_select` and `scan_enable` change only
while every clock is low, and each burst pulses the four phases equally often. The testbench checks
both rules. The SRAM outputs are set to random values first because no read precedes the capture
(`-x` leaves them unknown, and the flops whose D is then unknown are counted as masked). A flop
behind a closed clock gate keeps its value in capture and is counted as held.

Every run prints a table per chain of the bits compared and the mismatches, and ends with
`SCAN SIM PASS` or `SCAN SIM FAIL`. The exit status is 1 on a mismatch, an unknown value at a
compared output, a protocol error, a missing tool or file, or a compile or run that does not end
with a pass.

Before compiling, the generator also fails on a chain cell that is missing from its netlist or is
no scan flop, a scan flop on no chain, and an output port with two drivers. An instance named like
a net is renamed in the simulated copy, because Verilog gives both one name space.

## Tests

`tests/test_scan_chain_description.sh` and `tests/test_scan_shift_sim.sh` run the two scripts on
the small netlists and chain files in `tests/cases/scan_small` (16 chains of five flops, with a
clock gate and a buffered clock branch), then on broken copies, and pass only when the scripts
fail with the expected messages.
