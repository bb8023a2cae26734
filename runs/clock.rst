Top clock structure
===================

Run T21's top used the stock tree builder from the clock pin on the west
edge. Its tree stage clocked the registers from 441 to 653 ps at SS, the
east banks' clock pins about 138 ps after their target and the port
registers up to 136 ps from the mean arrival. After routing, sign-off found
the port registers 137 ps from the mean (87 of 4,012 beyond 50 ps) and hold
at FF 51 ps short on core 2's and 3's ingress registers.

The top now builds its own clock structure (``flow/clock_top.tcl``, sourced
by ``flow/cts.tcl`` through ``CLOCK_STRUCTURE_TCL``; the Specification's
section *Clock distribution* gives the design and its numbers). A trunk runs
from the pin to the die's center, a bank branch feeds the four bank pins,
and three H-trees along the spine and the two edge strips end in 20 taps.
The tree builder works only below the taps and the clock gates. The taps,
then the clock gates and ungated leaf buffers, are measured and delayed
toward one target, which the banks set at 687 ps at SS. The port tuning
runs afterwards as before. The bank level's path through ``cts.tcl`` is
unchanged.

Run T21c is the tree stage alone, on T21's placed database with the views
of bank B16b, run by hand with the Makefile's settings for the top and two
threads. The stock stage on the same inputs reproduces T21's tree report
exactly (with 4,558 hold cells against T21's 4,615), so one column serves
for both. Its wall time is that of the stock stage run beside T21c under
the same load. Slack, hold and insertion are from ``cts_report.txt``. The port registers (on paths from a data input or to a
data output, as the port tuning finds them) and the bank pins were measured
in a separate timing session on ``cts.odb`` with the procedures of
``scripts/clock_report.tcl``, against the mean of all registers at each
corner; a bank pin's target is that mean less the bank's own insertion
(333.7 ps at SS, 232.2 ps at FF).

========================================== ===================== =====================
Figure                                     T21 tree stage        T21c
========================================== ===================== =====================
registers at SS, min / mean / max (ps)     441.3 / 577.1 / 652.8 638.1 / 694.8 / 733.7
register skew at SS, all / 2% to 98% (ps)  211.5 / 95.0          95.6 / 63.1
registers at FF, min / mean / max (ps)     284.2 / 372.6 / 412.1 408.5 / 432.3 / 464.8
register skew at FF, all / 2% to 98% (ps)  127.9 / 52.2          56.2 / 31.5
clock gates' skew at SS, 2% to 98% (ps)    108.6                 65.5
port registers at SS, worst from mean (ps) 135.8                 56.8
port registers at SS beyond 50 / 30 ps     4 / 68                2 / 100
port registers at FF, worst from mean (ps) 88.3                  32.4
port registers at FF beyond 50 / 30 ps     3 / 4                 0 / 1
west bank pins from target at SS (ps)      +1.8, -6.5            -8.2, -8.0
east bank pins from target at SS (ps)      +138.6, +137.0        -9.6, -9.8
west bank pins from target at FF (ps)      +4.2, +0.2            +34.0, +34.2
east bank pins from target at FF (ps)      +114.8, +113.3        +32.8, +32.7
core 2 and 3 ingress at FF from mean (ps)  +12, +12              -1, +8
setup WNS / TNS (ps)                       -133.6 / -9,079       -188.3 / -16,565
hold WNS (ps)                              -26.1                 -17.4
hold cells inserted                        4,615                 3,835
structure buffers / delay buffers          none                  61 / 254
port tuning: units moved, delays, feeds    55, 22, 38            25, 5, 21
stage wall time, two threads               17 min 17 s           15 min 54 s
========================================== ===================== =====================

Some lines from the stage's log::

    clock: 20 taps, 139 clock gates (139 moved to their registers), 4 bank pins on their own branches
    clock: round 0       bank bound at SS 686.7 ps
    clock: round 0, target 686.7 ps at SS: 29 delay buffers
    clock: units, round 0: 78 of 222 clock gates and leaf buffers early, 164 delay buffers
    cts: port registers, round 0: SS mean 692.5 ps (others 695.6), -74.0 to +155.3, 5 beyond 30 ps; ...
    cts: port registers, round 4: SS mean 692.1 ps (others 695.5), -21.2 to +53.8, 1 beyond 30 ps; ...

The mean insertion rises by 118 ps at SS, because the banks now set it:
their pins are 534 um of wire from the clock pin (351 ps at SS) and their
own trees take 334 ps more. The worst setup paths (-188.3 ps) run from the
register block's ``csr_addr`` registers at the west end to the east banks,
452 ps of wire on the last net and 196 ps of the bank's setup time; in T21
the east banks' late clock gave them about 138 ps. Setup TNS grew for the
same reason and was not broken down further.

The bank's stage still takes the stock tree (its ``CLOCK_STRUCTURE_TCL`` is
empty). Run again with the changed ``cts.tcl`` on B16's placed bank, it
built the same tree and SRAM feeds as B16, line for line in the log. At two
threads instead of B16's four, the timing repair after the tree placed 135
more cells, with the same 33 hold cells and the same worst setup slack
(-16.9 ps).

A first build without the clock gates' balance (tap delays only) left the
registers at 555 to 732 ps at SS (2% to 98% skew 88.5 ps) and the port
registers up to 90 ps from the mean after the port tuning, with 99 beyond
30 ps.

Open and unchecked: the structure has been run only to the end of the tree
stage, so routing, extraction and sign-off of it are still to come, and
its wires are estimated on M5 (the flow does not keep the trunk on M6 or
M7). Two south-strip fill registers (``fill_s0_data[46]`` and ``[58]``)
stay 57 ps early at SS, because the port tuning fed their clock gate from
a strip node ahead of the delay buffers. The banks are aligned at SS and
come 33 ps late at FF. The number of port registers beyond 30 ps at SS grew
from 68 to 100, all within 50 ps but two.

The structure was also run on T22's placement (T22b, at a placement
density of 0.40), beside the stock tree on the same placement (T22a). The
tree-stage reports (``cts_report.txt``) give:

================================== ============== ==============
Tree stage on T22's placement      T22a (stock)   T22b (structure)
================================== ============== ==============
Setup WNS / TNS (ps)               -146.6 / -5,587 -205.6 / -19,056
Hold WNS (ps)                      -26.5          -15.7
Registers at SS, min to max (ps)   434.2 to 604.6 572.8 to 753.2
Register skew at SS, 2% to 98%     61.6 ps        59.6 ps
Register skew at FF, 2% to 98%     59.4 ps        31.0 ps
================================== ============== ==============

Setup loses about 60 ps again on the paths into the east banks, so the top
keeps the stock tree (``CLOCK_STRUCTURE_TCL`` is empty for it) until those
paths have been repaired. T22's placement itself was given up at global
route (``runs/closure.rst``), so neither tree was routed.
