Placement of both levels
========================

Both levels are placed from the make flow (``make bank``, ``make top``):
synthesis, scan flop replacement, floorplan with pins and macros, power grid,
global placement (timing driven), ``repair_design``, setup repair against
ideal clocks, and detailed placement. Timing is OpenSTA at SS with 5%
derates, 30 ps setup uncertainty and placement parasitics, with scan flops
and clock gates in the netlist and the clock still ideal.

Bank partition
--------------

The bank is 280.8 x 104.76 um: four way slices of 70.2 um stand along the
outer long edge, and the logic band with every pin runs along the inner edge.

The picture is run B10 (122.58 um tall, cells only in the band under the
SRAMs; see the routing record).

.. image:: l2c_bank_place.png

The first placements (runs B1 to B4) missed by 150 to 260 ps. In B4 the worst
path ran from the ``wb_pending`` input through the flush acknowledgement and
the issue choice to an SRAM address pin::

    from inputs  -154.3 ps (wb_pending to g_data[4].u_sram.u_macro/addr_in[7])

``wb_pending`` comes from the writeback buffer at the east end of the spine,
so its budget leaves the bank only part of the cycle. The bank now registers
it (commit 655c641). A write request accepted on the previous edge holds the
flush for the one cycle in which the registered copy is still old, so the
ordering rule of the Interface document (section Core requests) still holds.
The bench and the bank's unit benches pass with the change.

============================== ========== ==========
Figure                         B4         B6
============================== ========== ==========
Worst setup slack (ps)         -154.3     -11.1
Total negative slack (ps)      -15,725    -27.2
Worst hold slack (ps)          0.4        0.2
Standard cells, taps left out  about 17k  17,372
Utilization                    54.5%      54.4%
SLVT share of cells            —          11.2%
============================== ========== ==========

B6 is within the placement target (about -50 ps). Its worst paths run from the
replay and queue-pointer registers through the issue choice to the SRAM
enable and address pins (-11.1 ps, five endpoints). The SRAM read to select
register path has 32 ps of slack. B6 was rebuilt from a clean copy of the
repository with the same figures.

Not checked at this stage: hold (the clock is ideal), routing congestion
(no global route yet), and the scan chains, which are not stitched.

Top level
---------

The top is 583.5 x 260.3 um (2.24:1): banks 0 and 1 north of a 30.24 um
spine and banks 2 and 3 south of it, mirrored so that each bank's pins face
the spine's center, an 11.52 um channel between west and east banks, and
port strips of 10.26 um along both long edges. The buffer SRAMs sit at the
east end of the spine. The picture is run T13, on the taller bank of B10
(583.5 x 295.9 um).

.. image:: l2c_place.png

============================== ========== ========== ==========
Figure                         T1         T2         T3
============================== ========== ========== ==========
Worst setup slack (ps)         -225       -282       -230
Total negative slack (ps)      -23,752    -22,166    -809
Worst hold slack (ps)          0.6        0.4        0.5
Ingress to grant, slack (ps)   —          —          +402
Standard cells, taps left out  34,189     —          35,123
SLVT share of cells            6.5%       —          6.7%
============================== ========== ========== ==========

The ingress-to-grant paths, the plan's main timing risk, have 402 ps of slack
in T3 against the 1,000 ps cycle (about 570 ps of path against the 800 ps
budget). The margin holds because core ``ready`` is computed from registered
state only (commit ef04930). Counting the entry granted in the same cycle
would have run the grant from the spine center back to the edge strip in the
same cycle; without it, one core sends at most two requests in three cycles,
which the Interface document now states.

T3's failures are all at the core ports::

    from inputs  -230.1 ps (core4_req_valid to core4_req_ready$_SDFF_PN0_/D)

The input budget leaves 320 ps from the pin to a register. In T3 the path
crosses about 180 ps of wire twice, because the ready logic was placed
between the pin and the two 190-bit entries whose enables it drove. Commit
67d6fb4 loads a free slot on every edge, so that ``valid`` drives only the
valid bits and ready.

Run T4 then held the port registers in fences along the edge strips. The
global placer would not settle with the fences in place, so the fenced cells
were moved beside their pins after global placement instead; ``repair_design``
then stayed at its first iteration on 37,538 nets for ten minutes and the run
was stopped. T5 (commit of this record) removes the fences again:

============================== ========== ==========
Figure                         T3         T5
============================== ========== ==========
Worst setup slack (ps)         -230.1     -164.3
Total negative slack (ps)      -809       -20,018
Worst hold slack (ps)          0.5        0.5
Ingress to grant, slack (ps)   +402       +602
Core ready output, slack (ps)  +95        -44
Standard cells, taps left out  35,123     34,270
SLVT share of cells            6.7%       7.1%
============================== ========== ==========

The valid-to-ready path is gone from the top of the list, but without
fences the placer pulls the 380 entry flops of each core toward the spine,
and the data and mask inputs now miss by up to 164 ps::

    from inputs  -164.3 ps (core4_req_mask[11] to entry[1685]$_DFFE_PP_/D)
    to outputs    -43.9 ps (core4_req_ready$_SDFF_PN0_/QN to core4_req_ready)

Run T6 differs from T5 only in the floorplan, which now removes a row piece
that the row cutter left inside the keep-out of bank 3 and a buffer SRAM. It
gives -165.6 ps (total -20,674 ps, 34,296 cells, 7.2% SLVT) with the same
worst paths, and ``make top`` at the commit that adds it reproduces it.

We first read this as a placement problem: the ingress entries and the
ready flops must sit in the strip beside their pins, which the fences of T4
tried to do. The plan keeps one spare cycle of latency for a path that
placement shows cannot close, and this is that path, so commit faf923b spends
it: a port register beside the pins takes each accepted request, and the
request moves into an ingress entry on the next edge. The hit latency is 9
cycles in every bank.

============================== ========== ========== ========== ========== ==========
Figure                         T6         T7         T9         T11        T12
============================== ========== ========== ========== ========== ==========
Worst setup slack (ps)         -165.6     -108.4     -551.9     -112.6     -52.0
Total negative slack (ps)      -20,674    —          —          -601       -252
Core data and mask pins (ps)   -165.6     met        met        met        met
Core valid to ready (ps)       —          -107.8     -551.9     -112.6     no path
Ready to its pin (ps)          -21.1      -108.4     -217.1     > -55.6    -52.0
Ingress to grant, slack (ps)   +602       +539       +530       +566       +585
Standard cells, taps left out  34,296     37,677     —          —          38,957
============================== ========== ========== ========== ========== ==========

In T7 the data and mask pins meet their budget, and the worst paths are the
two sides of the ready register::

    from inputs  -107.8 ps (core4_req_valid to core4_req_ready$_SDFF_PN0_/D)
    to outputs   -108.4 ps (core4_req_ready$_SDFF_PN0_/QN to core4_req_ready)

The ready register reads the grants from the spine and the pin's valid, and
the placer put it far from the pin. Two ways of holding it there failed. In
T8 the ready register, the port register's valid bit and its clock gate were
placed beside the valid pin and held FIRM through timing-driven global
placement; the placer's own repair stopped with ``RSZ-2008`` (buffering pin
``wire5654/Y``: wire step options empty). In T9 the same cells were moved
there after global placement, followed by an incremental placement; the
gates between them stayed near the spine, and the slack fell to -552 ps.
Commit 0a1e6ba instead computed ready's next value for both outcomes from
the entries and the grants, so that the pin's valid only selected between
them beside the register. Synthesis merged the select into the logic, and
T11 still missed valid to ready by 112.6 ps. Commit 7b5d6f1 removes the
valid from ready altogether: ready counts a request on every edge at which
it was high, which is exact while a core sends back to back and at worst
withholds ready for one cycle after an edge that carried no request. T12
places at -52.0 ps (total -252 ps), and its worst paths are the ready output
and valid into the port register's valid bit. T13, with the bank views of
B10 whose pins moved with the bank's new floorplan, places at -82.4 ps on
the same paths (total -385 ps).

Placed cells
------------

============================= ========== ==============
Level                         Cells      Plan
============================= ========== ==============
``l2c_bank`` (B6), each       17,372     about 22,000
``l2c`` own logic (T5)        34,270     about 17,000
Total, four banks and top     103,758    about 105,000
============================= ========== ==============

The top's own count grew from 25,856 at synthesis to 34,270 placed, mostly
buffers on the long wires between the strips, the spine and the banks.
