# Skate-L2C

Skate-L2C is the shared 128 KB write-back L2 cache and core interconnect of
one eight-core cluster, built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C).
Eight core request ports feed four address-interleaved banks through per-bank
round-robin arbiters and a 16:1 crossbar. Each bank is a hardened partition
(`l2c_bank`, 16 SRAMs, SEC-DED data and tag parity) placed four times around
the top level (`l2c`), which also holds the memory port to the coherent
fabric with its writeback and refill buffers, and the register port.

![Placed top level](runs/l2c_place.png)

The design is not signed off. Both levels run from RTL through clock trees
and routing in the make flow; the run records in `runs/` say how far each
run got and what failed.

## Targets

Figures are from the commit named in *Status* below; the run records in
`runs/` give the reports they come from.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Load-hit latency, every bank | at most 9 cycles, all equal | 9, 9, 9, 9 | bench `test=latency` |
| Load-hit throughput, even spread from 8 cores | at least 0.9 lines/cycle | 0.960 | bench `test=workload` |
| Throughput at queue depth 2, 4, 8 | at least 0.9 at each | 0.918, 0.937, 0.960 | `scripts/throughput_depths.sh` |
| Coverage, lines and branches | at least 90% | top 100% and 100%, bank 100% and 100% (one exclusion) | `signoff run --only coverage` |
| Mutants caught | at least 85% | 27 of 30 (90%), control 18 of 20 | `signoff run --only mutants` |
| Bank cells (synthesis, depth 8) | about 22,000 | 16,906 (23% under; depth 8 is the largest legal) | synthesis |
| Top's own cells (synthesis) | about 17,000 | 28,985 | synthesis |
| Placed cells, 4 banks and top | about 105,000 | 108,272 (17,384 per bank in B10, 38,736 top in T13) | `runs/README.rst` |
| SRAMs | 68 | 68 (64 in banks, 4 at the top) | synthesis |
| Channel between partitions | at most 12 um | 11.52 um | floorplan |
| Outline | about twice as wide as tall, fixed at RTL freeze | 583.5 x 295.9 um (1.97:1), not frozen | floorplan |
| Bank utilization | 54% | 46.4% (pending: the logic band needs 38 um to route) | B10 |
| SLVT share | at most 35% of cells | bank 16.1%, top 6.2% | B10, T13 |
| Placed setup slack at SS, bank (ideal clock) | about -50 ps or better | +7.5 ps | B10 |
| Placed setup slack at SS, top (ideal clock) | about -50 ps or better | -52.0 ps (T12), -82.4 ps (T13, with the B10 bank's pins) | T12, T13 |
| Ingress to grant, placed | 800 ps budget | +579 ps slack in the 1,000 ps cycle | T13 |
| Setup and hold at SS and FF, both modes, routed | no negative slack | see *Status* | — |
| Static IR drop | 3% (2% top, 1% bank) | see *Status* | — |
| Sign-off | SIGNOFF PASS at every level | not passed | — |

## Status

Figures above are from the commit that adds this status; the run records in
`runs/` name the run of each. `signoff/pending` lists each miss with its
figure.

Closed:
- Specification in `doc/`: the interface with every port, register,
  handshake, reset lag and collision outcome; the specification; the review
  table; integration notes with the scan chains; the verification plan; the
  Murphi models.
- RTL of both levels at full size, with our own SRAM simulation models.
  `REQ_QUEUE_DEPTH` is 8. Each core port has a port register beside its
  pins, which spends the latency's spare cycle (hit latency 9).
- Testbench with reference model: eleven runs pass under `signoff run --only
  bench`; coverage 100% of lines and branches at both levels with one
  exclusion; mutants 27 of 30 and 18 of 20. The reference model checks the
  victim choice, every check bit of every word, and the fill copies.
- Murphi models of the memory port and the bank pipeline (`make model`).
- The flow from RTL to GDS for both levels, driven by make with content
  stamps: synthesis, scan replacement, floorplan, power grid, placement with
  scan chains stitched by location, clock tree with the SRAM and bank clock
  pins on buffers of their own and the chains reordered by clock arrival,
  routing, final database, netlist, SPEF and GDS, and the bank's views.
- Own checks: scan shift simulation of the final netlists, four-state reset
  simulation of the whole RTL (in CI), flat timing across both levels, clock
  insertion and skew report, floorplan check with its failure case (in CI),
  and the top's supply feed points for IR drop.
- Placed setup slack: bank +7.5 ps (B10); top -52.0 ps (T12).

Open:
- The top has no detailed route, GDS or sign-off run. Its global route left
  14,300 of overflow at the center of the die (T15), where the arbiters, the
  crossbar and all four banks' pin clusters meet; the fix is a floorplan
  change of both levels (`runs/routing.rst`).
- The top's clock tree: registers at 492 to 745 ps of insertion at SS with
  252 ps of skew (T15), built with chains of delay buffers, and hold repair
  stops at its buffer limit.
- The top's placed slack is -82.4 ps (T13) with the bank's final pin places,
  against about -50 ps; it was -52.0 ps in T12.
- The bank has no routed database, GDS or sign-off run yet. B10 went on to
  detailed routing with 83 of global overflow left at the west end of its
  pin cluster, which broke our rule of routing only without overflow; the
  router's first pass ended with 23,926 violations, and the run was stopped
  in its second pass. Its setup against global-route parasitics was -180 ps
  (SRAM address paths through the channels). B11 spreads the bank's pins
  over 198 um, which leaves no routable global overflow and -23.7 ps after
  repair against global-route parasitics; the router's first pass left
  15,849 violations, mostly on M2, and the run was still in its second pass
  when the session ended. The top must be placed again on B11's views.
- The bank is at 46.4% utilization against 54%: its logic band needs 38 um
  for the horizontal wires between the way slices (`runs/routing.rst`).
- Flat timing, the scan shift simulation of final netlists and the full
  sign-off runs have not run on routed views yet.
- The bank is 23% under the planned cell count and the top 70% over it.
  Nothing is padded or cut.
- The outline is not frozen, and RTL freeze is not declared.
- CI passed in a clean clone of ccb1da8 in 21.5 minutes, over the 20 minute
  aim, with a detailed route running on the same machine.

## Build and test

The test command, run by CI:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the top,
`lock,design,coverage` on the bank, the bank's flow through placement with
`signoff run --early` on it, the top's synthesis with `signoff run --early`
on its netlist (with views of the placed bank), the floorplan check with its
own failure case, and the four-state reset simulation with its failure
cases.

Other targets: `make bank` and `make top` (to GDS, with pictures),
`make scan-sim`, `make flat-sta`, `make reset4`, `make model` (Murphi,
outside CI), `make check-floorplan`, `make pin-order`, `make power-sources`.

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and for
`make model` the Debian package `rumur`. The flow uses the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.
