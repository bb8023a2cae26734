# Skate-L2C

Skate-L2C is the shared 128 KB write-back L2 cache and core interconnect of
one eight-core cluster, built in ASAP7 for 1.0 GHz at SS (0.63 V, 100 C).
Eight core request ports feed four address-interleaved banks through per-bank
round-robin arbiters and a 16:1 crossbar. Each bank is a hardened partition
(`l2c_bank`, 16 SRAMs, SEC-DED data and tag parity) placed four times around
the top level (`l2c`), which also holds the memory port to the coherent
fabric with its writeback and refill buffers, and the register port.

![Routed top level with its four banks, from the GDS (run T36 with bank B35, no router violation)](runs/l2c_T36_routed.png)

The design is not signed off. The bank of record, B37 (the current RTL
and the committed flow, built from an empty `build/`), ends SIGNOFF FAIL
with 22 checks passed: the 320 ps slew limit passes; 6 register
clock pins are over the 60 ps clock slew limit at TT (69.5 ps), one port
register is 0.7 ps over the port skew limit (50.7 ps at SS), 5 router
leftovers fail routing and one of them, a short at data SRAM 1's pin
edge, LVS, and setup at SS (-38.3 ps on 10 endpoints) is open. The top of
record, T36 (the current RTL, on the routed views of B35, which the
committed flow no longer builds), ends SIGNOFF FAIL with 24 checks
passed: hold, port skew, clock-pin slew, routing and LVS pass; setup at SS
(-27.2 ps on 3 endpoints) and slew (3 pins at SS) fail at the east banks'
`csr_write` pins, whose slew buffer the repair stage placed from the
banks' origins instead of their pins (the stage now takes the pins, not
yet run at the top); drc fails on 6 markers that are B35's own M4
leftover in the bank copies. No top has been built on B37. Every miss is a
row of `signoff/pending`, and
`runs/closure.rst` gives each class's cause, fix and result.

## Targets

Each figure names the run that made it; *Status* gives the commits.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Load-hit latency, every bank | at most 9 cycles, all equal | 9, 9, 9, 9 | bench `test=latency` (651134f) |
| Load-hit throughput, even spread from 8 cores | at least 0.9 lines/cycle | 0.960 | bench `test=workload` |
| Throughput at queue depth 2, 4, 8 | at least 0.9 at each | 0.918, 0.937, 0.960 | `scripts/throughput_depths.sh` |
| Other commands past a held queue head | the oldest command that no hazard holds issues | hit behind a held load: first beat 10 cycles after acceptance (at most 12); flush behind a load held for a miss register: 14 (13 alone); reserved op: 10 (9 alone) | bench `test=issue_order` (c98b27b) |
| Coverage, lines and branches | at least 90% | top 1,163 of 1,163 lines and 508 of 508 branches; bank 797 and 346 (100%, one exclusion) | `signoff run --only coverage` (c98b27b) |
| Mutants caught | at least 85% | top draw 27 of 30 (90%), control 18 of 20; bank draw 29 of 30 (97%), control 17 of 20 | `signoff run --only mutants` (c98b27b) |
| Bank cells | about 17,000 at synthesis (specification, sizing with queue depth 8) | 16,118 at synthesis (B29, before c98b27b: 16,867) | B35 synthesis (B37: 16,102 in sign-off's count) |
| Top's own cells | about 35,500 at synthesis | 35,347 at synthesis (c98b27b) | T36 sign-off |
| SRAMs | 68 | 68 (64 in banks, 4 at the top) | synthesis |
| Channel between partitions | at most 12 um | 11.52 um | floorplan |
| Outline | about twice as wide as tall; die at most 164,500 um2 (locked goal) | 583.5 x 311.0 um (1.88:1), 181,488 um2: the goal fails (pending) | T36, B35 (B37's outline is B35's) |
| Bank utilization | 54% | 49.2% (3,829 um2 of cells and 12,991 um2 of SRAMs in 34,269 um2); three floorplans at 107.73 um (54%) left 1,020 to 1,404 of global overflow (pending) | B37 sign-off; B17u1 to B17u3 |
| SLVT share | at most 35% of cells | bank 12.8% (3,126 of 24,361 cells), top 7.3% (3,896 of 53,475), each on its final database | `scripts/vt_share.tcl` on B37's and T36's final databases |
| Bank slew, both modes | at most 320 ps at every pin, SRAM inputs included | worst 312.1 ps at SS; none over | B37 sign-off |
| Routed setup, bank, sign-off (SS, TT, FF) | no negative slack | func -38.3 (10 endpoints), +144.2, +197.9 ps; shift +4,121, +4,634, +4,905 ps | B37 sign-off |
| Routed hold, bank, sign-off (SS, TT, FF) | no negative slack | +21.4, +17.9, +7.4 ps (both modes) | B37 sign-off |
| Bank clock, routed | clock-pin slew at most 60 ps at TT; port registers within 5% of the period | registers 360.1 to 445.0 ps at SS (2% to 98% skew 61.5 ps); clock-pin slew 69.5 ps at TT, 6 of 4,066 pins over (pending); port skew 50.7 (pending), 36.1, 26.8 ps at SS, TT, FF | B37 final and sign-off |
| Static IR drop, bank | 1% (estimate) | 0.76% (5.3 mV) | B37 sign-off |
| Bank routing, LVS and drc | no violation | 5 router leftovers (spacing on M2 and M4, a short on M4 at data SRAM 1's pin edge), and LVS reports that short (pending); drc passes | B37 sign-off |
| Top slew, both modes | at most 320 ps at every pin | 3 pins over at SS (worst 435.2 ps at `u_bank1/csr_write`), 2 at TT and FF (pending) | T36 sign-off |
| Routed setup, top, sign-off (SS, TT, FF) | no negative slack | func -27.2 (3 endpoints), +85.5, +122.5 ps; shift +1,973, +3,156, +3,766 ps | T36 sign-off |
| Routed hold, top, sign-off (SS, TT, FF) | no negative slack | func and shift +4.4, +2.6, +0.2 ps | T36 sign-off |
| Top clock, routed | port registers within 50 ps of the mean; clock-pin slew at most 60 ps at TT | registers 636.0 to 737.5 ps at SS, 2% to 98% skew 89.9 ps; port registers within 43.8, 30.4, 22.5 ps of the mean at SS, TT, FF; clock-pin slew 55.3 ps at TT | T36 final and sign-off |
| Static IR drop, top | 2% (estimate) | VDD 1.63%, VSS 1.72%, with four M9 straps under each bump pad and M8 every 5.4 um | T36 sign-off |
| Flat timing, both levels (SS, FF) | no negative slack | func setup -14.6, +111.0 ps; func hold -3.5, -11.2 ps; shift setup +1,584.0 ps | `runs/flat_sta_T36_B35.txt` |
| Sign-off | SIGNOFF PASS at every level | bank: FAIL, 22 checks passed, failing on clock slew and port skew, routing and LVS, open on setup (B37, pending rows), and drc failing only on B35's M4.S.1 row, under which nothing fails now (removed); top: FAIL, 24 checks passed: setup at SS, slew (the csr_write buffer) and drc (B35's own leftover in the bank copies) miss, levels and the die-area goal are open, and its slack check also failed on the six hold rows under which nothing failed, now removed (T36) | B37 and T36 sign-off, `runs/signoff.csv` |

## Status

The bank's figures come from run B37: `make bank` of 3b2d0bc (the RTL of
c98b27b) from an empty `build/`, through the repair stage's second round
(`ECO_ROUND = 1`, the final source); its sign-off record is
`runs/signoff_B37.txt`. With the pending list of 59043e4, `signoff run
--only clocks,routing,lvs,drc,slack` on B37 finds every failing item
under a row and no row without one (routing, LVS, slack and clocks open,
drc passes). B35 (the flow of b6350dc, before the balance
stage's split by distance) was the bank of record before it, and the
committed flow no longer builds it; B29 (RTL 651134f, record
`runs/signoff_B29.txt`) was the bank of record before the queue changed;
the top of record before T36, T32, stood on B24's views.
The top's figures come from run T36: the RTL of c98b27b and the flow of
c6611f2, placed, clocked and routed on B35's routed views after its
threshold-voltage ECO (`BANK_VIEW_SOURCE=eco`, the same abstract as its
final views), and timed on B35's final views from its threshold-voltage ECO
on; its final source is the repair stage (`eco_repair`) and its
sign-off record is `runs/signoff_T36.txt`. T36e is T36's
threshold-voltage ECO taken as the final database (`make
TOP_FINAL_SOURCE=eco`), signed off for comparison
(`runs/signoff_T36e.txt`). Flat timing of T36 with B35 is in
`runs/flat_sta_T36_B35.txt`. The repair stage's placement from pins
(59af668) came after T36; T37 is T36's databases through that repair
stage, whose route was stopped in its first pass, so it has no routed
figures. No top has been built on B37's views, so the top's figures and
pending rows are T36's on B35's.

RTL freeze: declared at commit f986b8f. After freeze an RTL change needs a
reason from a report, a review or a failing test. Since then the reset
pipeline changed (651134f, for the failing one-cycle reset of
`test=reset`, and e846a0a, which takes the top's stretched reset from a
flop), and e846a0a also gave the bank its committed pin plan. The bank's
queue changed in 20cb208 and c98b27b, for `test=issue_order` (a92a553),
which fails on the RTL before them: a load hit of another set behind a load
held by a miss had its first beat 324 cycles after acceptance.

Closed:
- Specification in `doc/`: the interface with every port, register,
  handshake, reset lag and collision outcome; the specification with the
  outline, the clock distribution and the power grid derived from the
  bumps; the review table; integration notes; partition budgets with both
  sides of every group; the verification plan; the Murphi models.
- RTL of both levels at full size with our own SRAM simulation models; a
  reset of any length from one cycle keeps every port quiet until the tag
  clear ends (651134f).
- Testbench with reference model: twelve runs pass on c98b27b, with resets
  of 1, 2, 3, 6 and 90 cycles; 100% of lines and branches at both levels;
  mutants 27 of 30 and 18 of 20 at the top, 29 of 30 and 17 of 20 in the
  bank (`signoff run --only design,bench,coverage,mutants`, c98b27b).
  New cases in `test=issue_order`, `test=errors` and `test=writeback`
  catch survivors 25 (top) and 106 (bank): 28 of 30 and 18 of 20 at the
  top, 29 of 30 and 18 of 20 in the bank (`runs/function.rst`). Bank
  survivor 109 stays: the flush's error flag is rewritten before the
  acknowledgement reads it, so no output changes.
- The flow from RTL to GDS for both levels, driven by make with content
  stamps, and `make handoff` for the integrator's views.
- Own checks: scan shift simulation (B17's four chains of 999 flops pass;
  T21's 24 chains passed with B15), the scan-path proof, the four-state
  reset simulation, flat timing, the clock report, the floorplan check with
  its failure case, the router-violation check of the repair stage with its
  failure cases, and the top's supply feed points.
- CI passed in clean clones of 84dcc14, ba31ad6, aa0d5b7, c49d171, eb025f8,
  081aa09, 85e74c4, dde35b4, 3b736c7, a952a9f, b6350dc, c6611f2, 96955b5, a39f784,
  59af668, 69b40b3, 4a7f782 and 59043e4 (`make ci`,
  about 13 minutes with this round's flow).
- Bank SDCs: a 320 ps maximum transition on the design in both modes, as
  the top's, which covers the SRAMs' input pins (their views give none);
  B37 meets it at every pin (worst 312.1 ps at SS).
- SLVT share: `make vt-share` reports the share on each level's final
  database and fails above 35% (part of `make signoff`); `make
  vt-share-fails`, in CI, passes on a 30% netlist and fails on a 40% one.
  B37's final database: 12.8%; T36's: 7.3% (3,896 of 53,475 cells).
- A bank stage that make visits as a prerequisite of a top target keeps
  the bank's own route thread count and ECO settings (c6611f2); before,
  it inherited the top's and the bank was routed again.
- Pending rows name only the items they waive (the top's slack and slew
  rows, one per failing item of T36).
- Pin order: `doc/pin_order.csv` comes from T36's final database (`make
  pin-order RUN=T36`); it places `reg_addr[3]`, `reg_req` and
  `reg_addr[7]` at 140.9, 141.9 and 142.2 um on the west edge.

Closed in T36 (sign-off record `runs/signoff_T36.txt`), the top on the
current RTL and B35's views:
- Top hold: no miss at any corner in either mode (T32: -11.9 ps at FF on
  15 endpoints); the repair stage's delay cells and capture clock delay,
  with port registers held within 50 ps of the mean.
- Top port skew and clock-pin slew pass again, now with the repair stage
  (port registers within 43.8, 30.4 and 22.5 ps of the mean at SS, TT
  and FF; clock-pin slew 55.3 ps at TT); routing and LVS are clean.

Closed in B29 (sign-off record `runs/signoff_B29.txt`):
- Bank routing: no router violation, and drc and LVS clean. The repair
  stage's second round routes the first round's leftovers again from their
  guides, with the nets of the cells beside them, and restarts its route
  after a pin without an access point (DRT-1231). Two attempts that moved
  the cells at data SRAM 3's corner (B27, the SRAM clock chain; B28, a
  wider keep-out at the channel mouths) only moved the leftovers.

Closed in B24 (sign-off record `runs/signoff_B24.txt`):
- Bank clock: the tree is balanced again on the global route's parasitics,
  which came within 5 ps of the routed arrivals (`flow/clock_balance.tcl`):
  registers within 40.8 ps at SS (2% to 98%; B22 92.0 ps), clock-pin slew
  53.0 ps at TT, port registers within 39.9 ps of the mean.
- Bank slew, LVS and drc: the repair stage on the routed database
  (`flow/eco_repair.tcl`) buffers the nets over the slew figure and routes
  them again; its twenty routing passes also took the route stage's 66
  leftovers to 3.

Closed in T32 (sign-off record `runs/signoff_T32.txt`):
- Top port skew and clock-pin slew: port registers within 47.5, 33.0 and
  24.9 ps of the mean at SS, TT and FF (T30: 60.5 ps at SS, 965 of 4,012
  over 50 ps), and clock-pin slew 42.8 ps at TT (T30: 63.6 ps). The
  structure's nets carry a rule of double spacing on M4 to M7
  (`flow/clock_top.tcl`), which keeps the crossbar's wires off the spine's
  clock, and the balance stage splits every leaf of two sinks or more
  whose far sinks are over the slew figure.

Closed in T30 (sign-off record `runs/signoff_T30.txt`):
- Top routing, drc and LVS: no router violation after 10 passes, and drc
  and LVS clean at sign-off. T29 had left 68 router leftovers, 45 at M7
  VSS strap ends under north-edge pins (the new M8 pitch brings those
  straps within 0.17 um of the edge) and 23 at core 5's pins on the south
  edge, with 10 LVS shorts among them. The pin placer now keeps every strap
  that reaches an edge free of pins (`flow/pins_top.tcl`, 17daff8).
  T36's drc markers are the bank's own (Open, below).

Closed in T29 (sign-off record `runs/signoff_T29.txt`):
- Top static drop: 1.63% on VDD and 1.73% on VSS against 2% (T30: 1.62%
  and 1.72%), with four M9
  straps under each bump pad and M8 every 5.4 um (`flow/pdn_top.tcl`;
  T21 6.57% and 7.20%, T27 2.54% and 2.81%).
- The top stands on the routed bank's abstract, Liberty and GDS (B24;
  T36 on B35's).
- The top's full sign-off run finished in 68 minutes at 6 jobs beside two
  routing runs, with the machine's memory at most 46.5 GB used and 3.9 GB
  of swap at one point for all jobs together (T21: about 94 GB in its lvs
  check on 568 shorts). T29's lvs had 10 shorts. The swap file on this
  machine was made by hand; no run has yet been made without it.

Open (each with a row in `signoff/pending`; causes and figures in
`runs/closure.rst`):
- Top on the current RTL (T36, `runs/signoff_T36.txt`): setup -27.2 ps
  at SS on 3 endpoints and 3 pins over the slew limit at SS (2 at TT and
  FF). Two of each are the east banks' `csr_write` pins: the repair
  stage placed that net's slew buffer midway between its driver's origin
  and the centre of the loads' cell origins, and a bank's origin is its
  corner, so the buffer stood 47 um behind its driver and its wire to
  the pins read 435.2 ps. The stage now takes pin positions for its slew
  buffers and delay cells (59af668); its session on T36's databases (T37)
  puts that buffer at 267.4 148.2 um, midway to the pins, but its route
  and sign-off have not run. The third setup miss is `drop_id[2]` to
  `u_regs.drop_count_q[4]` (-9.5 ps), whose capture clock arrives 67 ps
  before its launch; the third slew pin (`place18707/A`, 359.7 ps at SS)
  ends a 153 um wire from a BUFx2 that the stage's session saw under its
  target.
- Top drc: 6 M4.S.1 markers (T36 and T36e), at 151.69 1.10 um in
  banks 0, 2 and 3 in their own coordinates: B35's M4 router leftover
  beside the VDD rail on the bank's south edge, in each bank copy that the
  deck's windows reach; B37's own drc passes.
- Bank clock slew: 6 register clock pins over 60 ps at TT (69.5 ps at
  `u_queue.entry[44]`, B37; B35 93.3 ps on 21), on leaves below clock
  gates whose sinks stood far from their driver. The balance stage splits
  the bank's leaves by distance on the global route (9c7d95c); a split on
  the routed wires (B35r2, commit 2363b55, taken back in the next commit)
  lost 86.5 ps of hold at FF.
- Bank port skew: 50.7 ps at SS against 50 at one port register (B37,
  `u_pipeline.sweep_phase[0]`), on the ungated registers' unit, which the
  balance stage delays by an HB2xp67 toward the 75th percentile of the
  registers' arrivals. A bound on that cell, tried on B37's global route,
  lowered the mean that every port register counts from, which the gated
  port registers (`csr_rdata`) are already far from; the repair stage's
  late port step (`ECO_PORT_LATE_PS`, B38) is an option not yet judged.
- Bank routing and LVS: 5 router leftovers of B37's second round, 4 of
  them at data SRAM 1's pin edge on that SRAM's write-data nets, one an M4
  short to its VSS bar and read-data bit 104 that LVS reports, and one on
  data SRAM 4's west edge. The detailed route left 115, 82 of them on the
  south edge at x 150 to 160 um, where bank pins stand under the ends of
  the M5 supply straps (38 of the 720 pins, and 14 more within M5's
  spacing of one); moving them changes the bank's abstract and has not
  been done. The cleanup stage (`flow/route_cleanup.tcl`, `make
  BANK_FINAL_SOURCE=eco_clean`), which routes the last round's leftovers
  again with the nets of the cells and SRAM pins beside them, is an option
  not yet judged (B38).
- Bank setup: -38.3 ps at SS on 10 endpoints (B37; `u_queue.offered[1]`
  to the address of way 1's ECC SRAM); B35 read -15.4 ps on 18 on the
  flow before 9c7d95c.
- Bank rebuilt from an empty build folder (B34, `runs/signoff_B34.txt`):
  `make bank` ran through on the committed flow once the repair stage's
  second round named its cells after the round (64d5a57). It ends
  SIGNOFF FAIL with 22 checks passed: setup -45.1 ps at SS on 200
  endpoints (B29's path, alloc_line through a hold cell to the PLRU
  state), 2 pins at 320.5 ps of slew, and 2 router leftovers with one LVS
  short at data SRAM 3's corner. B29 stays the bank of record.
- Bank utilization and the die-area goal: three floorplans at 54% left
  global overflow (`runs/outline.rst`).
- Top clock: registers at 636.0 to 737.5 ps at SS after routing, 2% to
  98% skew 89.9 ps (T36 final; T32 97.8 ps); port skew and clock-pin
  slew pass (port registers within 43.8, 30.4 and 22.5 ps of the mean at SS, TT and FF; clock-pin slew 55.3 ps at TT).
- Levels: no bank run has passed, so the top's levels check stays open.
- Flat timing (T36 with B35, `runs/flat_sta_T36_B35.txt`): setup
  -14.6 ps at SS is B35's own path inside bank 2, and hold -3.5 ps at SS
  and -11.2 ps at FF are at core inputs into their ingress registers
  (`core7_req_data[97]`, `core2_req_op[0]`), from the flow's final views
  with one SPEF for every corner, where the top's sign-off, one corner at
  a time, finds no hold miss. Flat, the `csr_write` paths go on into the
  banks' registers, and none is worse than the bank's -14.6 ps.
- B36, the bank with the balance stage's split by distance
  (`runs/signoff_B36.txt`): SIGNOFF FAIL with 22 checks passed. Its clock
  slew falls to 64.6 ps at TT on 5 pins (B35: 93.3 ps on 21), but port
  skew is 0.4 ps over at one register (50.4 ps at SS), setup -27.0 ps at
  SS on 19 endpoints, and routing leaves 8 violations, one of them a
  short that LVS reports, mostly at data SRAM 1's pin edge; drc passes.
  B37, the same flow with the repair stage of 59af668, is now the bank of
  record.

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
outside CI), `make check-floorplan`, `make pin-order`, `make power-sources`,
`make budget-slacks` (the slack on each side of every bank port group) with
its failure case `make budget-slacks-fails`.

The release run, `make -k signoff`, builds both levels to GDS, runs the
full sign-off of each level and then the project's own scripts (scan shift
simulation, scan-path proof, four-state reset simulation, flat timing and
the floorplan check). By hand, after `make bank` and `make top`: `signoff run
signoff/l2c_bank.toml --record -j 5` (14 to 18 minutes on B24 and B26) and
`signoff run signoff/l2c.toml --record -j 6` (68 minutes on T29, most of
it in drc; on T21, with 568 shorts, its lvs check needed about 94 GB with
swap). `make flat-sta`
then times both levels together from the sign-off runs' netlists and
parasitics.

## Hand-off views

`make handoff` writes the views of both levels from their routed databases
into `build/handoff/l2c/` and `build/handoff/l2c_bank/`: GDS (the top's
with the banks merged in), abstract LEF, Liberty at SS, TT and FF, netlist,
SPEF at each corner, the SDC of each mode and a clock report. It also runs
`make pin-order RUN=name`, which writes `doc/pin_order.csv` from the routed
top and names the run and commit in its first line.
The Integration Notes describe each file, and the Partition Budgets
document gives the bank's port budgets with their measured slack.

Tools: the machine's `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, and for
`make model` the Debian package `rumur`. The flow uses the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.
