# Skate-L2C

Skate-L2C is the shared 128 KB write-back L2 cache and core interconnect of
one eight-core cluster, built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C).
Eight core request ports feed four address-interleaved banks through per-bank
round-robin arbiters and a 16:1 crossbar. Each bank is a hardened partition
(`l2c_bank`, 16 SRAMs, SEC-DED data and tag parity) placed four times around
the top level (`l2c`), which also holds the memory port to the coherent
fabric with its writeback and refill buffers, and the register port.

![Routed top level with its four banks, from the GDS, metals M1 to M6 (run T21 with bank B15)](runs/l2c_routed.png)

The design is not signed off. Both levels are routed and streamed and have
a full sign-off record (`runs/signoff.csv`): the bank (run B16b) passes
22 checks, drc among them, and every item that it fails is now on the
pending list; the top (run T21, built with bank B15 inside) ends SIGNOFF
FAIL with 20 checks passed.
The run records in `runs/` say how far each run got and what failed.

## Targets

Figures are from the commit named in *Status* below; the run records in
`runs/` give the reports they come from.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Load-hit latency, every bank | at most 9 cycles, all equal | 9, 9, 9, 9 | bench `test=latency` |
| Load-hit throughput, even spread from 8 cores | at least 0.9 lines/cycle | 0.960 | bench `test=workload` |
| Throughput at queue depth 2, 4, 8 | at least 0.9 at each | 0.918, 0.937, 0.960 | `scripts/throughput_depths.sh` |
| Coverage, lines and branches | at least 90% | top 100% and 100%, bank 100% and 100% (one exclusion) | `signoff run --only coverage` |
| Mutants caught | at least 85% | top draw 28 of 30 (93%), control 18 of 20; bank draw 28 of 30 (93%), control 19 of 20 (6310b49) | `signoff run --only mutants` |
| Bank cells | about 22,000 | 16,906 at synthesis (depth 8 is the largest legal), 17,996 placed (with 696 port buffers), 23,788 routed (B15: 26,621) | synthesis, B16b |
| Top's own cells | about 17,000 | 35,526 at synthesis, 47,717 placed (with 4,101 port buffers), 54,955 routed | synthesis, T21 |
| Placed cells, 4 banks and top | about 105,000 | 119,701 placed (4 x 17,996 and 47,717); 150,107 routed (4 x 23,788 and 54,955) | B16b, T21 |
| SRAMs | 68 | 68 (64 in banks, 4 at the top) | synthesis |
| Channel between partitions | at most 12 um | 11.52 um | floorplan |
| Outline | about twice as wide as tall, fixed at RTL freeze | 583.5 x 311.0 um (1.88:1), 181,489 um2; 182,000 um2 proposed for `die_area_um2` | T20 |
| Bank utilization | 54% | 48.5% (3,643 um2 of cells and 12,992 um2 of SRAMs in 34,269 um2; pending: the logic band needs 38 um to route); at 107.73 um (54%) the best of three floorplans left 1,404 of global overflow in routable gcells | B16b sign-off; B17u3 |
| SLVT share | at most 35% of cells | bank 13.7%, top 6.9% (routed) | B16b, T21 |
| Placed setup slack at SS, bank (ideal clock) | about -50 ps or better | +3.5 ps (B15), -17.4 ps (B12) | B15 |
| Placed setup slack at SS, top (ideal clock) | about -50 ps or better | -29.1 ps (T21), -40.5 ps (T20) | T21 |
| Ingress to grant, placed | 800 ps budget | 463.3 ps of path (T21); +390 ps of slack in the 1,000 ps cycle (T20) | T21 |
| Routed setup, bank, sign-off (SS, TT, FF) | no negative slack | func -55.3 (143 endpoints), +123.0, +193.5 ps; shift +4,884, +5,347, +5,598 ps | B16b sign-off |
| Routed hold, bank, sign-off (SS, TT, FF) | no negative slack | func +45.0, +32.1, +15.2 ps; shift +45.0, +32.1, +15.2 ps | B16b sign-off |
| Bank clock at SS and FF, routed (flow's report) | — | SS: registers 284 to 349 ps, 2% to 98% skew 52 ps, SRAMs 255 to 390 ps; FF: registers 162 to 205 ps, skew 33 ps, SRAMs 164 to 260 ps | B16b final |
| Static IR drop, bank | 1% (estimate) | VDD 0.73%, VSS 0.76% at the way-0 tag SRAM (sign-off `ir`) | B16b sign-off |
| Routed top, flow's final report (SS, FF) | no negative slack | func setup -64.3, +33.4 ps; hold -14.7, -52.3 ps (on the bank's tree-stage views); 8,654 router violations left | T21 final |
| Routed setup, top, sign-off (SS, TT, FF) | no negative slack | func -82.3 (8 endpoints), +0.05, +32.4 ps; shift +2,293, +3,453, +4,032 ps | T21 sign-off |
| Routed hold, top, sign-off (SS, TT, FF) | no negative slack | func and shift -15.7 (68 endpoints), -36.2 (473), -51.1 ps (824) | T21 sign-off |
| Top clock at SS and FF, routed (flow's report) | — | SS: registers 473 to 709 ps, 2% to 98% skew 125 ps; FF: 310 to 456 ps, skew 74 ps; port registers' skew at sign-off 137 ps at SS (50 ps allowed) | T21 final and sign-off |
| Flat timing, both levels (SS, FF) | no negative slack | func setup -108.8, +49.9 ps; func hold -24.8, -67.9 ps; shift setup +1,315.5, +3,257.6 ps; shift hold -24.8, -67.9 ps; with B16b: func setup -128.0, +50.5 ps, hold -24.9, -67.8 ps | `runs/flat_sta_T21.txt` (T21 with B15), `runs/flat_sta_T21_B16b.txt` |
| Static IR drop, top | 2% (estimate) | VDD 6.57% at the refill buffer SRAM, VSS 7.20% at bank 0 (sign-off `ir`) | T21 sign-off |
| Sign-off | SIGNOFF PASS at every level | bank: 22 checks passed, drc among them, open routing, lvs, slack, electrical (B16b; its verdict reads FAIL on drc's pending row, which nothing failed under and which is now removed); top: SIGNOFF FAIL, 20 checks passed, failed macros, drc, clocks, levels, open routing, ir, lvs, slack, electrical (T21); both recorded in `runs/signoff.csv` | B16b and T21 sign-off |

## Status

Figures above come from runs B16b and T21. B16b is the bank, built with
the flow of commit 9b99c5a from B16's global-route database (B16 is B15's
placed database with the kit's hold cells, commit ec92bae); its sign-off
record is in commit d496956. T21 is the top, built with the flow of commit b8103eb on the
bank's tree-stage views and with B15's GDS inside; its sign-off record is
in commit 2e4314a. Earlier runs are named where they are quoted; the run
records in `runs/` name the run of each figure, and `signoff/pending`
lists each miss with its figure.

RTL freeze: declared at commit f986b8f. After freeze an RTL change needs a
reason from a report, a review or a failing test. Since then only the reset
pipeline has changed (commit 651134f, for the failing one-cycle reset of
`test=reset`); the runs above are built from f986b8f. A later form that
takes the top's stretched reset from a flop (cd8a791, the same function)
waits for the next top build, since T22 is built from 651134f.

Closed:
- Specification in `doc/`: the interface with every port, register,
  handshake, reset lag and collision outcome; the specification with the
  outline derived from the routed bank and the placed top; the review table;
  integration notes with the scan chains; the verification plan; the Murphi
  models.
- RTL of both levels at full size, with our own SRAM simulation models.
  `REQ_QUEUE_DEPTH` is 8. Each core port has a port register beside its
  pins. The crossbar selects the granted entry per column of two cores and
  then per half of the die, and the writeback buffer takes one beat per half,
  so that few wires cross the middle of the die.
- Testbench with reference model: eleven runs pass under `signoff run --only
  bench`, with resets of one cycle and longer (commit 6310b49); coverage
  100% of lines and branches at both levels with one exclusion; mutants of
  the top's draw 28 of 30 and 18 of 20, of the bank's draw 28 of 30 and 19
  of 20.
- Murphi models of the memory port and the bank pipeline (`make model`).
- The flow from RTL to GDS for both levels, driven by make with content
  stamps: synthesis, scan replacement, floorplan, power grid, placement with
  scan chains stitched by location, clock tree with the SRAM and bank clock
  pins on buffers of their own (a bank's pin tuned by measured arrival), the
  chains reordered by clock arrival, global route, repair against its
  parasitics, detailed route, an ECO by threshold-voltage swaps against
  extracted parasitics, a repair of slew, setup and hold on the routed
  database that routes only the touched nets again, final database,
  netlist, SPEF and GDS, and the bank's views one corner per session.
- Both levels are routed, streamed and signed off in full with
  `--record`: the bank (run B16b) and the top (run T21); see the verdicts
  and their failing items below. Routed layout pictures from the GDS:
  `runs/l2c_routed.png` (the top with its banks) and
  `runs/l2c_bank_routed.png`; excerpts of the runs in
  `runs/signoff_B16b.txt`, `runs/signoff_B16.txt` and
  `runs/signoff_T21.txt`.
- The bank's hold repair uses the kit's delay cells (B16): 4,589 hold cells
  where B15 had 7,443 buffers, and its detailed router left 682 violations
  after five passes (B15: 1,793), 10 of them within 10 um of the pin edge
  (B15: 502). With twenty passes (B16b) 34 are left, and the kit's deck
  finds no marker in the bank's GDS.
- The top's flow tunes the clock of its port registers toward the mean
  arrival that the port budgets count from, and repairs hold with the kit's
  delay cells: T21 took 4,615 hold cells at its tree (T20: 14,079 buffers),
  its global route has no overflow, and its detailed router left 8,654
  violations after three passes (T20: 19,778).
- Own checks: scan shift simulation of the final netlists (bank: 4 chains of
  999 flops, and its failure case; top: 24 chains with the banks' flops),
  the structural proof of the scan paths (with its failure case, in CI),
  four-state reset simulation of the whole RTL (in CI), flat timing across both levels, clock insertion and skew
  report, floorplan check with its failure case (in CI), and the top's
  supply feed points for IR drop.

Open:
- The bank's full sign-off run (B16b, `signoff run signoff/l2c_bank.toml
  --record -j 8`) passes 22 checks, among them bench, gatesim (22 of 22),
  equiv, rtl, mutants (28 of 30 and 19 of 20), crossings, clocks, macros,
  drc, power and ir (0.73% and 0.76%). Its verdict reads FAIL only because
  nothing failed under drc's pending row, which is now removed, so every
  failed item is a row of `signoff/pending`. It misses setup in the
  functional mode at SS, -55.3 ps on 143 of 9,438 endpoints (a decode
  register to `event_info[5]`); slew on 3 pins at SS and 15 at FF (worst
  442 ps); routing (42 markers) and lvs (one short joining VDD, VSS and
  two nets) at the detailed router's 34 leftovers, on M4 over slice 0's
  SRAMs, where the global router led two nets through gcells of no
  capacity. Hold passes in both modes at every corner (+15.2 ps at FF).
- The top's full sign-off run (T21, `signoff run signoff/l2c.toml
  --record -j 4`, 3 hours, most of it in drc, whose windows ran from the
  run's first minutes to its end) ends SIGNOFF FAIL with 20
  checks passed, among them bench, gatesim (22 of 22), equiv, rtl,
  mutants, crossings, coverage, power (411.7 mW) and sdc. It misses setup
  at SS by 82.3 ps on 8 endpoints (the writeback buffer's ready register
  to bank 2's `wb_ready`) and hold at FF by 51.1 ps on 824 endpoints in
  both modes (core 2's and 3's data inputs to their ingress registers,
  whose clock comes late through a long-wire buffer in the north strip;
  the ECO adds no hold buffers); slew on 270 pins at SS (worst 554 ps);
  the port registers' skew, 137 ps against 50 ps at SS; the static drop,
  6.57% on VDD and 7.20% on VSS against 2%; routing, drc (1,382 markers
  on the windows drawn) and lvs (568 shorts) on the router's 8,654
  leftovers after three passes; the bank's abstract (T21 was built on
  the bank's tree-stage abstract, which differs from the routed one in
  9 layers); and levels, since the bank run that it read was B15's,
  which ended FAIL. Every failed item is now a row of `signoff/pending`.
  The run needs more memory than the machine has: its own process grew
  to about 94 GB, and swap files were added for it (`runs/routing.rst`).
- The repair stage on the routed database (`runs/eco.rst`) routed 369
  touched nets of B16b again with 25 router violations left (34 before),
  raised hold at FF from +15.2 to +23.7 ps and cut slew misses from 15 to
  4, but setup at SS fell from -55.3 to -133.6 ps on the ECC SRAMs' write
  data, whose net came back from routing heavier. Holding nets to SRAM
  pins out of the repair gave -10.7 ps by the repair's own estimate, but
  that run was stopped in routing at the 14 GB memory limit. The stage has
  not been run on the top, whose route needs more memory and time than one
  session had.
- Flat timing of T21 with B15 (final netlists and SPEF): functional
  setup -108.8 ps at SS (the writeback buffer's ready to bank 2's sweep
  logic, through three hold buffers at the bank's input) and hold
  -67.9 ps at FF (core 3's data inputs), shift setup +1,315.5 ps
  (`runs/flat_sta_T21.txt`). The scan shift simulation passes all 24
  chains of T21's final netlist with B15's and the 4 chains of B16b's,
  and the scan-path proof passes on B16b's and T21's final netlists.
  With B16b (`runs/flat_sta_T21_B16b.txt`, `scripts/flat_sta.sh` run by
  hand): functional setup -128.0 ps at SS on the same path, hold -67.8 ps
  at FF, shift setup +1,318.0 ps.
- The top's clock tree: registers at SS 473 to 709 ps, 2% to 98% skew
  125 ps (T21), and the east banks' clock pins 131 ps after their target
  at SS (T19), because the clock enters at the west edge. The top now has
  a clock structure of its own (trunk, bank branch and H-trees to 20
  taps). Its tree stage on T21's placement (T21c, `runs/clock.rst`)
  clocks the registers at 638 to 734 ps at SS (2% to 98% skew 63 ps), the
  port registers within 56.8 ps of the mean and the bank pins within 10 ps
  of their target at SS (33 ps late at FF); it has not been routed or
  signed off yet, and its setup slack is -188.3 ps on the register
  block's paths to the east banks.
- The bank's utilization: three floorplans of a 107.73 um bank, which
  the die's bound of 164,500 um2 needs, left overflow at global route
  (B17u1 to B17u3, `runs/outline.rst`; best 1,404 in routable gcells and
  6,831 in all). Between the slices 560 to 710 nets cross its 22 um band,
  which has about 790 tracks, so the bank stays 122.58 um tall at 48.5%
  (`BANK_HEIGHT` sets the height for such trials).
- The bank is 23% under the planned cell count at synthesis and the top
  about twice over it. Nothing is padded or cut.
- CI passed in a clean clone of 9b99c5a in 21.8 minutes, beside the
  bank's sign-off run, and of ec92bae in 22.6 minutes (bench, coverage and mutants of the top; lock, design and
  coverage of the bank; the bank placed with `signoff run --early`; the
  top's synthesis with `--early`; the floorplan check and its failure case;
  the reset simulation and its failure cases; the scan-path proof's
  failure case). Later commits change only a comment in the Makefile,
  the records, `signoff/pending` and the README.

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
