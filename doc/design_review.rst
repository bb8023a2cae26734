Design Review
=============

The plan of Skate-L2C was reviewed before any design work, by reading it
against the requirements alone. The review worked concrete cases through
it (ordinary operation, limits, errors and mode changes, and the budgets),
recomputed its figures, and kept only faults that it could show with a
failing case. Every fix below is in the Specification and the Interface
document.

The last column names the testbench run by its plusargs, or the flow run,
that covers the case, and its result at the current commit. The RTL changed
twice after freeze, in commit 651134f, which fixed the reset of one cycle,
and in commit e846a0a, which takes the top's stretched reset from a flop.
The bench last changed in commit 6310b49. At commit a952a9f, which has that
RTL and bench, the bench check of the sign-off command (``--only bench``)
passed all eleven runs in both the top's and the bank's configuration, and
the throughput script passed at all three depths. The gate-level and layout
results are those of the sign-off runs of record, B29 for the bank and T32
for the top, which were built from the same RTL and ran the same bench. Both
passed every run of the bench and of the gate-level simulation of the
synthesized and final netlists (22 of 22). The top's flow has changed since
T32, and no run of the changed flow has a sign-off record yet. Misses that
are still open are rows of ``signoff/pending``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The arbiters saw only the oldest entry of each ingress buffer. With
       random banks a bank idles whenever no oldest entry points at it, and
       cycle models gave 0.87 lines per cycle at a queue depth of 2, 0.90 at
       4 and 0.93 at 8. The target then depends on the depth and fails at 2.
     - serious
     - Both ingress entries bid, each to its own bank, and the crossbar
       selects 16:1. The models then give 0.91 to 0.95 over depths 2 to 8.
     - ``test=workload``, and the throughput script at depths 2, 4 and 8.
       Passes at a952a9f: 0.960 lines per cycle at depth 8, and 0.918,
       0.937 and 0.960 at depths 2, 4 and 8.
   * - R2
     - Bank 1 misses on line A with id 2 and ``rst_n`` falls. After the tag
       clear a miss on line B reuses id 2, and A's late beats are written as
       B and returned without ``err``. A write burst cut after 3 of 8 beats
       leaves the fabric taking 5 beats of the next line.
     - serious
     - ``rst_n`` also resets the fabric's end of the memory port. A refill
       beat for an id with no outstanding read is dropped and logged.
     - ``test=reset`` (refills and a write burst in flight, the bench's
       fabric reset with the block, resets of 1, 2, 3, 6 and 90 cycles, and
       a request held through each reset, which must be accepted in the
       first cycle after the tag clear). Passes. A refill beat offered
       through each reset must then be counted in ``MEM_STATUS``. After a
       two-cycle reset it first read 0, because the bench's fabric left
       reset at edge ``L+2`` and counted a beat that the block drops with
       the traffic before the reset. The Interface document (section
       *Reset of the port*) now gives the fabric's end the same rule, the
       fabric model follows it, and the check passes.
   * - R3
     - A double error in one word of a half, then a store to the other word.
       The store recomputes the codes over the bad word, and a later load
       returns wrong data without ``err``. A single error is re-encoded the
       same way.
     - serious
     - The half is corrected before the merge. A word that stays
       uncorrectable is written with the poison pattern on its code, and the
       store's acknowledgement carries ``err``. Refill beats with
       ``mem_rf_err`` are written poisoned.
     - ``test=errors`` (single and double errors, partial stores over them,
       then loads). Passes.
   * - R4
     - A dirty line with a double error is evicted. ``mem_wb_`` had no error
       bit, so memory keeps the bad data as good and a later refill returns
       it clean.
     - serious
     - ``mem_wb_err`` on every beat, with one error flag per writeback
       buffer beat in flops.
     - ``test=errors`` (eviction of a poisoned dirty line, the bench's
       fabric checks ``err`` and returns it with ``mem_rf_err``, then a
       load). Passes.
   * - R5
     - A tag parity flip is injected on the write that sets dirty. A later
       load takes the way as a miss, refills old data and returns it without
       ``err``, while the dirty copy stays in the bank.
     - serious
     - A tag parity error is uncorrectable. The request gets ``err``, is not
       refilled, and the line is invalidated without a writeback, counted
       and logged. Victim choice and the sweep follow the same rule.
     - ``test=errors`` (parity injection on a dirty line, then a load and a
       store to it). Passes.
   * - R6
     - Way slices in a row with the logic band on the 120 um edge. About
       1,300 nets of ways 1 to 3 must cross 36 um of free height, because
       the SRAMs block M1 to M4 and M5 runs the other way.
     - serious
     - The top's logic became a horizontal spine between the north and south
       banks. Each bank's band runs along its inner long edge under the way
       slices, so each way's nets run straight down its own slice.
     - Bank placement and global route with no overflow, with the congestion
       map and layout picture in the run records. Passes. The bank's global
       route has no overflow in routable gcells (B22, whose route B24 and
       B29 continue), and neither has the top's (T30 and T32, where T29 had
       2). The detailed routers leave no violation in B29 or T32, and
       routing, drc and LVS pass in both sign-off runs.
   * - R7
     - The arbitration estimate of 600 ps left out the 76 ps clock to output
       and took 20 ps per carry stage. A ripple of 16 AO21 stages is about
       970 ps in LVT and fails in RVT.
     - minor
     - Carries by a four-level parallel-prefix network in LVT, with the
       arbiters at the spine center to cut the wire to about 330 um. Budget
       800 ps.
     - Placed timing of the ingress-to-grant paths at SS. Passed in the
       placed top of T21 with 463.3 ps of path against the 800 ps budget
       (T3 had about 570 ps). The arbiters' RTL has not changed since, but
       no later run measured these paths on their own. T32's sign-off
       misses setup at SS by up to 62.7 ps on 322 endpoints (pending,
       ``l2c:slack:*``). Its worst path runs from ``drop_id`` to the
       register block's drop counter, and its record does not say whether
       a grant register is among the other endpoints.
   * - R8
     - Stores to ``0x1000`` and ``0x1010`` are the two halves of one beat and
       share an ECC row. An interlock on the 16-byte address lets the second
       read the row before the first writes it, and the check bits go stale.
     - minor
     - The interlock compares way, set and beat. The same-set hold of the
       bank covers it.
     - ``test=stores`` (back-to-back stores to both halves of one beat, then
       a load). Passes.
   * - R9
     - Two misses in one set pick the same way, because the replacement
       state changed only on a fill. The second refill overwrites the first
       line.
     - minor
     - A victim is never a way that an outstanding miss holds, and the
       replacement state is updated when the victim is chosen.
     - ``test=misses`` (two misses to one set on consecutive cycles).
       Passes.
   * - R10
     - Credits came back only when a queue entry left. A bypassed command
       never enters the queue, so four uncontended loads used up a depth of
       4 and the fifth was never granted.
     - minor
     - A credit is returned for every command that leaves the command stage.
     - ``test=latency`` (more uncontended loads to one bank than the queue
       depth). Passes.
   * - R11
     - A bank of 235 x 120 um gives 56.7%, not 54%. The heights added to 272
       um, not 270, and 120 um is not a whole number of rows.
     - minor
     - Bank about 260 x 114 um (422 rows) and die about 542 x 278 um, sized
       again at the first synthesis.
     - Utilization from the floorplan check on the placed bank, and the
       sign-off goals. Fails. The bank is at 49.2% routed (B29) against
       54%, because its logic band needs 38 um to route, and three
       floorplans at 54% left overflow at global route. The die of
       583.5 x 311.0 um (181,469 um2) exceeds its bound of 164,500 um2 for
       the same reason, and T32's sign-off fails that goal. Both are
       pending (``l2c_bank_utilization``, ``l2c:goals:die_area_um2``). The
       floorplan check passes in CI only because it finds the utilization
       miss under that pending row. CI passed in a clean clone of commit
       a952a9f.
   * - R12
     - A registered ``ready`` stays high for a cycle into reset, so a
       handshake on the edge that clears the buffer is accepted and lost.
     - minor
     - The ``ready`` and ``reg_ack`` flops take reset one stage ahead, and
       the Interface document gives each port's lag. Each stage stays in
       reset until the stages that it reads have been cleared, so the lags
       hold for a reset of one cycle too.
     - ``test=reset`` (resets of 1, 2, 3, 6 and 90 cycles with ``valid``
       high on every input port, and resets of 1 to 3 cycles at several
       phases of a load-hit stream). Passes, also on the synthesized and
       final netlists of B29 and T32. A reset of one cycle failed on
       f986b8f (every ``ready`` high at edge ``L+6``) and passes since
       651134f. Commit e846a0a keeps that function and takes the top's
       stretched reset from a flop.
   * - R13
     - A refused way-disable write (all four ways) is acknowledged like one
       that was done.
     - minor
     - The field is left unchanged and a sticky status bit is set.
     - ``test=registers``. Passes.
   * - R14
     - With ``scan_en`` held constant in both modes, its own network and the
       capture paths are not timed.
     - minor
     - In the ``shift`` mode ``scan_en`` is timed as an input with the shift
       budget.
     - Sign-off timing in the ``shift`` mode. The bank's full sign-off run
       of B12 missed hold by 25.6 ps on 11 endpoints from ``scan_en``,
       which the flow left untimed. The flow now gives ``scan_en`` a
       minimum input delay, and B29 passes setup and hold in the ``shift``
       mode at every corner (at least +4,809 ps and +6.3 ps). T32 passes
       setup in the ``shift`` mode (+1,950 ps at SS) and misses hold there
       by up to 11.9 ps at FF on 15 endpoints. These are the ``func``
       mode's hold misses, on the same endpoints and by the same amounts,
       from ingress and fill registers into the entry registers (pending,
       ``l2c:slack:*``).
   * - R15
     - It was held that the platform ships usable simulation models of
       ``fakeram7_64x28`` and ``fakeregfile_64x64``.
     - rejected
     - No change. The 64x28 model is an empty module, the 64x64 model has
       single-port pins unlike its LEF, and the ``fakeram`` models OR each
       write into the old row. LEF and Liberty are used as shipped, and only
       the simulation models are our own.
     - The bench and gate-level simulation with our SRAM models. Passes.
       The bench passes at a952a9f, and the gate-level simulation of the
       synthesized and final netlists passes 22 of 22 in B29 and in T32.

The reviewers found these parts of the plan sound:

* the 8-cycle hit latency, equal for every bank
* the ceiling of 1.0 line per cycle
* the carry-chain equations and the two-pass wraparound, with a one-hot
  token after reset
* the field widths and SRAM geometries
* the macro areas (12,992 um2 per bank and 936 um2 at the top)
* the pins per edge against the M5 and M7 tracks
* the 320 ps from pin to flop
* the split of the IR limit between the levels
* the fill-bus and select-path estimates
* hold buffering at the SRAM pins at FF

The plan's spare cycle was later spent on a port register at each core's
pins, so the hit latency is now 9 cycles in every bank (Specification,
section *Load-hit pipeline*), and ``test=latency`` measures 9 in each.

Second review
-------------

A second reading of the plan against the requirements found two more cases
in the way-disable sweep and the flush.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A way-disable sweep passes a set while a refill into that way of the
       set is still outstanding. The refill then lands after the sweep has
       finished, and lookups that ignore the way leave a stale second copy
       of the line in it.
     - serious
     - The sweep of a way starts only when no miss register holds that way,
       and lookups keep using the way until its sweep ends.
     - ``test=way_disable``, and the bank pipeline model of the Protocol
       Models document. ``test=way_disable`` passes. The model ran with no
       error and gives the counterexample with the rule off (Protocol
       Models document, section *Run figures*). The models have not changed
       since that run, and they were not run again at the current commit.
   * - S2
     - A flush is acknowledged while the dirty line is still in the
       writeback buffer. A read of the line from another cluster reaches
       memory first and gets the old data.
     - serious
     - The acknowledgement waits until every writeback of that bank buffered
       before it has had its last beat accepted on ``mem_wb_``. The fabric
       must order later reads of the line after that beat.
     - ``test=writeback``, and the memory port model of the Protocol
       Models document. ``test=writeback`` passes. The model ran with no
       error and gives the counterexample with the rule off (Protocol
       Models document, section *Run figures*). It was not run again at
       the current commit.
