# Skate-L2C

Skate-L2C is the shared 128 KB write-back L2 cache and core interconnect of
one eight-core cluster, built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C).
Eight core request ports feed four address-interleaved banks through per-bank
round-robin arbiters and a 16:1 crossbar. Each bank is a hardened partition
(`l2c_bank`, 16 SRAMs, SEC-DED data and tag parity) placed four times around
the top level (`l2c`), which also holds the memory port to the coherent
fabric with its writeback and refill buffers, and the register port.

![Routed top level with its four banks, from the GDS, metals M1 to M6 (run T27 with bank B19, 4,919 router violations left)](runs/l2c_T27_routed.png)

The design is not signed off. The bank's latest run (B24) has a full
sign-off record that ends SIGNOFF OPEN: 25 checks pass, and the two that
fail are pending rows, setup at SS (-67.6 ps) and 3 router shorts at the
foot of one data SRAM's pin edge; its clock, slew, LVS and drc now pass.
The top's latest full sign-off record is still T21's (SIGNOFF FAIL, 20
checks passed). Its detailed route now converges: T28 left 4 violations
after twenty passes (T27: 4,919 after three), with setup met at SS after
the threshold-voltage ECO and hold 31.6 ps short; it has no sign-off
record. Every miss is a row of `signoff/pending` with its figure, and
`runs/closure.rst` gives each class's cause, fix and result.

## Targets

Each figure names the run that made it; *Status* gives the commits.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Load-hit latency, every bank | at most 9 cycles, all equal | 9, 9, 9, 9 | bench `test=latency` (651134f) |
| Load-hit throughput, even spread from 8 cores | at least 0.9 lines/cycle | 0.960 | bench `test=workload` |
| Throughput at queue depth 2, 4, 8 | at least 0.9 at each | 0.918, 0.937, 0.960 | `scripts/throughput_depths.sh` |
| Coverage, lines and branches | at least 90% | top 100% and 100%, bank 100% and 100% (one exclusion) | `signoff run --only coverage` (6310b49), B17 sign-off |
| Mutants caught | at least 85% | top draw 28 of 30 (93%), control 18 of 20; bank draw 28 of 30 (93%), control 19 of 20 | `signoff run --only mutants` (6310b49), B17 sign-off |
| Bank cells | about 17,000 at synthesis (specification, sizing with queue depth 8) | 16,867 at synthesis | B24 sign-off |
| Top's own cells | about 35,500 at synthesis | 35,504 at synthesis (651134f); 54,955 routed | T23 synthesis; T21 |
| SRAMs | 68 | 68 (64 in banks, 4 at the top) | synthesis |
| Channel between partitions | at most 12 um | 11.52 um | floorplan |
| Outline | about twice as wide as tall; die at most 164,500 um2 (locked goal) | 583.5 x 311.0 um (1.88:1), 181,469 um2: the goal fails (pending) | T21, B17 |
| Bank utilization | 54% | 49.2% (3,849 um2 of cells and 12,991 um2 of SRAMs in 34,269 um2); three floorplans at 107.73 um (54%) left 1,020 to 1,404 of global overflow (pending) | B24 sign-off; B17u1 to B17u3 |
| SLVT share | at most 35% of cells | bank 13.7%, top 6.9% (routed) | B16b, T21 |
| Routed setup, bank, sign-off (SS, TT, FF) | no negative slack | func -67.6 (400 endpoints), +115.9, +187.2 ps; shift +4,827, +5,218, +5,421 ps | B24 sign-off |
| Routed hold, bank, sign-off (SS, TT, FF) | no negative slack | +28.0, +17.0, +6.4 ps (both modes) | B24 sign-off |
| Bank clock, routed | clock-pin slew at most 60 ps at TT; port registers within 5% of the period | registers 395 to 467 ps at SS (2% to 98% skew 40.8 ps); clock-pin slew 53.0 ps at TT; port skew 39.9, 31.8, 26.6 ps at SS, TT, FF | B24 final and sign-off |
| Static IR drop, bank | 1% (estimate) | VDD 0.73%, VSS 0.76% | B24 sign-off |
| Bank routing, LVS and drc | no violation | 3 router shorts into data SRAM 3's obstruction at its pin edge; LVS and drc pass | B24 sign-off |
| Routed setup, top, sign-off (SS, TT, FF) | no negative slack | func -82.3 (8 endpoints), +0.05, +32.4 ps; shift +2,293, +3,453, +4,032 ps | T21 sign-off |
| Routed hold, top, sign-off (SS, TT, FF) | no negative slack | func and shift -15.7 (68 endpoints), -36.2 (473), -51.1 ps (824) | T21 sign-off |
| Top clock, routed | port registers within 50 ps of the mean | registers 473 to 709 ps at SS, 2% to 98% skew 125 ps; port registers up to 137 ps from the mean | T21 final and sign-off |
| Static IR drop, top | 2% (estimate) | VDD 2.54%, VSS 2.81% on T27's grid, at the four buffer SRAMs; 1.63% and 1.72% with the grid of four M9 straps a pad and M8 every 5.4 um (T27g: T27's routed database with its grid rebuilt); no top is built on that grid yet | `signoff run --only ir` on T27 and T27g |
| Flat timing, both levels (SS, FF) | no negative slack | func setup -128.0, +50.5 ps; func hold -24.9, -67.8 ps; shift setup +1,318.0 ps | `runs/flat_sta_T21_B16b.txt` |
| Sign-off | SIGNOFF PASS at every level | bank: OPEN, 25 checks passed, open routing and slack, both pending (B24); top: FAIL, 20 checks passed (T21) | B24 and T21 sign-off, `runs/signoff.csv` |

## Status

The bank's figures come from run B24: RTL 651134f, built with the flow of
commit 5a94c2a from B22's global route (same netlist, floorplan and pin
file); its sign-off record is `runs/signoff_B24.txt`, landed with this
README. The earlier banks B22 (record be9cb01), B19 (record ffb4fe2), B17
(record a55a359) and B16b (record d496956) are kept for comparison. The
top's sign-off figures come from run T21: RTL f986b8f, flow b8103eb, on
the bank's tree-stage views with B15's GDS inside; its record is in commit
2e4314a. The top's later runs T24 to T28 (RTL e846a0a; T27 with the flow
of 383c243 on B19's routed views; T28 is T27's global route routed with
the route stage of 25075ad, its ECO on B22's views) are recorded in
`runs/closure.rst`; none has a sign-off record yet. The top's static drop
comes from sign-off's ir check alone on T27 and T27g.

RTL freeze: declared at commit f986b8f. After freeze an RTL change needs a
reason from a report, a review or a failing test. Since then only the reset
pipeline has changed (commit 651134f, for the failing one-cycle reset of
`test=reset`). A later form that takes the top's stretched reset from a
flop (cd8a791, the same function) waits for the next top build.

Closed:
- Specification in `doc/`: the interface with every port, register,
  handshake, reset lag and collision outcome; the specification with the
  outline, the clock distribution and the power grid derived from the
  bumps; the review table; integration notes; partition budgets with both
  sides of every group; the verification plan; the Murphi models.
- RTL of both levels at full size with our own SRAM simulation models; a
  reset of any length from one cycle keeps every port quiet until the tag
  clear ends (651134f).
- Testbench with reference model: eleven runs pass, with resets of 1, 2, 3,
  6 and 90 cycles; 100% of lines and branches at both levels; mutants 28 of
  30 and 18 of 20 at the top, 28 of 30 and 19 of 20 in the bank. The seven
  survivors change nothing that a port can see (`runs/function.rst`).
- The flow from RTL to GDS for both levels, driven by make with content
  stamps, and `make handoff` for the integrator's views.
- Own checks: scan shift simulation (B17's four chains of 999 flops pass;
  T21's 24 chains passed with B15), the scan-path proof, the four-state
  reset simulation, flat timing, the clock report, the floorplan check with
  its failure case, the router-violation check of the repair stage with its
  failure cases, and the top's supply feed points.
- CI passed in clean clones of 84dcc14, ba31ad6, aa0d5b7, c49d171, eb025f8,
  081aa09 and 85e74c4 (`make ci`, about 13 minutes with this round's flow).

Closed in B24 (sign-off record `runs/signoff_B24.txt`):
- Bank clock: the tree is balanced again on the global route's parasitics,
  which came within 5 ps of the routed arrivals (`flow/clock_balance.tcl`):
  registers within 40.8 ps at SS (2% to 98%; B22 92.0 ps), clock-pin slew
  53.0 ps at TT, port registers within 39.9 ps of the mean.
- Bank slew, LVS and drc: the repair stage on the routed database
  (`flow/eco_repair.tcl`) buffers the nets over the slew figure and routes
  them again; its twenty routing passes also took the route stage's 66
  leftovers to 3.

Open (each with a row in `signoff/pending`; causes and figures in
`runs/closure.rst`):
- Bank routing: 3 shorts of data SRAMs 3's and 1's read data into data
  SRAM 3's obstruction at its pin edge (B24), where every run since B19
  has left most of its leftovers.
- Bank setup: -67.6 ps at SS (B24) on a tag SRAM's read data to the
  decode registers, through a slew buffer that the repair put on a net
  under the limit (-41.0 ps before the repair). The repair's slew figure
  is now the kit's limit less 5 ps; no run has used it yet. Next groups:
  the read pointer to the data SRAMs' address (-41.9 ps) and `alloc_line`
  to the replacement state (-27.8 ps; B22 -52.1 ps).
- Bank utilization and the die-area goal: three floorplans at 54% left
  global overflow (`runs/outline.rst`).
- Top: every class of T21's record is still open. T27 (port logic beside
  the pins, the top's own clock structure, one site of cell padding, B19's
  routed views) left 4,919 router violations after three passes. T28 routed
  T27's global route with twenty passes in 95 minutes: 4 violations left,
  M6 spacing between the grid's strap ends and register-port pins at the
  west edge, which the pin placer now keeps clear (no top built with it
  yet). After T28's threshold-voltage ECO setup at SS is +1.2 ps and hold
  -31.6 ps, and the registers spread over 131 ps at SS (2% to 98%) against
  40 ps at the tree stage. The repair stage's balance on the routed
  database took that to 60 ps before routing. Its route stopped once with
  DRT-1231, and routed again with the wires of the new cells' neighbours
  removed it reached the same 4 violations, but setup at SS fell to
  -523.1 ps: hold repair fixed 2 of the 1,435 hold misses on the core
  inputs' ingress registers, and on the worst path one of the stage's
  1,000 per-endpoint delay cells hangs 83 fF on a core input's buffer
  (406 ps of slew, 559 ps in the cell). The top's final database stays on
  the threshold-voltage ECO.
- Top static drop: 2.54% and 2.81% on T27's grid; the new grid (1.63% and
  1.72% on T27's routed database) waits for a top built on it.
- The top's full sign-off run held about 94 GB in its lvs check on T21's
  568 shorts (`runs/closure.rst`).

## Build and test

The test command, run by CI:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on the top,
`lock,design,coverage` on the bank, the bank's flow through placement with
`signoff run --early` on it, the top's synthesis with `signoff run --early`
on its netlist (with views of the placed bank), the floorplan check with its
own failure case, the four-state reset simulation with its failure
cases, and the failure case of the scan-path proof.

Other targets: `make bank` and `make top` (to GDS, with pictures),
`make scan-sim`, `make scan-paths`, `make flat-sta`, `make reset4`, `make model` (Murphi,
outside CI), `make check-floorplan`, `make pin-order`, `make power-sources`.

The release run, `make -k signoff`, builds both levels to GDS, runs the
full sign-off of each level and then the project's own scripts (scan shift
simulation, scan-path proof, four-state reset simulation, flat timing and
the floorplan check). By hand, after `make bank` and `make top`: `signoff run
signoff/l2c_bank.toml --record -j 8` (about 50 minutes at 4 jobs) and
`signoff run signoff/l2c.toml --record -j 4` (about 3 hours, most of it in
drc; on T21 its lvs check needed about 94 GB with swap). `make flat-sta`
then times both levels together from the sign-off runs' netlists and
parasitics.

## Hand-off views

`make handoff` writes the views of both levels from their routed databases
into `build/handoff/l2c/` and `build/handoff/l2c_bank/`: GDS (the top's
with the banks merged in), abstract LEF, Liberty at SS, TT and FF, netlist,
SPEF at each corner, the SDC of each mode and a clock report. It also runs
`make pin-order`, which writes `doc/pin_order.csv` from the routed top.
The Integration Notes describe each file, and the Partition Budgets
document gives the bank's port budgets with their measured slack.

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and for
`make model` the Debian package `rumur`. The flow uses the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.
