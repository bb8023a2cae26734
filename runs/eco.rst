Repair on the routed database
=============================

The ECO stage (``flow/eco.tcl``) swaps threshold voltages only, so it
leaves every wire in place but cannot mend slew, hold or a path that a
faster flavour doesn't close. The repair stage runs after it and before
the final database, in two sessions of one make recipe:

- ``flow/eco_repair.tcl`` reads ``eco.odb`` with the extracted
  ``route.spef`` at SS and FF, repairs slew, hold where it fails, and at
  the top the clock's balance (see *The repair stage from commit 5487dde*
  below), locks every cell whose footprint is unchanged, legalizes the new
  and resized cells, destroys the wires of every net whose pins changed or
  moved, and ends the global router's incremental mode (``eco_grt.odb``);
- ``flow/eco_route.tcl`` routes those nets with the detailed router on the
  routed database, places the fillers, connects the supplies, writes
  ``eco_repair.odb``, and then extracts it and reports timing against the
  new wires.

The recipe ends with ``scripts/route_violations.sh``, which fails the stage
when the router's report (``eco_repair_drc.rpt``) holds more violations
than ``route_drc.rpt`` did. ``make route-violations-fails`` shows it
failing on one violation more and on a missing report, and CI runs it.
``flow/final.tcl`` now reads ``eco_repair.odb``.

The detailed router treats every net that kept its wires as routed: its
first three passes route only the nets without wires and leave the others
as they are, and the later passes repair where violations remain. Routing
runs in a session of its own because it held up to 13.6 GB on the bank
(13.8 GB in the first repair, which still held the repair session's
parasitics of two corners), against the 14 GB that this work had.

Bank (B16b)
-----------

The first two repairs ran on B16b's ``eco.odb``, 4 threads for the repair session
and 8 for routing, beside other people's runs on the machine. The first ran
before the placement estimate below was added, and the second with the
flow of the commit that adds this record.

The first repair gave the nets that it made no parasitics at all
(``EST-0027 no estimated parasitics``), so it judged them as if they had no
wire. It buffered the write data of the ECC SRAMs of ways 0 and 1, and the new
net came back from routing at 63 fF with 712 ps of slew at the SRAM pin,
which has no limit of its own::

     2   62.85   24.35   29.95 1082.94 v wire9545/Y (BUFx6f_ASAP7_75t_L)
                712.44  317.09 1400.03 v g_way[0].u_ecc.u_macro/wd_in[22] (fakeram7_256x32)
                              -143.51   slack (VIOLATED)

The second repair estimates every net from placement first and then reads
the SPEF over the estimates, so that the extracted values stand for the old
nets and each new or changed net gets a placement estimate. The fillers
are removed before the estimate, since removing them after it stopped the
repair with ``EST-0104 inconsistent parasitics state``.

========================================= =========== =========== ===========
Figure                                    Before      First       Second
========================================= =========== =========== ===========
Setup at SS (ps)                          -55.3       -143.5      -133.6
Setup TNS (ps)                            -2,013.4    -1,832.1    -1,568.9
Hold at SS (ps)                           +40.4       +46.2       +51.3
Setup at FF (ps)                          +198.5      +189.5      +193.3
Hold at FF (ps)                           +15.2       +18.8       +23.7
Pins over their slew limit (any corner)   15          4           4
Worst slew (ps)                           441.5       441.1       440.7
Capacitance violations                    0           0           0
Slew buffers (repair_design)              —           37          37
Setup buffers, resized cells, pin swaps   —           0, 91, 9    12, 130, 8
Hold cells                                —           78          14
Cells legalized (largest move)            —           137 (79 um) 164 (81 um)
Nets routed again                         —           312         369
Router violations                         34          25          25
Repair session                            —           5 min       5 min
Routing session                           —           61 min      39 min
========================================= =========== =========== ===========

The figures before are the ECO's (``eco.log``) and the rest the routing
session's, each against an extraction of its own database with the flow's
constraints. The repair's own estimate was -36.5 ps at SS in the first run
and -16.3 ps in the second, with the SRAM address pins worst in both::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -55.332 |   -19152.7 |    -2013.4 |    143 | event_info\[5\]$_SDFFE_PP0P_/D
    final |       0 |     130 |       12 |      0 |     8 |    +0.0% |  -16.316 |   -16078.2 |      -36.4 |      4 | g_data\[5\].u_sram.u_macro/addr_in[4]
    [INFO RSZ-0032] Inserted 14 hold buffers.
    eco_repair: 369 nets to route again

The router's passes in the second repair:

====== ============ ============
Pass   Violations   Elapsed
====== ============ ============
0      2,864        9.8 min
1      186          9.4 min
2      112          1.2 min
3      33           1.4 min
6      23           3.8 min
11     19           2.0 min
19     25           2.0 min
====== ============ ============

The 25 violations left are the route's own: 24 shorts and one spacing on
``net2493``, ``net2467`` and ``net8658`` over slice 0's and slice 3's data
SRAMs, where B16b's 34 lay, and none on a net that the repair touched. The
check passed::

    route violations: 34 in build/l2c_bank/route_drc.rpt, 25 in build/l2c_bank/eco_repair_drc.rpt

Hold and the slew count improved, but setup at SS did not: the second
repair ends at -133.6 ps on the same write-data pin. ``repair_design``
puts ``wire9545`` beside ``place2782`` (a BUFx5), and the new buffer takes
over its whole load, the ``wd_in[22]`` pins of the ECC SRAMs of ways 0 and
1, 70 um apart. Setup repair then sizes it to BUFx16f. Routed again, that
net holds 53.8 fF in the SPEF where ``place2782``'s net held 43.7 fF,
and the far pin sees 692 ps of slew and 307 ps of wire delay. The placement
estimate did not foresee that, so the cause lies in how the net was routed
again rather than in the repair's parasitics. The next step is to keep the
repair off nets whose loads are SRAM pins (they have no slew limit, so
``repair_design`` gains nothing there), or to give such nets a minimum
layer before the incremental global route, and to run the stage again;
the third attempt below tried the first of these.

The four slew misses that stay are the inputs of four placement buffers.
Two of them, ``place2477`` and ``place2478``, sit on ``net8496``, which a
BUFx24 drives across about 150 um (36 fF of wire). ``repair_design`` leaves
all four as they were, and it warns ``RSZ-0075 makeBufferedNet failed``
for drivers on those paths; the other two nets were not looked at. The SRAM pins have no slew limit in their views, so neither
repair nor sign-off's slew check counts the write-data nets above.

A third attempt, not committed, held every net that reaches an SRAM pin
out of the repair (2,151 nets marked dont_touch for the repair only).
``repair_design`` then found 3 slew violations instead of 39, so 36 of
those were nets to SRAM pins. The repair's estimate was -10.7 ps at SS on
2 endpoints, with 10 setup buffers, 120 resized cells, 16 hold cells, 123
cells legalized (none moved over 1.1 um) and 286 nets to route again. Hold
repair left the tag SRAM's ``wd_in[7]`` at +15.2 ps, under its 25 ps
margin, since its net was held (``RSZ-0064``). Its router passed 1,126,
95, 62, 35 and 35 violations after passes 0 to 4, and the session was
stopped in the fifth pass when it reached 14.0 GB, the limit of this
work. Its timing after routing is therefore unknown.

Top (T21)
---------

The stage was not run on the top. The bank's first detailed pass on the
routed database took as long as a first pass from nothing (17.5 minutes
against 17.6 for B16b's own route) even though it routed only 312 nets,
because the router still visits every tile. T21's own first pass took 54
minutes on 14 threads and its route grew to 19.9 GB, over the 14 GB that
this work had, so the three passes that the top's settings allow
(``ROUTE_END_ITER = 2``) could not end within the session. T21's figures
stay as they were: setup -78.9 ps at SS and hold -36.8 ps at FF after its
ECO, 270 slew misses and -51.1 ps of hold at FF on 824 endpoints at
sign-off, and 8,654 router violations.

Not checked
-----------

``make build/l2c_bank/final.odb`` on the second repair (1.7 minutes)
gave the same figures from its own extraction, with the functional
constraints as sign-off reads them::

    SS worst setup slack (ps)  -133.6
    SS worst hold slack (ps)  51.3
    FF worst setup slack (ps)  193.3
    FF worst hold slack (ps)  23.7

The routing session's memory on the bank (13.3 to 14.0 GB on 8 threads)
sits at the limit of this work, so a later run needs fewer threads or more
memory.

The repaired bank has not been streamed or signed off, so the kit's deck,
LVS and sign-off's own timing have not seen the new wires. CI later ran
``make route-violations-fails`` among its checks and passed (clean clone
of 84dcc14). The first repair's make was stopped by a signal from outside
during its routing session, so make did not run its router check; the
routing session ran on and wrote the counts above.

On B17 the stage was run with the nets to SRAM pins held out of the repair
(``make -o build/l2c_bank/route.odb BANK_FINAL_SOURCE=eco_repair
build/l2c_bank/final.odb`` on a copy, with that change to
``flow/eco_repair.tcl`` uncommitted). Its repair stopped before routing::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place2757/Y'
    and net 'net2757' at grid (216315, 36765): found route to 1 pins, expected 2

The final database of B17 therefore comes from the threshold-voltage ECO,
as the Makefile's default ``FINAL_SOURCE`` gives.

The repair stage from commit 5487dde
------------------------------------

The first form of the stage ran the stock ``repair_design`` and
``repair_timing`` on the routed database. On B16b that lost 78 ps of setup
(above), and on B17 ``repair_design`` stopped with RSZ-0074 before any
edit. B22's only slew misses were 33 pins at up to 362 ps at SS: the scan
enables of 19 registers 75 um from the long-wire buffer that drives them,
and a few data pins near 340 ps. The stage now makes only these edits:

- slew: each net with a load over ``ECO_SLEW_TARGET_PS`` at any corner
  gets one ``BUFx6f`` midway between its driver and the center of its
  loads over 80% of that figure, and the buffer drives them (315 ps, the
  kit's 320 ps less 5, since the flow's extraction gives sign-off's slew;
  B24 ran at 290 ps, and a buffer on a net below the limit cost it 26 ps
  of setup);
- hold: ``repair_timing -hold`` with no margin and at most 5% more cells,
  and a delay cell in front of each endpoint it leaves, only when hold
  fails at a corner (B19 and B22 passed hold after the threshold-voltage
  ECO);
- clock balance (``ECO_CLOCK_BALANCE``, the top): each register-only
  subtree of the clock whose routed mean arrival lies more than 10 ps
  before the 75th percentile of the registers' arrivals gets buffers in
  front of its driver's input, so that its own wires stay
  (``flow/clock_units.tcl``).

The bank's and the top's final databases now come from this stage. The
figures of its first runs (B23, T28) follow in ``runs/closure.rst``.

