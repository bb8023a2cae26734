Specification
=============

Skate-L2C is the shared level-2 cache and core interconnect of one
eight-core cluster, built in ASAP7 for 1.0 GHz at the slow corner (SS,
0.63 V, 100 C). It holds 128 KB of write-back data in four banks that are
interleaved on address bits ``[8:7]``. Each core sends loads, stores and
flushes on a request port of its own. The bank that owns the address arbitrates
among the cores, looks the line up and answers on its 256-bit fill bus,
which all cores see, with the requesting core in ``dest``. Misses and
evictions go to the coherent fabric through one shared memory port.

What is seen at the ports and registers, including the order of requests
that meet on one address, is defined in the Interface document. This
document explains how the block is built to meet it and why the main sizes
are what they are. Figures marked as estimates are the plan's first figures.
Measured figures are in the run records.

Levels and names
----------------

The block is hardened at two levels. The bank partition is placed four times
around a top level that holds the core ports, the arbiters, the request
crossbar, the memory port with its buffers, and the register port.

============================ =====================================================
Item                         Name
============================ =====================================================
top level                    ``l2c``
bank partition               ``l2c_bank``, instances ``u_bank0`` to ``u_bank3``
clock                        ``clk``, one domain, 1.0 ns
reset                        ``rst_n``, active low, synchronous to ``clk``
timing modes                 ``func`` (``scan_en`` held low) and ``shift`` (10 ns)
queue depth                  ``REQ_QUEUE_DEPTH``, set to 8 (planned 4, range 2 to 8)
============================ =====================================================

Each bank has 16 SRAMs and the top four of its own. The plan estimated about
22,000 cells per bank and about 17,000 of the top's own. ``REQ_QUEUE_DEPTH``
is the parameter that moves the size most, because each queue entry holds a
whole command with its 128 bits of store data, so it is set to 8, the largest
legal depth and the one nearest the plan. The planned sizes are now the
measured ones at synthesis with that depth:

=================== ================== ================== ======================
Level               Planned first      Planned now        Synthesis, depth 8
=================== ================== ================== ======================
bank, each          about 22,000       about 17,000       16,890 cells
top's own logic     about 17,000       about 35,500       35,518 cells
=================== ================== ================== ======================

The counts leave out the SRAMs and the banks. The bank is under the first
estimate because its logic is the queue, the SRAM control, two miss
registers, the SEC-DED datapath and 192 bits of replacement state, which
come to 3,996 flops and 30 clock gates, and nothing was added to reach a
size. The top is about twice the first estimate. The 16:1 crossbar is about
8,000 cells, and its select is built in four steps along the spine with each
partial select kept through synthesis (see *Floorplan*). The spare latency
cycle was spent on a port register beside every core's pins, and the top's
8,790 flops are mostly those port registers (1,520), the two-entry ingress
buffers and the two egress copies of every fill bus. The run records
(*Synthesis and queue depth*, *Placement*) give the counts at each stage.

Banks and memories
------------------

Address fields
~~~~~~~~~~~~~~

The address fields are given in the Interface document, section *Address
map*. As an example, address ``0x12_3456_78A0`` is byte 32 of its line, so
it lies in fill beat 1, half 0. It belongs to bank 1, set 60, with tag
``0x2468AC``.

Way slices
~~~~~~~~~~

A bank holds 4 ways of 64 sets of 128-byte lines, 32 KB in all. We build it
as four way slices, one per way, each with four SRAMs. Way ``w`` contains
the following macros.

=================== ===================== ====== =========== =============================
SRAM                Macro                 Rows   Row address Row contents
=================== ===================== ====== =========== =============================
data ``2w``         ``fakeram_256x128``   256    set, beat   bytes 0 to 15 of the beat
data ``2w+1``       ``fakeram_256x128``   256    set, beat   bytes 16 to 31 of the beat
ECC ``w``           ``fakeram7_256x32``   256    set, beat   four check-bit codes
tag ``w``           ``fakeram7_64x28``    64     set         tag, valid, dirty, parity
=================== ===================== ====== =========== =============================

Data and ECC rows are addressed by ``{set, beat}``, so one row of a way's
data pair is one fill beat. In the example above, the beat is held in row
241 (60 times 4, plus 1) of data SRAMs ``2w`` and ``2w+1`` and of ECC SRAM
``w``.

The replacement state is a 3-bit tree pseudo-LRU per set, kept in flops (192
per bank). It chooses only among ways that are enabled.

Tag rows
~~~~~~~~

========== =============================================
Bits       Field
========== =============================================
``[24:0]`` tag, ``addr[39:15]``
``[25]``   valid
``[26]``   dirty
``[27]``   even parity over ``[26:0]``
========== =============================================

A row of all zeros is invalid with good parity, which is what the tag clear
after reset writes.

Check bits
~~~~~~~~~~

Each 64-bit word of data has a (72,64) Hsiao SEC-DED code. Code ``j``
of an ECC row, in bits ``[8j+7:8j]``, protects bytes ``8j`` to ``8j+7`` of the
beat. Codes 0 and 1 therefore belong to half 0 (data SRAM ``2w``) and codes 2
and 3 to half 1 (data SRAM ``2w+1``).

The SRAMs have no write mask, so every store is a read-modify-write of one
data row and the way's ECC row. When a word that reads as uncorrectable is
not fully overwritten, we write it back with its new code XORed with the
poison pattern ``0x03``. Every column of a Hsiao code has odd weight, so the
even-weight syndrome ``0x03`` always decodes as uncorrectable and the mark
survives. Note that a later single-bit error in a poisoned word can give a
syndrome that matches a column, and that word is then miscorrected without
``err``. This needs two independent faults in one word and is accepted.

Macros and models
~~~~~~~~~~~~~~~~~

The block uses 68 macros: 16 in each bank as above, and four
``fakeregfile_64x64`` two-port SRAMs at the top with the write mask tied
high. Each macro and each clock gate sits behind a wrapper module. The LEF
and Liberty views are used as the platform ships them. The simulation models
are our own and match the LEF pins. The platform's ``fakeram`` models OR each
write into the old row, its ``fakeram7_64x28`` model is an empty module, and
its ``fakeregfile_64x64`` model has single-port pins that the LEF does not
have.

Load-hit pipeline
-----------------

The stages and the latency that a core sees are listed in the Interface
document, section *Latency*. Every bank has the same stages, and the command
and fill paths between the top and a bank are registered at both ends, so
the latency is the same for every bank by construction. Where each stage is
placed follows from the floorplan.

=========== ====================== ==================================================
Stage       Placed in              Reason
=========== ====================== ==================================================
port        edge strip             The 650 ps port budgets leave about 320 ps from
                                   the pin to a flop, so the port register sits
                                   beside the core's pins.
ingress     between strip and      The two-entry buffer takes the request from the
            spine                  port register and bids to the arbiters.
grant       spine center           The arbiters sit halfway between the two long
                                   edges, which keeps the longest request wire to
                                   about 330 um.
crossbar    spine, beside the bank The granted entry is selected in four steps
                                   along the spine (see below) and registered next
                                   to the bank's pins, so the bank sees its command
                                   straight from a flop.
command     bank logic band        The queue is written here. An empty queue is
                                   bypassed, so the stage costs no extra cycle.
lookup      bank SRAMs             All 16 SRAMs are read in one cycle: four tag rows
                                   and beat 0 of all four ways with their check bits.
select      bank logic band        Tag compare and way select along the band.
                                   Reading beat 0 with the tags means the compare
                                   does not wait for a second SRAM access.
correct     bank fill register     SEC-DED correction of four words into the fill
                                   register at the bank's pins.
egress      both edge strips       The beat crosses about 270 um to the far edge
                                   and is registered at the pins of both copies.
=========== ====================== ==================================================

The plan used 8 of the 9 cycles that the requirements allow and kept the
spare cycle for a path that placement would show could not close. The
placed top (runs T3 to T6 in the run records) showed that path: the core's
data and mask pins missed the ingress entries by up to 165 ps, because each
entry also drives the arbiters and the crossbar at the spine and the placer
pulls its 190 flops toward them. We spent the spare cycle there. A port
register beside the pins now takes every accepted request, and the request
moves into a free ingress entry on the next edge. The stage is the same for
every bank, so the latency is 9 cycles for all four.

The port register is also a third place to hold a request. When both entries
stay, the request waits in the port register, and ``ready`` counts all three
places. A core can therefore send three requests in every four cycles, where
the two-entry buffer alone allowed two in every three.

Beats 1 to 3 are read from the hit way alone on the next three cycles, and
the next lookup can follow on the cycle after beat 3. A bank therefore
returns one line every four cycles, and the four banks together return at
most 1.0 line per cycle. The throughput target is 0.9 lines per cycle for an
evenly spread load-hit stream from all eight cores.

=============== ================================================
Queue depth     Lines per cycle, random banks (estimate)
=============== ================================================
2               0.91 to 0.93
4               0.93 to 0.94
8               about 0.95
=============== ================================================

These are the plan's cycle-model figures. With only the oldest ingress entry
bidding, the same models gave 0.87 at a depth of 2, which is why both entries
bid.

Arbitration
-----------

Each core's ingress buffer holds two requests behind its port register, and both of them bid, each to
the arbiter of its own bank. Where both entries are for one bank, only the
older one bids. An entry granted in the previous cycle does not bid again.
For example, if core 3 holds a load to bank 0, which is busy, and a younger
load to bank 2, which is idle, the younger load is granted first. Requests of
one core to one bank keep their order.

Each bank's arbiter is a single-cycle round-robin over the eight cores, built
as the wraparound carry chain of *A 16-Core RISC Microprocessor with Network
Extensions* (the paragraph on the L2 cache interface and Fig. 5.2.6). The
token marks the core granted last, and for position ``i``::

    P[i]     = ~(Req[i] | Token[i])
    G[i]     = Token[i]
    C[i+1]   = G[i] | (P[i] & C[i])
    Grant[i] = C[i] & Req[i]

The carry starts at the token and runs past cores that do not request until
it meets one. With the token on core 6 and requests from cores 1 and 5, the
carry leaves core 6, passes core 7, wraps to core 0 and stops at core 1,
which is granted. The wrap is built as two passes over the eight positions,
where the second pass takes the first pass's carry out as its carry in. This
is the same function without a combinational loop, so all its paths are
timed.
After reset the token is one-hot on core 7, so core 0 has the first turn.

We compute the 16 carries of the two passes with a four-level parallel-prefix
network of the same propagate and generate terms, in LVT cells. A ripple of
16 stages does not fit in the cycle once the request wire is counted (the
Design Review, finding R7).

Each grant takes one of the bank's queue credits, and the arbiter grants only
while the bank has one. The bank returns a credit for every command that
leaves its command stage, whether it was queued or bypassed, as given in the
Interface document, section *Command and credit*. Credits that came back only
from the queue would run out after ``REQ_QUEUE_DEPTH`` bypassed commands.

Bank operation
--------------

Issue order
~~~~~~~~~~~

Only one piece of work can use a bank's SRAMs in a cycle. When more than one
is ready, the bank issues in this order:

1. the tag clear after reset, which runs alone
2. a refill write, once its line is complete in the top's buffer
3. the next row of an open writeback read-out
4. the replay of a refilled miss
5. the oldest queued command that no hazard holds, or a sweep step

The head of the queue issues as soon as no hazard holds it. While the head is
held, the bank offers instead the oldest other queued command that no hazard
held on the previous edge, and checks its hazards again in the cycle it
issues. The choice is made a cycle ahead to keep the hazard compare off the
SRAM address, so such a command issues one cycle after its hazards clear at
the earliest, and a head that is freed while another command is offered
issues one cycle late.

A queued command and a sweep step take turns when both are ready, so that
neither traffic nor the sweep can hold the other off. A refill is requested
(``rf_req``) only when no issued command will use the SRAMs during the eight
refill cycles, and never before its victim's read-out has finished, because
the refill overwrites the victim's rows.

Hazards
~~~~~~~

A queued command is held while any of these is true:

* an older command to the same set is between its lookup and its last tag or
  data write
* a miss is outstanding in the same set
* the command is a load or a store and both miss registers are in use,
  because its lookup could miss and the pipeline cannot put a command back
* an older command to the same set is still queued, so that requests to one
  line keep their grant order
* a flush of the bank has issued and is not yet acknowledged, so that no new
  writeback can delay the acknowledgement

The first rule means that a lookup always sees the tags, data and replacement
state that all older commands left. It also covers two stores to the two
halves of one beat, which share an ECC row (the Design Review, finding R8).

Load hit
~~~~~~~~

A load reads beat 0 of all four ways at lookup, selects the hit way, corrects
the beat, and reads beats 1 to 3 of that way on the following cycles. The
replacement state of the set is updated at select, by loads and stores
alike. A single-bit error is corrected on the fill bus and counted. A word
that is uncorrectable sets ``err`` on its beat and is counted and logged.

Store
~~~~~

At lookup a store reads the tags and the row of its beat in all four ways,
with the ECC rows. At select it picks the hit way, and at correct it corrects
its 16-byte half and merges the masked bytes. In the next cycle it writes the
half's data row, the ECC row with the two new codes of its half (the other
half's 16 check bits are kept), and, if the line was clean, the tag row with
dirty set. The store's acknowledgement follows the write.

Miss
~~~~

A load or store that misses takes a free miss register. The victim is chosen
at select among the enabled ways that no miss register holds. The
lowest-numbered invalid way is taken first, otherwise the pseudo-LRU choice.
The replacement state is updated at once, so that a second miss cannot pick
the same way. The victim's tag row is written invalid in the write cycle, so
no later lookup hits the old line. A lookup that finds no valid hit and a way
with bad tag parity is not treated as a miss. It is answered with ``err`` and
not refilled, as given in the Interface document, section *Errors*.

A dirty victim is written back. The bank sends a write request for the old
line, and once it is accepted reads the victim's four rows one at a time,
corrects them and hands each to the top's writeback buffer through its fill
register. The read request for the new line follows the write request on
``mem_req_``. A victim with bad tag parity is invalidated without a
writeback, and is counted and logged.

When all eight beats of the refill are in the top's buffer, the bank
requests the line. It writes each 16-byte half into the data SRAM of that
half in the miss's way, and the ECC row when half 1 of a beat arrives. A
beat that arrived with ``mem_rf_err`` is written with both codes poisoned.
The tag row is written valid and clean with the new tag at the end. The
missed request is then replayed through the pipeline, where it hits and is
answered like any other hit, and the miss register is freed.

Flush
~~~~~

A flush that hits a dirty line writes it back as above and invalidates it.
A clean hit is invalidated, and a miss changes nothing. The acknowledgement
waits until every writeback that the bank started before it, including one
whose request has not yet reached the top, has had its last beat accepted on
``mem_wb_`` (``wb_pending`` low, and no writeback request waiting for
``mreq_ready``). The fabric must then order later reads of the line after that
beat (see the Integration Notes).

Way disable
~~~~~~~~~~~

Setting a way-disable bit stops allocation into that way as soon as the
register is written. The sweep of the way starts only when no miss register
holds it, so a refill into the way and its replay finish first. The sweep then
visits sets 0 to 63 in order. Each step writes a dirty line back and
invalidates the way, or invalidates it without a writeback when its parity is
bad. A step that writes a line back holds the bank for the line's read-out.
Each of the four rows takes six cycles, from its read until the top has taken
both halves, so no command issues for 24 cycles. The hold is up to three
cycles longer when the beats of a load are still to be read, and longer still
when another bank's rows wait at the top. Lookups keep using the way until the
sweep ends, because a line in a set not yet swept is still the only copy.
Without the wait for the miss registers, a sweep could pass a set before an
outstanding refill landed in it and leave a second, stale copy (the Design
Review, finding S1).

Tag clear
~~~~~~~~~

After reset each bank writes all 64 rows of its four tag SRAMs to zero, one
row per cycle, and raises ``init_done``. The top holds the ready and
acknowledgement outputs low until all four banks are done.

The top's memory logic
----------------------

Request FIFO
~~~~~~~~~~~~

The four banks share one ordered request channel. Their requests are taken
round robin, one bank at a time, into an eight-entry FIFO, which issues them
on ``mem_req_`` in that order. A write request is taken only when a line of
the writeback buffer is free, and that line is allocated to it. At the head
of the FIFO the write waits until all eight beats of its line are in the
buffer. Because the bank's later read of the same line is behind it in the
FIFO, the writeback always reaches the fabric first. When the FIFO is full,
no request is taken and the banks wait.

Writeback buffer
~~~~~~~~~~~~~~~~

The writeback buffer holds eight lines of eight 128-bit beats in two
``fakeregfile_64x64`` side by side (64 entries of 128 bits). A bank's
corrected row is written as memory beats ``2r`` and ``2r+1`` on two
successive cycles. The SRAMs have no spare bit, so the error flag of each
beat is kept in a flop (64 in all). The read port drains complete lines to
``mem_wb_`` in request order while the write port fills others. A line is
freed when its last beat is accepted. ``wb_pending`` tells each bank whether
any of its lines is still being sent.

Refill buffer
~~~~~~~~~~~~~

The refill buffer is built the same way. Line ``{bank, miss}`` belongs to
one miss register, which is why the memory id is ``{bank[1:0], miss}`` and
why ``mem_rf_ready`` can stay high out of reset. Beats are written at
``{id, beat}`` as they arrive, in any order between ids. When a line is
complete the top offers it to its bank and, once the bank asks for it,
streams its eight beats over eight cycles. The top moves one line at a time.

Clocking
--------

The clock enters at the west end of the spine and runs along it to the
center, where it is distributed to the four partitions' clock pins and to
the top's register groups. The top's tree is balanced against each
partition's clock insertion delay, taken from the partition's timing view.
The port registers in the edge strips are held close to the mean arrival,
because the port budgets count from it.

Clock gates are inserted by Yosys ``clockgate`` on register groups of eight
or more flops with a common enable, using ``ICGx1`` behind a wrapper. The
gate's test enable is tied to ``scan_en``, so the gated clocks run during
shift.

Clock distribution
~~~~~~~~~~~~~~~~~~

The top's clock is a built structure down to 20 taps, and the tree builder
works only below the taps and the clock gates. A trunk of ``BUFx12f``
repeaters runs from the clock pin (west edge, 176.6 um up) along the spine
to the die's center at (291.7, 155.5) um. There it splits into a bank
branch and a register tree:

================ ============================================================
Branch           Route
================ ============================================================
trunk            one buffer at the pin, four stages of 78 um to the center
bank branch      three stages of 67 um to x = 91.5 and x = 492.0 um, where
                 one buffer drives the north and south banks' pins, 22.7 um
                 above and below the spine's center line
register tree    a root buffer at the center, then three H-trees: along the
                 spine, and along each edge strip through a 124 um riser in
                 the channel between west and east banks
H-tree           two stages to the quarters of the die's width, one to the
                 eighths, one to the taps at odd sixteenths (36.5 to 547.0 um)
================ ============================================================

The strips' two middle taps have no register nearest to them and are
dropped. Every register and
clock gate is connected to the nearest tap of its row (spine or strip), and
each clock gate is moved to the center of its registers first. The trees
below the taps are built by ``clock_tree_synthesis -clk_nets`` with the tap
nets and every gated net. The bank and SRAM clock pins are off that list,
and each SRAM pin gets a buffer of its own from a leaf net, as before.

Stage delay. Clock wires are estimated on M5, 19.3 ohm/um and 0.172 fF/um
(the kit's figures for the layer). A chain of ``BUFx12f_ASAP7_75t_L``
stages on the placed top, with placement parasitics, gives:

============ ============ ============ ================
Stage (um)   SS (ps)      FF (ps)      Slew at SS (ps)
============ ============ ============ ================
60           34.1         22.8         31
80           42.1         29.1         45
100          50.8         36.1         61
120          60.6         44.1         80
150          76.4         57.5         114
============ ============ ============ ================

Beyond 80 um the delay is about 0.51 ps/um at SS and 0.36 ps/um at FF, and
longer stages gain nothing but slew, so stages are at most 100 um. The
riser to a strip is the one 124 um stage, since the channel holds no rows.

Target insertion. The banks set it. A bank's own clock insertion, from its
timing view, is 333.7 ps at SS and 232.2 ps at FF. The path to the farthest
bank pin is 12.6 ps through the pin's driver model, 312 um of trunk, 200 um
of bank branch and 22.7 um to the pin (20.2 fF), 534 um in all, and it
measures 351 ps at SS and 233 ps at FF. The bank's registers are therefore
clocked at about 685 ps at SS at the earliest, and the top's registers must be
clocked then too. With no delay added, the register tree's taps land at 498
to 627 ps (spine) and 610 to 662 ps (strips) at SS. The strips' path has
the riser as one stage more, and the taps differ further in the depth of the
tree below them.

Each tap's registers are measured at SS once the tree below the taps is
built, and the early ones are delayed by ``BUFx4`` stages (about 26 ps at
SS and 15 ps at FF each), toward the later of the latest tap and the banks'
bound: first at the register root, then at the root of each row, then at
each tap. The target came out at 687 ps at SS, set by the banks, with the
taps' means at 676 to 699 ps. The tree builder does not balance a clock
gate's tree against the ungated registers of its tap, so each clock gate
and each leaf buffer of ungated registers whose registers come early is
delayed in the same way. The port registers' clock groups are then tuned
toward the mean as before, and the bank pins get delay only if they land
more than 10 ps early.

The skew limit is sign-off's for the port registers: at every corner
within 5% of the period, 50 ps, of the registers' mean arrival. Taps and
clock gates are aimed at half a delay stage (13 ps) around the target,
which leaves the rest for the trees below them and the port tuning. The
banks can be aligned at one corner only. The bank path's ratio of FF to SS
delay (0.66) is above the register tree's (0.62, lowered by the delay
buffers), so with the banks aligned at SS their registers come about 33 ps
after the top's at FF.

Reset
-----

``rst_n`` is registered at the west edge (``q1``) and passes through two
more stages at the top (``q2``, ``q3``) and two in each bank. Every stage is
a short hop, so the reset tree times like ordinary logic. The flops that
drive ``ready`` and ``reg_ack`` take their reset one stage ahead of the
buffers behind them, so no handshake completes on the edge that clears a
buffer. The tag clear follows. The lag from the pin to each port is given in
the Interface document, section *Reset*.

A reset of one cycle reaches each stage for one edge only, so every stage
that reads a later one must stay in reset until that stage has been cleared.
The top's port flops take ``q2`` and stay in reset while the top's logic
does. The top's logic takes a flop that follows ``q3`` but holds a reset of
one cycle for a second edge (``q3`` high again while ``q4`` is still low),
because the banks' output flops, which it reads, clear one edge after
``q3``. A bank's output flops
take its first stage and stay in reset until its second stage has cleared
the logic behind them. The banks take ``q3`` itself, so the tag clear, and
with it the first transfer at ``R+71``, keeps the same lag for every length
of reset. Without these terms a reset of one cycle reopened every core's
``ready`` at edge ``L+6``, before the tag clear, and the banks sent fill
beats and memory requests from the abandoned traffic.

Scan
----

Scan is mux-D with ASAP7 ``SDFH`` cells, replaced and stitched by our
scripts after synthesis. The flow maps each register to ``DFFHQN``, which ``SDFH``
replaces one for one. Each bank has 4 chains and the top has 8, on the scan
ports listed in the Interface document. ``SDFHx1`` has only a ``QN`` output,
so each cell's ``QN`` feeds the next scan input and the data inverts at each
cell. The scan shift simulation allows for this inversion.

In the ``shift`` mode (100 MHz) ``scan_en`` is timed as an input with the
shift budget rather than held constant, so its own network and the capture
paths are timed.

Floorplan
---------

The die is a rectangle of 583.5 x 311.0 um. The top's logic runs as a
horizontal spine 45.4 um tall across the middle, from the register port
on the west edge to the memory port on the east edge. Banks 0 and 1 sit
north of the spine and banks 2 and 3 south of it. A plain channel of at most
12 um separates the west banks (0, 2) from the east banks (1, 3). Strips
about 10 um deep along the north and south edges hold the ingress buffers
and the fill egress registers.

The spine holds the four arbiters and the crossbar registers at its center,
the register block and the reset registers at its west end, and the memory
request logic, the buffer control and the four buffer SRAMs at its east end.

The crossbar's select is spread along the spine. Cores k and k + 4 send
their requests into the spine at one column (k = 0 is the westmost), where
the granted one of their four entries is selected for each bank. The two
western columns are merged, and the two eastern ones, and the two halves
last, beside the crossbar register. Only one request per bank then crosses
the middle of the die, in each direction at most, instead of all sixteen
entries; with a single 16:1 select the top's global route kept 14,300 of
overflow in the center of the die (run T15). The partial selects are held
through synthesis by a keep attribute. The grant is one-hot or zero, so the
result is the granted entry, as with one select.

Sizes
~~~~~

======================================== ================== ===============
Item                                     Area (um2)         Notes
======================================== ================== ===============
8 ``fakeram_256x128`` (16.72 x 84 um)    11,236
4 ``fakeram7_256x32`` (8.36 x 42 um)     1,404
4 ``fakeram7_64x28`` (14.63 x 6 um)      351
SRAMs per bank                           12,992
cells per bank (about 22,000)            about 3,000        estimate
bank at 54% utilization                  about 29,600       260 x 114 um
4 ``fakeregfile_64x64`` (8.36 x 28 um)   936                top
======================================== ================== ===============

A bank of 260 x 114 um is 422 rows of 0.27 um. The die's height is two
banks, the spine and two edge strips (2 x 114 + 30 + 2 x 10 = 278 um). Its
width is two banks and the channel (2 x 260 + 12 = 532 um), with about 5 um
left at the west and east edges. This gives about 151,000 um2 at 1.95:1.
These sizes are the plan's estimates, made with the first cell counts. The
outline below is sized from the measured cells instead.

Outline
~~~~~~~

The outline is fixed at RTL freeze from the routed bank (run B12) and the
placed top (run T20):

======================================== ================== ===============
Item                                     Measured           Notes
======================================== ================== ===============
bank cells, taps included                3,305 um2          20,581 cells
bank SRAMs                               12,991 um2
bank at 54% utilization                  30,178 um2         280.8 x 107.5 um
bank as built                            34,269 um2         280.8 x 122.58 um, 47.6%
top's own cells, taps included           6,493 um2          44,098 cells
spine                                    45.36 um           168 rows
edge strips                              10.26 um           38 rows each
die                                      181,489 um2        583.5 x 311.0 um, 1.88:1
======================================== ================== ===============

At 54% the bank would be 107.5 um tall, which leaves a logic band of 22 um
under the 84 um SRAMs. The band carries every horizontal wire between the
way slices, and a 20 um band did not route (run B7), so the bank keeps its
38 um band and is 122.58 um tall, at 47.6%. A 107.73 um bank with the same
floorplan, with cells in the tag and ECC columns, or with the tag and ECC
SRAMs gathered between the halves still left overflow at global route (runs
B17u1 to B17u3). Its 22 um band has about 790 horizontal tracks at the
router's reservations, and 560 to 710 nets cross it between the slices.
The width is four way slices of 70.2 um. The die's height is two banks, the
spine and the two strips with the core's half rows
(2 x 122.58 + 45.36 + 2 x 10.26 + 0.54 = 311.04 um),
and its width is two banks, the 11.52 um channel and 5.18 um at each end
(583.49 um). The spine grew from 30.24 um to 45.36 um because global routing
left overflow where the banks' pin clusters face each other across it (run
T18). The die area is therefore 181,489 um2, and we propose 182,000 um2 as
the bound for ``die_area_um2``.

Bank layout
~~~~~~~~~~~

The four way slices of a bank stand side by side along its outer long edge,
each about 65 um wide. A slice is a mirrored pair of data SRAMs whose pins
face a shared channel, with the way's ECC and tag SRAMs stacked beside the
pair. The SRAMs are 84 um tall, which leaves a logic band about 30 um deep
along the inner long edge. The band holds the queue, compare, ECC logic and
fill register, and all of the bank's pins face the spine.

SRAM pins are on M4 and the SRAMs block M1 to M4. Each way's nets leave its
pins into the slice's channel and run straight down to the band on M3 and
M5, and the way select merges along the band. An earlier layout with the
band on a short edge needed about 1,300 nets to cross 36 um above the SRAMs
(the Design Review, finding R6).

Banks 2 and 3 are the north banks mirrored about the horizontal axis, and
banks 1 and 3 are mirrored about the vertical axis. Each bank's pin cluster
therefore sits at the end of its band nearest the die's center, next to the
arbiters and the crossbar.

The cluster takes the 198 um of the inner edge nearest the die's center, on
M5. Its 40 um nearest the center hold the 130 control pins (every pin but
the command data, refill data, request line and fill data), whose logic on
the top's side sits at the spine's center and ends. The 590 pins of the
data groups take the other 158 um where the bank's own cells draw them, as
the pin placer puts them on a global placement of the bank. Placed by the
bank's cells alone, the control pins landed at the cluster's far end (run
B16b), 450 um from the register block for the east banks; with a stretch
of its own for each data group as well, the bank's band did not route
(run B18). The positions are kept in a pin file that the flow writes from
that placement (``make bank-pin-file``) and every bank build reads, so that
a bank built again keeps the abstract that the top was routed on.

Routing and pins
~~~~~~~~~~~~~~~~

Partitions route on M1 to M5 and the top on M1 to M7. M8 and M9 carry power.
The fill buses and the request wires between the edge strips and the spine
cross the partitions vertically on M7, with M6 for the horizontal runs.
About 2,600 signal wires cross each pair of banks (eight ingress entries of
about 190 bits and four fill copies of 270 bits). That is about a third of
the 8,100 M7 tracks over them, as an estimate.

Core pin groups are placed in core order along their edge. Each bank's north
and south fill groups sit above and below that bank. The memory port is on
the east edge, and the register port, ``rst_n`` and ``clk`` are on the west
edge. The pin order is generated by the flow for the integrator.

Power grid
----------

The top's grid uses M8 and M9, fed from a bump array stated in the top's
configuration, with M6 and M7 straps down to the partitions' power pins on
M5. Each partition has M1 and M2 rails and M5 straps.

The static IR limit of 3% is shared between the levels, because their drops
add. The top is allowed 2% (12.6 mV) and each bank 1% (6.3 mV).

The package has a 16 um bump of each rail every 50 um in both directions,
the VSS bumps 25 um east of the VDD bumps, and a bump feeds only the M9
straps under its pad. So the top's M9 follows the bumps: each rail has four
2 um straps (M9's widest) under each of its bump columns, centered 2.2 um
and 6.5 um either side of the column's center. M8 crosses them every 5.4 um,
M7 runs vertically every 10.8 um and M6 horizontally every 5.4 um down to
the banks' M5 pins and the top's own M5 straps.

The grid is sized from the current that it carries. At T21's 412 mW and
0.7 V each rail carries about 590 mA, of which the banks draw 521 mA over
4 x 34,400 um2, or about 3.8 uA per um2, and each bump feeds a 50 x 50 um
square, about 9.5 mA. With the sheet resistances that sign-off uses (0.38 to
0.40 ohm per square on M6 to M9):

* Along a bump column, the four M9 straps (0.05 ohm per um together) and
  the M7 straps of the same 50 um (about 0.16 ohm per um) carry each half of
  a bump's current 25 um, which costs about 2.3 mV (0.4%).
* Across the die, M8 every 5.4 um and M6 every 5.4 um give about 1.1 ohm
  per square, and the current crosses at most 25 um to a column of its rail:
  3.8 uA/um2 x 1.1 ohm x (50 um)^2 / 8, about 1.3 mV (0.2%).

That is about 0.6% before the vias, inside the top's 2%. The estimate leaves
out the vias and the uneven draw, so the figure that counts is sign-off's.
T21's M9 pairs every 21.6 um met only two of every three bump columns, and
its sign-off read 6.57% and 7.20%. The grid of two straps a column and M8
every 10.8 um (estimate 0.8%) read 2.54% on VDD and 2.81% on VSS in run
T27, worst at the four buffer SRAMs at the spine's east end, where the
current ran along the M9 straps (up to 4.8 mA in one) and the M8 straps
beside them. Doubling both gave the grid above, which read 1.63% and 1.72%
on T27's routed database with the grid rebuilt.

===================== ======== ========= ===========
SRAM                  Power    Count     Total
===================== ======== ========= ===========
``fakeram_256x128``   4 mW     8 / bank  32 mW
``fakeram7_256x32``   1.5 mW   4 / bank  6 mW
``fakeram7_64x28``    0.6 mW   4 / bank  2.4 mW
one bank                                 40.4 mW
``fakeregfile_64x64`` 1.5 mW   4 (top)   6 mW
all SRAMs                                167.6 mW
===================== ======== ========= ===========

These are the requirements' full-load figures, since the SRAM models carry no
power of their own. The IR figures are therefore estimates.

Timing budgets
--------------

All figures are at SS with 5% OCV and 30 ps setup uncertainty. They are the
plan's estimates.

========================================== ============== ==============
Path                                       Estimate       Budget
========================================== ============== ==============
ingress register to grant register         about 650 ps   800 ps
SRAM clock to select register              about 720 ps   970 ps
core pin to ingress register               no estimate    320 ps
bank fill register to far egress register  about 270 ps   970 ps
========================================== ============== ==============

A budget of 970 ps is the cycle less the setup uncertainty. The 800 ps budget
of the arbitration path is a tighter one that is checked after placement.

The ingress-to-grant path starts with 76 ps of clock to output (LVT) and
about 330 um of wire at about 40 ps per 100 um, roughly 140 um from the edge
strip to the spine and 190 um along it. That is about 210 ps. The request
qualification, the four-level prefix carry and the grant logic take the
other 440 ps. The 800 ps budget keeps 200 ps of the cycle for uncertainty,
OCV, clock skew and detours.

The SRAM clock to output of 240 ps is the Liberty's 218 ps plus 10%, because
the macro's Liberty is typical-only. Select figures that rest on it are
estimates. Hold is closed at SS and FF, with hold buffers at the SRAM pins
at FF. The arbiter's prefix network is built in LVT. SLVT cells are limited
to 35% of the cells of each level.

The core ports have 650 ps outside the block, which leaves 350 ps of the
cycle, or 320 ps after the setup uncertainty, for the pin to reach a flop.
The memory port (450 ps) and the register port (500 ps) leave more.

The fill path from a bank's fill register to the egress register on the far
long edge is about 270 um of wire. It has ample time, and its risk is the
tracks that 270 bits per copy need over the banks, counted under *Routing
and pins*.

Ordering models
---------------

The ordering rules of the memory port, of stores and loads to one line, and
of replays against new requests are checked by two Murphi models, one of the
messages and one of the bank pipeline. They are described, with what they
leave out and what they found, in the Protocol Models document.
