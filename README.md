# Anser-CMP

Anser-CMP is a four-slice FP32 line compressor for a GPU's L2 write-back path, built in ASAP7 at 1.0 GHz. Two 512-bit L2 ports deliver 128-byte lines, a dispatcher hands each line to one of four copies of one hardened slice partition, each slice predicts and packs the line's 32 words, and a collector sends the result on one 512-bit fabric port. A four-way cache of 2-bit line sizes is filled over a 64-bit metadata port, and an AHB-Lite port reaches the registers.

No layout exists yet, so there is no layout picture.

## Status

The repository holds the interface specification (doc/interface.rst), the locked limits of both levels (signoff/), the package, the RTL of the slice partition (rtl/slice/), the port list of `anser_top`, and the wrappers for SRAMs, clock gates and synchronizers with behavioural models of the four macros (sim/). The slice RTL compiles in Verilator and Icarus. Unit tests outside the repository, which the top-level testbench will replace, passed its compressed output bit for bit against a small reference of the format. Its worst-case latency from the ingress register to the egress register is 10 cycles. The top-level RTL, reference model, testbench, constraints, flow and the plan document are not committed yet.

| target | limit | measured |
|---|---|---|
| core clock | 1.0 GHz | not run |
| line rate, lines of 64 bytes or less | 950 lines per 1,000 cycles | not run |
| line latency | 19 cycles | not run |
| slice utilization | 56% | not run |
| SLVT share | 35% per level | not run |
| static IR drop | 1% slice, 2% top | not run |

Nothing is closed. Every check is open, and the design is not signed off. Figures: none yet, as of the commit that adds this file.

## Tools

The project needs the `signoff` command, which is its sign-off, together with Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Tests

The test command is `make ci`, which `.ci/run` calls. At this commit it fails, because the signoff configurations and the RTL of the units do not exist yet.
