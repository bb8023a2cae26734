Integration Notes
=================

Skate-L2C is delivered as one hard block of 583.5 x 311.0 um. It connects
the eight cores of a cluster to a shared 128 KB write-back L2 cache and
connects that cache to the coherent fabric through one memory port. It has
one clock, ``clk`` at 1.0 GHz, and one synchronous reset, ``rst_n``. Every
port, handshake and register is defined in the Interface document. These
notes give what the cluster and the fabric must provide around the block,
and what they receive with it.

The block is not signed off yet. The clock and IR figures below are from
the routed top of run T30, which holds bank B24's views, and from the
routed bank of run B29, and the power figures are from T21. Each names its
run. All will be replaced by those of the release run. The open items are
the rows of ``signoff/pending``.

Pins and budgets
----------------

Each interface sits on one edge, close to the logic it feeds. A port's
budget is the part of the cycle that is left to the outside of the block,
and it is applied as input and output delay in the ``func`` mode. The
budgets count from the mean clock arrival at the block's registers (see
*Clock*).

================================================ ============ =========== ============ ======
Interface                                        Edge         Input delay Output delay Pins
================================================ ============ =========== ============ ======
``core0_req_`` to ``core3_req_``                 north        650 ps      650 ps       776
``core4_req_`` to ``core7_req_``                 south        650 ps      650 ps       776
``fill_nb_``, ``fill_sb_``                       north, south none        650 ps       2,160
``mem_req_``, ``mem_wb_``, ``mem_rf_``           east         450 ps      450 ps       306
``reg_``                                         west         500 ps      500 ps       75
``rst_n``                                        west         500 ps      none         1
``clk``, ``scan_en``                             west         none        none         2
``scan_in``, ``scan_out``                        west         500 ps      500 ps       48
================================================ ============ =========== ============ ======

The north and south edges hold 1,856 pins each, the east edge 306 and the
west edge 126. The budgets assume that each input is driven by a
``BUFx4_ASAP7_75t_L`` and that each output is loaded with 5 fF. The core
budgets are large because the cores' wiring across the cluster takes most of
the cycle, which leaves about 320 ps between a core pin and its register.
Inside the block the core and fill port registers sit in strips along the
north and south edges, and the memory and register port registers at the
east and west ends of the spine. The hold side of every port is 0 ps in the
current constraints, so an input may change at the clock edge and an output
holds until it.

The scan chain ends carry no data in the ``func`` mode, where only their
hold is timed, and every port has 3 ns of input and output delay in the
``shift`` mode at 100 MHz.

Pin order
---------

Core pin groups are placed in core order along their edge. The north and
south copies of each bank's fill bus sit above and below that bank's column,
so on each edge the groups of the west banks (0 and 2) are in the west half
and those of the east banks (1 and 3) in the east half. Both copies carry
the same beat in the same cycle, and each core takes the copies on its own
edge.

The exact position of every pin is in ``doc/pin_order.csv``, one line per
pin with its edge, its position along the edge, its direction and its
layer. Positions are pin centers in um, from the west end of the north and
south edges and from the south end of the east and west edges. The file is
generated from the routed top's database (``build/l2c/final.odb``) by
``scripts/pin_order.tcl``. ``make pin-order RUN=name`` writes it again, and
its first line names the generator, the run that routed the top and the
commit.
It is committed with the design, so a change of pin places shows in its
history.

Clock
-----

``clk`` enters on the west edge and is balanced inside the block, where a
buffer of its own drives each bank's clock pin. The port budgets count from
the mean clock arrival at the block's registers, so the cluster's tree
should deliver the clock to the registers on the other side of each port at
that time. That is the arrival at the ``clk`` pin plus the insertion delay
below. The Liberty views contain the insertion in their arcs.

The figures are from the routed top of run T30, timed with extracted
parasitics and bank B24's timing views, which T30 holds. They were written
by ``flow/handoff_constraints.tcl``, the session that ``make handoff`` runs
for ``build/handoff/l2c/l2c_clock.txt``, on T30's final database. They are
late arrivals from the ``clk`` pin, with the 5% derate of the SDC. Port
registers are the registers that take data from a port or drive one
through logic, scan ports left out, 4,012 in all.

====== ======================= ========= ============== =========
Corner Registers               Mean (ps) Range (ps)     Skew (ps)
====== ======================= ========= ============== =========
SS     port registers          735.9     713.8 to 819.1 105.3
SS     all 8,792 top registers 778.2     713.8 to 854.7 140.9
TT     port registers          567.3     551.0 to 626.5 75.5
TT     all 8,792 top registers 596.4     551.0 to 652.4 101.5
FF     port registers          469.8     455.7 to 516.2 60.5
FF     all 8,792 top registers 491.9     455.7 to 538.3 82.6
====== ======================= ========= ============== =========

Sign-off measures the mean arrival midway between the early and the late
arrival at each register, which gives 727.9 ps at SS, 559.0 ps at TT and
461.7 ps at FF (T30 sign-off, with B24's bank views). The budgets count
from the register nearest that mean, and the hand-off SDC names its clock
pin.

The sign-off allows the port registers 50 ps from the mean arrival. T30
meets that at TT (42.8 ps) and FF (34.1 ps) and misses it at SS (pending).
Its port registers reach 60.5 ps from the mean at SS, and 965 of the 4,012
are more than 50 ps away. The top's registers spread by 51.7 ps at SS (2%
to 98%) at the tree stage and by 131.1 ps once routed, because the estimate
of the clock wires misses the routed arrivals by region. The spine's clock
wires come out late and the strips' early, and the port registers all
stand in the strips. The sign-off's mean arrival at a bank's registers is
395.3 ps at SS, 298.3 ps at TT and 245.1 ps at FF from the bank's clock pin
(B29 sign-off, within 0.3 ps of B24's, whose views T30 holds). The top's
tree tunes each bank's pin by its measured arrival toward the top's mean.
There is no other clock and no asynchronous input.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, so it must be driven from
a flop on the cluster's clock and meet its 500 ps budget. A reset of one
cycle is enough. The block registers ``rst_n`` at the west edge and passes it
on through further stages at the top and in each bank, and each stage stays
in reset until the stages that it reads have been cleared. After the reset
each bank clears its tags, and no port accepts a transfer until the clear
has ended.

Let ``L`` be the first edge at which ``rst_n`` is sampled low and ``R`` the
first edge at which it is sampled high again. The Interface document,
section *Reset*, defines the contract, which comes to the following for each
port.

================================ ==================================== ====================================
Port                             Into reset                           Out of reset
================================ ==================================== ====================================
``coreN_req_ready``              last transfer at ``L+2``, low from   first transfer at ``R+71``; a request
                                 ``L+3``                              held valid through the reset is
                                                                      taken then
``fill_nb_``, ``fill_sb_``       ``valid`` may be high at ``L+1`` and low until the tag clear ends, then
                                 ``L+2``, low from ``L+3``            only for requests taken after the
                                                                      reset
``mem_req_``, ``mem_wb_``        ``valid`` may be high at ``L+1`` and low until the tag clear ends, then
                                 ``L+2``, low from ``L+3``            only for misses and evictions after
                                                                      the reset
``mem_rf_ready``                 last transfer at ``L+2``, low from   first transfer at ``R+71``
                                 ``L+3``
``reg_ack``                      last access at ``L+2``, low from     first access starts at ``R+70``
                                 ``L+3``                              and completes at ``R+71`` for
                                                                      ``MEM_STATUS``, ``R+73`` for a
                                                                      bank register
================================ ==================================== ====================================

A reset abandons every request in flight, and no response for such a
request appears afterwards. A transfer at edges ``L+1`` and ``L+2`` is
abandoned too, even when ``rst_n`` is already high again after a reset of
one or two cycles, so the cores and the fabric must not rely on it. A core that is not reset with the block must
not wait for a response to a request that it sent before the reset.

The fabric's end of the memory port must be reset by the same ``rst_n``,
with the same timing. Both ends then discard outstanding read ids and any
open writeback burst together, and no beat from before the reset may be
sent after it. Without that reset a refill for an id from before the reset
would be written into a line allocated after it, which is the Design Review's
finding R2.

Memory port and the fabric
--------------------------

The block relies on the fabric for the following. Each point is a
requirement on the fabric, and the block's behaviour is correct only where
it holds.

* ``mem_req_`` is one ordered channel for reads and writebacks. A read of a
  line that follows a writeback of the same line must return data that
  includes the writeback.
* The eight beats of a writeback follow its request on ``mem_wb_`` in order,
  and writeback bursts follow the order of their requests. The block may
  send further requests while a burst is open.
* A flush acknowledgement to a core means that the last beat of the line's
  writeback was accepted on ``mem_wb_``. The fabric must order a later read
  of that line, from this cluster or any other, after that beat.
* Refill beats of one id arrive in order 0 to 7, with ``mem_rf_last`` on the
  eighth. Beats of different ids can interleave in any order.
* ``mem_wb_err`` marks a beat that holds an uncorrectable word. Memory must
  keep the mark and return it with ``mem_rf_err`` when the line is read
  again.
* ``rst_n`` also resets the fabric's end of the port. Both ends discard
  outstanding read ids and any open writeback burst together, and no beat
  from before the reset may be sent after it. The fabric's end discards
  transfers at edges ``L+1`` and ``L+2`` as well, also after a reset of one
  or two cycles (Interface document, section *Reset of the port*).

A refill beat whose id has no outstanding read is accepted, dropped and
counted in the register ``MEM_STATUS``. It points to a fault in the fabric
or in its reset, and software can read the count.

Register port
-------------

The register port is a request/acknowledge port on ``clk`` at the west edge.
It holds each bank's way-disable field, error counters, error log and error
injection, and the memory port's status. The addresses, fields and access
rules are given in the Interface document, section *Registers*, which is
the register map for the cluster's software. Error injection is a product
feature for field diagnosis and can be used on silicon.

Scan
----

The block has full mux-D scan, with 24 chains on ``scan_in`` and
``scan_out`` and one ``scan_en``, all on the west edge. Four chains belong
to each bank and eight to the top. ``scan_en`` must be held low in
functional operation. While it is high, the clock gates inside are open.
Shift runs at 100 MHz, with 3 ns of input and output delay on every port in
the ``shift`` mode.

============ ======================= ==================================
Chains       Ports                   Scan cells in each chain
============ ======================= ==================================
bank ``b``   ``scan_in[4b+3:4b]``    999
top          ``scan_in[23:16]``      1,099 (16 to 21), 1,098 (22, 23)
============ ======================= ==================================

Each scan cell passes its inverted output to the next, so the data inverts
at every cell, and a chain of odd length returns the complement of what was
shifted in. The chains are stitched by location after global placement and
reordered after the clock tree so that each scan cell is clocked no later
than the cell before it, which keeps shift hold paths short. The scan shift
simulation of the final netlists passes through all 24 chains (T21 with
B15's banks, and B16b's own four).

Power
-----

The block has one supply, VDD and VSS, with no power switch. Its grid runs
on M1 and M2 rails with M5, M6 and M7 straps, and an M8 and M9 mesh on top.
The M9 straps are the supply pins in the LEF: four 2 um straps of each
rail under every bump column of that rail, centered 2.2 um and 6.5 um either
side of the column's center, so that all four lie under the 16 um bump pad.
M8 runs across them every 5.4 um. The analysis assumes a package bump array over the whole block: 16 um
bumps every 50 um in both directions, with VDD bumps at x = 25 + 50i um and
VSS bumps at x = 50 + 50i um, both at y = 25 + 50j um from the block's
lower left corner. Each bump feeds the four M9 straps of its net under it at
three points 5 um apart, 864 points on VDD (72 bumps) and 792 on VSS (66
bumps). The points are generated from
the top's power grid by ``make power-sources`` (``scripts/power_sources.tcl``)
and stand in the ``[power]`` table of the top's sign-off configuration. A
cluster whose bumps lie elsewhere must run the IR analysis again with its
own points.

============================== ============ ===== ========================
Figure                         Value        Limit Run
============================== ============ ===== ========================
power, workload at TT (0.70 V) 411.7 mW           T21 sign-off
of which the four banks        365 mW             B16b and T21 sign-off
current per rail (VDD and VSS) about 590 mA       411.7 mW at 0.70 V
static IR drop, top, VDD       1.62%        2%    T30 sign-off (estimate)
static IR drop, top, VSS       1.72%        2%    T30 sign-off (estimate)
static IR drop, bank, VDD      0.73%        1%    B29 sign-off (estimate)
static IR drop, bank, VSS      0.76%        1%    B29 sign-off (estimate)
============================== ============ ===== ========================

The IR limit of 3% is shared as 2% for the top's grid and 1% within each
bank, because the drops add. The IR figures rest on the specification's
full-load SRAM powers, because the abstract SRAM models carry no power of
their own, and are therefore estimates. The top meets its share in T30,
which holds B24's bank views, and the bank meets its own in B29.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their routed
databases into ``build/handoff/l2c/`` and ``build/handoff/l2c_bank/``, and
writes ``doc/pin_order.csv`` again (it needs ``RUN=name``, as
``make pin-order`` does). None of them is committed. The
top's views take each bank as a block, so the cluster needs both sets.

=========================== ==========================================================
File (``LEVEL`` is ``l2c``  Contents
or ``l2c_bank``)
=========================== ==========================================================
``LEVEL.gds``               the routed layout. The top's has the banks' layouts
                            merged in. The SRAMs are empty cells of the macros' names,
                            because the kit has no layout for them: the SRAM
                            layouts must be merged in under those names.
``LEVEL.lef``               the abstract, with signal and power pins and the
                            obstructions of every layer that the level uses
``LEVEL_SS.lib``,           timing models at SS, TT and FF, each written in a
``LEVEL_TT.lib``,           session of its own from the ``func`` SDC, without a
``LEVEL_FF.lib``            driver on the clock and without derates
``LEVEL.v``                 the gate-level netlist with scan, without fillers, taps
                            and decaps. The top's has the banks as instances of
                            ``l2c_bank``.
``LEVEL_SS.spef``,          parasitics extracted from the routed database. The kit
``LEVEL_TT.spef``,          has one set of extraction rules, so the three files hold
``LEVEL_FF.spef``           the same extraction under each corner's name.
``LEVEL_func.sdc``,         the constraints of each mode as sign-off reads them,
``LEVEL_shift.sdc``         written out against the routed netlist. The budgets are
                            counted from the clock pin of the register nearest the
                            mean arrival, which the file names. Times are in ps.
``LEVEL_clock.txt``         the clock insertion and skew at every corner
=========================== ==========================================================

From a clean checkout, ``make handoff`` runs the flow of both levels first,
since every view depends on its level's routed database.

What must not change
--------------------

The integrator must keep the following as delivered, because the block's
timing, power and sign-off rest on them:

* the outline and the place, layer and order of every pin
  (``doc/pin_order.csv``)
* the routing inside the block on M1 to M7, and the M8 and M9 mesh with the
  supply pins on M9, which the cluster's grid must connect over the whole
  block
* ``rst_n`` as the reset of both ends of the memory port, synchronous to
  ``clk`` and at least one cycle long
* ``scan_en`` low in functional operation, and the chain order, which the
  test patterns follow
* the drivers and loads that the budgets assume, or else the port budgets
  must be checked again with the new ones
* the SRAM cells' names and abstracts, under which their layouts are merged
