# Skate-L2C

Skate-L2C is the shared 128 KB write-back L2 cache and core interconnect of
one eight-core cluster, built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C).
Eight core request ports feed four address-interleaved banks through per-bank
round-robin arbiters and a 16:1 crossbar. Each bank is a hardened partition
(`l2c_bank`, 16 SRAMs, SEC-DED data and tag parity) placed four times around
the top level (`l2c`), which also holds the memory port to the coherent
fabric with its writeback and refill buffers, and the register port.

![Placed top level](runs/l2c_place.png)

The design is not signed off. It is at the trial-netlist stage: full RTL,
testbench and models, and both levels placed. Clock trees, routing, GDS and
the full sign-off run come next.

## Targets

Figures are from the commit named in *Status* below; the run records in
`runs/` give the reports they come from.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Load-hit latency, every bank | at most 9 cycles, all equal | 8, 8, 8, 8 | bench `test=latency` |
| Load-hit throughput, even spread from 8 cores | at least 0.9 lines/cycle | 0.948 | bench `test=workload` |
| Throughput at queue depth 2, 4, 8 | at least 0.9 at each | 0.922, 0.935, 0.948 | `scripts/throughput_depths.sh` |
| Bank cells (synthesis, depth 8) | about 22,000 | 16,932 (23% under; depth 8 is the nearest) | `runs/synthesis.rst` |
| Top's own cells (synthesis) | about 17,000 | 25,856 | `runs/synthesis.rst` |
| Placed cells, 4 banks and top | about 105,000 | 103,758 (17,372 per bank, 34,270 top) | `runs/placement.rst`, B6 and T5 |
| SRAMs | 68 | 68 (64 in banks, 4 at the top) | synthesis |
| Channel between partitions | at most 12 um | 11.52 um | floorplan |
| Outline | about twice as wide as tall, fixed at RTL freeze | 583.5 x 260.3 um (2.24:1), not frozen | floorplan |
| Bank utilization | 54% | 54.4% | B6 |
| SLVT share | at most 35% of cells | bank 11.2%, top 7.1% | B6, T5 |
| Placed setup slack at SS, bank (OCV 5%, 30 ps uncertainty, ideal clock) | about -50 ps or better | -11.1 ps | B6 |
| Placed setup slack at SS, top | about -50 ps or better | -165.6 ps (core pins to ingress registers) | T6 |
| Ingress to grant, placed | 800 ps budget | +602 ps slack in the 1,000 ps cycle | T5 |
| Setup and hold at SS and FF, both modes, routed | no negative slack | not run yet | — |
| Static IR drop | 3% (2% top, 1% bank) | not run yet | — |
| Sign-off | SIGNOFF PASS at every level | not run yet | — |

## Status

Figures above are from the commit that adds run T6 to `runs/`; the placed cell counts are from B6 and T5 (T6 has 34,296 top cells).
`signoff/pending` lists each miss with its figure.

Closed:
- Specification in `doc/`: the interface with every port, register,
  handshake, reset lag and collision outcome; the specification; the review
  table; integration notes; the verification plan; the Murphi models.
- RTL of both levels at full size, with our own SRAM simulation models.
  `REQ_QUEUE_DEPTH` is 8, the legal depth nearest the planned bank size.
- Self-checking testbench with reference model: all eleven runs pass under
  `signoff run --only bench`, and mutants pass (27 of 30 and 16 of 20).
- Murphi models of the memory port and the bank pipeline (`make model`), with
  the counterexamples of the second review reproduced when their rule is off.
- The flow through placement for both levels, driven by make. The bank
  places at -11.1 ps of setup slack at SS, 54.4% utilization.
- CI (`make ci`), which passed in a clean copy in about 16 minutes.

Open:
- The top's placed setup slack: -165.6 ps on the core inputs to the
  ingress registers in T6, because the placer pulls the entries toward
  the spine. Fences that held them in the edge strips stalled the placer
  (T4). See `runs/placement.rst`.
- The bank is 23% under the planned cell count and the top 50% over it
  (`runs/synthesis.rst`). Nothing is padded or cut.
- Mutants: `l2c_bank_pipeline` is kept out of the mutant draw, because with
  no mutant on its mutated form fails `test=errors` (ERR_LOG_INFO reads
  syndrome 0x3e where 0x81 was injected), while the sources and Yosys's own
  reading of them, written back to Verilog, pass every run. The cause is not
  found. Seven survivors of the last draw have no better test yet
  (`runs/function.rst`).
- Scan stitching, clock trees, routing, GDS, flat timing, coverage, the
  four-state reset simulation of the whole design, the scan shift simulation
  and the full sign-off run are the next stage. The outline is not frozen.

## Build and test

The test command, run by CI:

    make ci

It runs `signoff run --only lock,design,bench,mutants` on the top,
`lock,design` on the bank, the bank's flow through placement with
`signoff run --early` on it, the top's synthesis with `signoff run --early`
on its netlist, and the floorplan check with its own failure case.

Other targets: `make bank`, `make top` (through placement, with pictures),
`make model` (Murphi, outside CI), `make check-floorplan`, `make pin-order`.

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and for
`make model` the Debian package `rumur`. The flow uses the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.
