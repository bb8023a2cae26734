# Skate-L2C

Skate-L2C is the shared 128 KB write-back L2 cache and core interconnect of
one eight-core cluster, built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C).
Eight core request ports feed four address-interleaved banks through per-bank
round-robin arbiters and a 16:1 crossbar. Each bank is a hardened partition
(`l2c_bank`, 16 SRAMs, SEC-DED data and tag parity) placed four times around
the top level (`l2c`), which also holds the memory port to the coherent
fabric with its writeback and refill buffers, and the register port.

![Routed top level](runs/l2c_final.png)

The design is not signed off. The bank (run B15) is routed and streamed
and has a full sign-off record; the top (run T21) is routed and streamed
on the final outline with violations left, and has no sign-off record yet.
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
| Mutants caught | at least 85% | top draw 27 of 30 (90%), control 18 of 20; bank draw 28 of 30 (93%), control 19 of 20 | `signoff run --only mutants` |
| Bank cells | about 22,000 | 16,906 at synthesis (depth 8 is the largest legal), 17,996 placed (with 696 port buffers), 26,621 routed | synthesis, B15 |
| Top's own cells | about 17,000 | 35,526 at synthesis, 47,717 placed (with 4,101 port buffers), 54,955 routed | synthesis, T21 |
| Placed cells, 4 banks and top | about 105,000 | 119,701 placed (4 x 17,996 and 47,717); 161,439 routed (4 x 26,621 and 54,955) | B15, T21 |
| SRAMs | 68 | 68 (64 in banks, 4 at the top) | synthesis |
| Channel between partitions | at most 12 um | 11.52 um | floorplan |
| Outline | about twice as wide as tall, fixed at RTL freeze | 583.5 x 311.0 um (1.88:1), 181,489 um2; 182,000 um2 proposed for `die_area_um2` | T20 |
| Bank utilization | 54% | 48.8% (3,715 um2 of cells and 12,992 um2 of SRAMs in 34,269 um2; pending: the logic band needs 38 um to route) | B15 sign-off |
| SLVT share | at most 35% of cells | bank 12.4%, top 6.9% (routed) | B15, T21 |
| Placed setup slack at SS, bank (ideal clock) | about -50 ps or better | +3.5 ps (B15), -17.4 ps (B12) | B15 |
| Placed setup slack at SS, top (ideal clock) | about -50 ps or better | -29.1 ps (T21), -40.5 ps (T20) | T21 |
| Ingress to grant, placed | 800 ps budget | 463.3 ps of path (T21); +390 ps of slack in the 1,000 ps cycle (T20) | T21 |
| Routed setup, bank, sign-off (SS, TT, FF) | no negative slack | func -63.9 (16 endpoints), +135.0, +195.2 ps; shift +4,869, +5,321, +5,566 ps | B15 sign-off |
| Routed hold, bank, sign-off (SS, TT, FF) | no negative slack | func +47.2, +28.4, +8.9 ps; shift +47.2, +28.4, +8.9 ps | B15 sign-off |
| Bank clock at SS, routed (flow's report) | — | registers 286 to 352 ps, 2% to 98% skew 53 ps; SRAMs 258 to 380 ps | B15 final |
| Static IR drop, bank | 1% (estimate) | VDD 0.73%, VSS 0.76% at the way-0 tag SRAM (sign-off `ir`) | B15 sign-off |
| Routed top, flow's final report (SS, FF) | no negative slack | func setup -64.3, +33.4 ps; hold -14.7, -52.3 ps (on the bank's tree-stage views); 8,654 router violations left | T21 final |
| Top clock at SS, routed (flow's report) | — | registers 473 to 709 ps, 2% to 98% skew 125 ps | T21 final |
| Flat timing, both levels (SS, FF) | no negative slack | func setup -108.8, +49.9 ps; func hold -24.8, -67.9 ps; shift setup +1,315.5, +3,257.6 ps; shift hold -24.8, -67.9 ps | `runs/flat_sta_T21.txt` (T21 with B15) |
| Static IR drop, top | 2% (estimate) | VDD 6.57% at the refill buffer SRAM, VSS 7.20% at bank 0 (sign-off `ir`) | T21 sign-off subset |
| Sign-off | SIGNOFF PASS at every level | bank: SIGNOFF FAIL, 22 checks passed, failed routing, drc, slack, electrical, open lvs (B15, recorded in `runs/signoff.csv`); top: not run to its end (T20r stopped; T21 not run) | B15 sign-off |

## Status

Figures above come from runs B15 and T21, built with the flow of commit
b8103eb and recorded in commits 45928db and 7f5cb70 (earlier runs are
named where they are quoted); the run records in `runs/` name the run of
each, and `signoff/pending` lists each miss with its figure.

RTL freeze: declared at commit f986b8f (the RTL has not changed since).
After freeze an RTL change needs a reason from a report, a review or a
failing test.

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
  bench`; coverage 100% of lines and branches at both levels with one
  exclusion; mutants of the top's draw 27 of 30 and 18 of 20, of the bank's
  draw 28 of 30 and 19 of 20.
- Murphi models of the memory port and the bank pipeline (`make model`).
- The flow from RTL to GDS for both levels, driven by make with content
  stamps: synthesis, scan replacement, floorplan, power grid, placement with
  scan chains stitched by location, clock tree with the SRAM and bank clock
  pins on buffers of their own (a bank's pin tuned by measured arrival), the
  chains reordered by clock arrival, global route, repair against its
  parasitics, detailed route, an ECO by threshold-voltage swaps against
  extracted parasitics, final database, netlist, SPEF and GDS, and the bank's
  views one corner per session.
- The bank is routed, streamed and signed off in full with `--record`
  (run B15): see the verdict and its failing items below.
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
- The bank's full sign-off run (B15, `signoff run signoff/l2c_bank.toml
  --record`) ends SIGNOFF FAIL with 22 checks passed, among them bench,
  gatesim, equiv, rtl, mutants (28 of 30 and 19 of 20), crossings, clocks,
  power and ir (0.73% and 0.76%). It fails setup in the functional mode at
  SS, -63.9 ps on 16 of 9,438 endpoints (the queue's read pointer to the
  data SRAMs' addresses); slew on 4 pins (worst 449 ps); and routing, drc
  and lvs on the detailed router's leftovers: the bank now stops after five
  passes with 1,793 violations, 104 shorts among them, gathered at x 186 to
  196 um along its pin edge and at the SRAM pin row, because B15's router
  had 1,371 left after 18 of its 64 passes at 10 to 15 minutes a pass.
  Hold passes in both modes at every corner. Each miss is a row of
  `signoff/pending`; that run was made before the rows were updated, so
  its verdict reads FAIL, where the rows now cover every failed item.
- The top is routed and streamed (T21) but not clean, and its full
  sign-off run has not been made; T20r's was stopped with the machine
  after 13 checks had passed and equiv and rtl had failed on two registers
  that the scan reorder had miswired (fixed in the flow since). T21 was
  built on the bank's views from its tree stage, so that it could be placed
  while the bank routed; its routed database keeps that abstract, whose
  obstructions end 0.21 um lower than the final one's. Its final report
  (on those views) gives setup -64.3 ps at SS and hold -52.3 ps at FF in
  the functional mode. Flat timing with B15 (final netlists and SPEF):
  functional setup -108.8 ps at SS (the writeback buffer's ready to bank
  2's sweep logic, through three hold buffers at the bank's input) and
  hold -67.9 ps at FF (core 3's data inputs to their ingress registers,
  clocked late in the north strip, where the ECO adds no hold buffers),
  shift setup +1,315.5 ps (`runs/flat_sta_T21.txt`). The scan shift
  simulation passes all 24 chains of both final netlists, and the scan-path
  proof passes on both. A sign-off run of ir, equiv and rtl alone on T21
  passes equiv and rtl (the scan reorder fix holds) and gives a static
  drop of 6.57% on VDD at the refill buffer's SRAM and 7.20% on VSS at
  bank 0, against 2%: the M5 straps over the buffer SRAMs did not lower
  the drop there (T20r: 6.6% and 4.1%), and the cause was not found.
- The top's clock tree: registers at SS 473 to 709 ps, 2% to 98% skew
  125 ps (T21), and the east banks' clock pins 131 ps after their target
  at SS (T19), because the clock enters at the west edge.
- A probe of the bench found that a one-cycle reset leaves a fill bus valid
  before the tag clear ends, against the Interface document (pending).
- The bank is 23% under the planned cell count at synthesis and the top
  about twice over it. Nothing is padded or cut.
- CI passed in a clean clone of 45928db in 20.4 minutes, beside a
  sign-off run (bench, coverage and mutants of the top; lock, design and
  coverage of the bank; the bank placed with `signoff run --early`; the
  top's synthesis with `--early`; the floorplan check and its failure case;
  the reset simulation and its failure cases; the scan-path proof's
  failure case), and of 3edd4d4 in 22.1 minutes. Later commits change only
  the records, the README and `signoff/pending`.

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

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and for
`make model` the Debian package `rumur`. The flow uses the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.
