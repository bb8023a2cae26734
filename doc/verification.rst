Verification Plan
=================

Skate-L2C is verified at its ports. A self-checking testbench drives all
eight core ports and the register port, plays the coherent fabric behind the
memory port, and checks every response against a reference model. The model
and the bench are written from the Specification and the Interface
document, not from the RTL, so that a misreading of the specification shows
up as a mismatch instead of being copied into both.

The results of the bench, coverage and mutant checks are in the run record
*Bench, mutants and models*.

Reference model
---------------

The model holds the contents of each line as the cores and the fabric see
them, and predicts each response from the Interface document. It follows
each core's requests to one bank in order, and where the Interface document
leaves an order free it accepts any outcome that the document allows. A
load's data must match the line as it stood at some point between the
request's acceptance and its first beat, taking each line's stores in the
order of their acknowledgements. The model also checks ``dest``, ``tag``,
``beat``, ``ack`` and ``err`` on each beat, the beat order of each load, and
that each accepted request gets one response and no more. The north and south
copies of a fill bus are compared in every cycle, idle ones included, and
their data from the bus's first beat on.

The bench's fabric keeps a copy of memory. It checks the block's side of the
memory port as given in the Interface document, section *Memory port* (a
writeback before a later read of the same line, beats in order, ids that are
not reused while outstanding), returns refills
after random delays with beats of different ids interleaved, and stalls
``mem_req_ready`` and ``mem_wb_ready`` at random. It is reset together with
the block. A flush acknowledgement must come after the last beat of every
writeback of its bank that has already reached the memory port, because the
bank started each of those before the acknowledgement.

The Specification takes the banks' memory requests round robin into the
request FIFO, which the Interface document does not show. The bench checks
it where the ports fix the order: after a miss of bank ``b`` has been sent
alone, one miss to each bank, accepted on one edge from four cores, must
leave on ``mem_req_`` in the bank order ``b+1``, ``b+2``, ``b+3``, ``b``
(modulo 4). The four idle banks raise their requests on the same cycle,
since their pipelines are the same.

Victim choice
~~~~~~~~~~~~~

The specification makes the replacement state a 3-bit tree pseudo-LRU per
set, which chooses only among enabled ways, takes an invalid way first and
is updated by every load and store. It does not say which of several invalid
ways a miss fills, so the bench never knows which way holds a line. It
checks the rules that hold wherever the lines sit:

* A miss evicts nothing while an enabled way of its set is invalid.
* With all four ways enabled and valid, a miss never evicts either of the
  two lines of the set that were used last. The tree points away from the
  line used last, and the line used before it either shares that half or
  is the one its own half points away from.
* With exactly two ways enabled, the tree decides between them by one bit,
  which always points away from the line used last, so the choice is LRU.
* A flush that misses and a reserved opcode leave the order as it was.
* Accesses to one set never change the order of another.

The bench sees a victim as the address of its writeback when the line is
dirty, or as a refill read when a line that must still be cached is loaded
again. For example, after loads of lines 3, 2, 1 and 0 of a full set, a miss
in that set must write back line 3 or line 2.

Testbench runs
--------------

Each run is one set of plusargs. The runs are kept short, because
sign-off repeats them on netlists and for each mutant.

======================== =================================================================
Run                      Covers
======================== =================================================================
``test=workload``        An evenly spread load-hit stream from all eight cores, each
                         request's bank drawn at random, after the lines have been
                         filled. It measures the throughput and gives the activity for
                         power.
``test=latency``         One uncontended load hit per bank, then more uncontended loads
                         to one bank than the queue depth, so that the credits must
                         come back from bypassed commands.
``test=issue_order``     In every bank, with reads answered 300 cycles after their
                         request: a load hit of another set behind a load held by a
                         miss must have its first beat within 12 cycles, and a flush
                         or reserved op behind a load or store held while both miss
                         registers are in use must be answered within 20. The held
                         commands must be answered after the misses. Then, behind a
                         load held by a miss, a store to a resident set, a flush or
                         reserved op to that set and one to another set are
                         accepted on consecutive edges. The last must be answered
                         within one cycle more than alone, since the one ahead of it
                         is held by the store until the store's write.
``test=stores``          Stores with all kinds of mask, including an empty one, stores
                         to both halves of one beat back to back, and loads from other
                         cores after them. The error counters and logs of all four banks
                         must stay at zero.
``test=misses``          Victim choice first, in every bank: two sets filled and used in
                         opposite orders with four ways enabled, then ways 1 and 2 alone
                         in all 64 sets, with one miss per set in rising set order and
                         one in falling order, and a miss after a flush miss and a
                         reserved opcode in one set. Then misses with clean and dirty
                         victims, store misses, two misses to one set on consecutive
                         cycles, misses of all four banks on one cycle, hits that pass
                         a waiting miss, and a read that follows the eviction of the
                         same line.
``test=errors``          Single and double errors injected into data, partial stores
                         over them, eviction of a poisoned dirty line, whose read-out
                         is counted and logged with its beat and word, and its refill
                         with ``mem_rf_err``. A flush that writes back a poisoned
                         line must be answered with ``err``, and the next flush, of a
                         clean line, without it. Then tag parity errors on clean and
                         dirty lines, with the counters and logs read back. A sweep then
                         meets a dirty line with a tag parity error, which must be
                         dropped, counted and logged. In every bank, each of the eight
                         check bits is then flipped in each word position of a beat,
                         and loads must return the stored data with exactly one
                         corrected word per half. Last, about 12,500 loads drive both
                         error counters to saturation, so this run is one of the two
                         longest (about 77,000 cycles).
``test=way_disable``     Way disable while misses into that way are outstanding, the
                         sweep of dirty lines under traffic, clearing a bit during its
                         sweep, and a refused write of all four ways.
``test=writeback``       Flushes of dirty, clean and absent lines while the fabric stalls
                         ``mem_wb_ready``, with the acknowledgement checked against the
                         last writeback beat and a read of the line after it. Each bank
                         in turn then gets the last free line of the writeback buffer
                         while ``mem_wb_ready`` is held low, and its flush must wait.
                         Last, with the buffer full, each bank has a miss whose write
                         request waits for a line and a second miss whose dirty
                         victim waits behind it, while a flush of a third set passes.
                         Both victims must be written back to their own lines.
``test=registers``       Each register's reset value, access type and clearing, and a
                         refill beat with an id that has no outstanding read. A write to
                         ``MEM_STATUS`` then meets a dropped beat that arrives two
                         edges before its first edge, one edge before, on it and one
                         edge after.
``test=reset``           Resets of 6, 1, 2, 3 and 90 cycles in mid-traffic with refills
                         and a writeback burst in flight, ``valid`` held high on all inputs
                         and a refill beat offered through each reset, and an access in
                         the first cycle after the tag clear. Then resets of one, two and
                         three cycles at twelve phases of a load-hit stream, each followed
                         by more misses to every bank than its queue holds.
``test=random +seed=N``  A random mix of all requests from all cores, on a few sets of
                         each bank to force collisions, with register writes and random
                         fabric delays. It runs with up to three seeds, so that the bench
                         stays within twelve runs.
======================== =================================================================

Each counterexample that the Murphi models find becomes a directed case in
one of these runs.

A refill beat for an id with no outstanding read is counted in
``MEM_STATUS`` one edge after it transfers on ``mem_rf_``, as the Interface
document states. A beat that transfers one edge before the first edge of a
write to ``MEM_STATUS`` is therefore counted after the clear, and the
register must read 1 afterwards.

The bench's fabric is reset with the block, and discards transfers at edges
``L+1`` and ``L+2`` as the Interface document requires of the fabric's end,
also when ``rst_n`` is already high again there after a reset of one or two
cycles. The refill beat that it holds through a reset is therefore taken at
``R+71``, and ``MEM_STATUS`` must then read 1 with id 5.

Figures
-------

The bench prints these figures, which sign-off reads with the prefix
``bench_``.

=============================================== =================== ======================
Figure                                          Run                 Target
=============================================== =================== ======================
``hit_lines_per_cycle``                         ``test=workload``   at least 0.9
``hit_latency_bank0`` to ``hit_latency_bank3``  ``test=latency``    at most 9, all equal
=============================================== =================== ======================

The latency is counted as defined in the Interface document, section
*Latency*, from the handshake edge to the edge at which the first beat is
sampled.

Throughput at other queue depths
--------------------------------

The throughput must not depend on ``REQ_QUEUE_DEPTH`` over its range. A
script builds the bench with the depth set to 2, 4 and 8, runs
``test=workload`` on each, and fails unless each depth reaches 0.9 lines per
cycle. It runs outside sign-off, because the sign-off bench is built with the
design as it stands.

Protocol models
---------------

The ordering rules of the memory port and of the bank pipeline are checked by
two Murphi models, one of the messages and one of the pipeline, before the
RTL of those units is written. ``make model`` runs them outside CI. What they
cover, what they leave out and what they found are in the Protocol Models
document.

Sign-off checks
---------------

The installed ``signoff`` command runs the bench on the RTL and on the
netlists, and checks coverage, mutants, equivalence, timing, layout and the
power grid. Its mutant check applies from the first landing whose bench
passes, and its coverage check from RTL freeze. A surviving mutant is
answered with a better test, not an exclusion. A mutant that changes only
what neither the Interface document nor the Specification fixes (a cycle of
miss latency) or nothing at the ports stays listed in the run record with
its reason. Coverage has one exclusion, the default arm of the bank's
register read select, which no address reaches through the top's decode. CI
runs the lock, design and bench checks on each landing, the flow of the bank
through global placement, the early check of both levels and the floorplan
check below.

Our own checks
--------------

These scripts cover what the sign-off command does not measure.

=========================== ===================================================== ==============
Script                      Check                                                 Status
=========================== ===================================================== ==============
scan shift simulation       a pattern through every chain of each level, with the see run records
(``tests/scan``)            inversion at every cell, on the final netlists
four-state reset simulation Icarus with unknown initial state on the whole RTL:   passes, in CI
(``tests/reset4``)          no ready, valid, ack, err, ``dest``, ``tag`` or
                            ``scan_out`` is unknown once the reset has taken
                            effect, through traffic and a second reset
flat timing                 both levels read as netlists with their parasitics,   see run records
(``scripts/flat_sta.tcl``)  linked and timed as one design in both modes at SS
                            and FF
floorplan check             utilization, keep-outs, rows above the bank's band,   bank, in CI
                            pin sides, macro orientation, scan chains traced
                            from port to port, routing layers
clock report                insertion delay and skew of registers, clock gates    every clock
(``scripts/clock_report``)  and macros at each corner                             tree and final
throughput at three depths  as above                                              passes
=========================== ===================================================== ==============

Each of these checks was seen to fail on a bad input: the scan simulation on
a bank netlist with one scan input tied low (``tests/scan/fails.sh``), the
reset simulation with core 3's valid left unknown and with core 5's ingress
reset forced (``make reset4``), the flat timing with a missing SPEF, and the
floorplan check on a bank with a turned SRAM and a moved pin
(``tests/cases/bad_floorplan.tcl``). The floorplan check reads the pending
list: a miss that it names under its key (the bank's utilization) is
reported and does not fail the check.

A check that cannot run, for a missing file or an unread report, fails.

Status
------

All twelve runs pass on the RTL of commit c98b27b, at both levels, with
resets from one cycle up. Coverage is 100% of lines and branches at both
levels (top 1,163 lines and 508 branches, bank 797 and 346). The mutant check
catches 28 of 30 mutants over all modules and 18 of 20 in control logic at the
top, and 29 of 30 and 18 of 20 in the bank. The run record lists the
survivors with their reasons.
The Murphi models have run, and the table above gives the state of our own
scripts. Until the design is signed off, each miss is listed with its figure
among the pending items of sign-off.
