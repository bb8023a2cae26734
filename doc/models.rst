Protocol Models
===============

Two Murphi models check the ordering rules of a bank and of the memory port
before their RTL is written. The memory port model follows the messages
between one bank, the top's buffers and the fabric, and treats any message
that its receiver does not expect as an error. The bank pipeline model
follows one set of a bank cycle by cycle, from the command queue through
lookup, select and the late tag and data writes, together with misses,
refills, replays, writebacks and the way-disable sweep. Both are checked
with Rumur (the Debian package ``rumur``) at the smallest size at which
requests collide. ``make model`` builds and runs them outside CI, and fails
when either finds an error, leaves one of its ``cover`` cases unreached, or
runs past ten minutes.

Each model checks ownership, data, order and deadlock:

=============== ==========================================================================
Property        Check
=============== ==========================================================================
Ownership       A line has at most one valid copy in the bank. Its latest data has at most
                one owner at a time (a dirty copy, a writeback not yet taken by the
                fabric, or else memory).
Data            Every load returns the data of the last store before it (in grant order in
                the pipeline model, in the bank's execution order in the memory port
                model), and every owner holds the latest data. In the pipeline model a
                writeback never reads rows that a refill has overwritten.
Order           A read of a line never reaches the fabric before an older writeback of that
                line. A flush acknowledgement means that memory holds the line.
Deadlock        Once new requests stop, every request can still be answered. The model
                checker reports a state whose only successors are itself.
=============== ==========================================================================

Deadlock is checked by letting the models stop taking new requests at any
point (the rule ``traffic stops``). After that every rule makes progress,
so a state that can only repeat itself while a request is outstanding is a
deadlock. This roughly doubles the states, but it keeps resets and register
writes from hiding a stuck request.

Memory port model
-----------------

``murphi/memory_port.m`` holds one bank with its two miss registers and its
eviction register, the top's writeback buffer, refill buffer and ordered
request queue, and the fabric with its memory. A core request goes into a
single command register, and the bank executes it in one step (a hit, a miss
with its victim, or a flush). The victim is any way that no miss holds, so
pseudo-LRU is one of the choices explored. A dirty victim is copied into the
eviction register and leaves through the top in the order that the bank
made its requests.

Messages move one transfer per rule on ``mem_req_``, ``mem_wb_`` and
``mem_rf_``. The fabric keeps a queue of the requests it has accepted. It
may answer reads in any order, but never ahead of an older write of the
same line whose burst it has not fully received. It commits a line to
memory on the last writeback beat and returns each read in beats that can
interleave with another id. ``rst_n`` clears the bank, the top and the
fabric's end of the port together, while memory keeps its contents.

The receivers check every message. The fabric rejects a read on an id that
is still outstanding, and a writeback beat when no burst is open or when it
belongs to another line. The block rejects a refill beat for an id with no
outstanding read and a refill beat for another line.

======================= ============= =============================================
Parameter               Model         Design
======================= ============= =============================================
Lines                   3, one set    every line of 64 sets
Ways                    2             4
Miss registers          2             2 per bank
Writeback buffer lines  2             8, shared by 4 banks
Beats per line          2             8 on the memory port
Data values             0 and 1       128 bytes
Requests in the bank    3             queue depth plus misses
Fabric request queue    2             not specified
======================= ============= =============================================

The model leaves out the bank's pipeline timing, the command queue (one
command register is enough, since the order among queued commands is the
other model's subject), the other three banks and their share of
``mem_req_``, errors and ``mem_*_err``, tag parity, way disable and the
register port, the reset's lag in cycles, and the transfer from the refill
buffer into the bank, which happens in one step. The read-out of a victim's
rows is folded into the top's acceptance of the writeback. A stored value is
the count of stores to the line modulo 2. This finds any lost or reordered
store on the shortest path to it, but two lost stores would cancel. With
values 0 to 2 the model took 34.0 million states and 651 seconds, so we kept
two values and spent the time on a third outstanding request instead.

Bank pipeline model
-------------------

``murphi/bank_pipeline.m`` holds one set of one bank. Each firing of the rule
``clock`` is one clock edge, and every register is updated from the values
it had before that edge. The crossbar register feeds a two-entry command
queue. A command written into the empty queue can be looked up on the next
edge, which is the bypass of the latency table (command on edge 5, lookup on
edge 6). Counting steps from the lookup edge, a command makes these tag and
data accesses:

=============== ======================== ===================== ===================== =============
Command         Step 0 (lookup)          Step 1 (select)       Step 2                Step 3
=============== ======================== ===================== ===================== =============
load, hit       every tag row and the    beat 1 of the hit     beat 2                beat 3
                beat of every way        way, LRU update
store, hit      as for a load            LRU update            tag write setting     data write of
                                                               dirty (clean line)    the merged row
load or store,  as for a load            miss register and     victim's tag written  none
miss                                     victim by pseudo-LRU  invalid, writeback
                                                               and read queued
flush, hit      as for a load            none                  tag written invalid,  none
                                                               writeback queued
flush, miss     as for a load            waits for its         none                  none
                                         acknowledgement
sweep of way w  as for a load            none                  tag of w invalid,     none
                                                               writeback if dirty
=============== ======================== ===================== ===================== =============

A store merges into the row that it read at lookup, so anything written to
that row before step 3 would be lost. The correct and egress stages only
carry the beat, so the model checks each load beat as it is read.

A miss takes a miss register and its victim at select and invalidates the
victim at once. Its writeback, if the victim was dirty, and its read then
join the bank's request order. The top accepts a writeback when it has a
free buffer line, and the bank then reads the victim's rows out, one row
per cycle. A read is sent only when every older writeback has been read out.
The fabric returns a line only after every buffered writeback of that line
has gone to memory, and the top grants the refill after any number of
cycles. The refill is written in two cycles, with the tag (valid, clean)
written together with the last one, and the miss is then replayed through
lookup. Setting a ``WAY_DISABLE`` bit starts a sweep operation for the way,
which goes through issue like a command.

These holds and priorities decide which operation is issued into lookup on
an edge:

============================ =================================================================
Rule                         As modeled
============================ =================================================================
Same-set hold                Nothing is issued until the command in the pipeline has made its
                             last tag or data access (the table above), which also covers the
                             three beat reads that follow a load's lookup.
Miss-register hold           A command whose line has a miss outstanding waits at the head of
                             the queue until that miss has been replayed.
Miss resources               A load or store waits while no miss register is free or every way
                             of its set is disabled or held by a miss.
One flush waiting            A flush waits while another flush of the bank waits for its
                             acknowledgement.
Refill                       ``rf_req`` is raised only when the pipeline will make no further
                             access, and nothing is issued from then until the tag is written.
Writeback read-out           Starts only when the pipeline will make no further access and no
                             refill is under way, and nothing is issued until the last row.
Priority                     Refill, then read-out, then a replay, then a sweep operation,
                             then the head of the queue.
Sweep start                  The sweep of a way starts only when no miss register holds it.
Flush acknowledgement        Waits until the bank has no writeback left to send and the top
                             holds no line of this bank.
Victim choice                Among the ways that were enabled when the command was looked up
                             and that no miss holds.
============================ =================================================================

======================= ============= =============================================
Parameter               Model         Design
======================= ============= =============================================
Sets                    1             64
Lines                   2             any
Ways                    2, one LRU    4, 3-bit tree pseudo-LRU
                        bit
Miss registers          2             2
Command queue           2             ``REQ_QUEUE_DEPTH``, 2 to 8
Commands in the bank    2             queue depth plus misses
Refill write            2 cycles      8 half-beats
Writeback read-out      2 rows        4 rows
Writeback buffer lines  2             8, shared by 4 banks
Data values             0 and 1       one value per line
======================= ============= =============================================

With one set, the same-set hold lets only one command at a time between
lookup and its last access, so the model cannot show port conflicts or
miss-register races between commands of different sets. A command that is
issued while a command of another set is still in select could find the
last miss register taken, and the RTL must count such commands when it
checks for a free miss register. The model also leaves out the credits and
the arbiter, reset, ECC and poisoning, tag parity and error injection, the
counters and logs, ``wb_ready`` back-pressure during a read-out (the top
takes a row every cycle), and the beats of a line, which share one value. A
store changes the whole line, so a torn load would show as a wrong beat.

An earlier version with three lines took 35.6 million states and 622
seconds, so the model was cut to two lines. Evictions still happen, because pseudo-LRU does not
prefer an empty way.

What we had to decide
---------------------

Writing the models needed these rules, which the Interface document did not
yet give. Each is part of the models as they run.

* A read request leaves the bank only after every older writeback of the
  bank has been read out, and the top sends each bank's requests on
  ``mem_req_`` in the order the bank made them. A read behind a writeback
  whose line is not yet complete waits with it.
* A flush is acknowledged only when the bank holds no writeback that it has
  not yet handed to the top and ``wb_pending`` is low. The bank's own
  writeback counts from the moment it invalidates the line, not from the
  acceptance of ``mreq_write``.
* A victim is chosen among the ways that were enabled at the command's
  lookup.
* A load or store is not issued while no miss register is free or its set
  has no way that is enabled and held by no miss. A flush is not issued
  while another flush waits for its acknowledgement.
* The refill, the writeback read-out and issue share the SRAMs in that order
  of priority, and each of the first two stops issue until it is done.
* The refill writes the tag with its last half-beat, the replay goes ahead of
  sweep operations and new commands, and the miss register is freed when the
  replay is looked up.
* The order of requests to one line is checked. The Interface document says
  both that one core's requests to one bank are answered in order and that a
  hit can be answered while an older miss to another line waits, so the
  order of answers across lines is left to that document to settle.

Counterexamples
---------------

Each rule that the models depend on has a constant in its model. Setting the
constant to false brings back the fault, and ``make model-counterexamples``
checks that each one still gives its error. Each case below becomes a
directed case of the named testbench run.

Fabric keeps a read across reset
  Constant ``FABRIC_RESET`` of the memory port model. Error: the fabric
  sees a read on an id that is still outstanding. Run ``test=reset``.

  1. A load of line A misses in a bank, and its read (id ``{bank, 0}``) is
     accepted on ``mem_req_``.
  2. ``rst_n`` is asserted before any refill beat, and the fabric keeps the
     read.
  3. After the tag clear, a load of line B misses in the same bank and its
     read gets the same id.
  4. The fabric now owes two reads on one id, and A's beats are written as B.

  The bench's fabric is reset with the block, so the case checks that B
  returns B's data and that no beat of A is taken.

Flush acknowledged before its own writeback is accepted
  Constant ``FLUSH_WAITS_OWN_WRITEBACK`` of the memory port model. Error:
  flush acknowledged before memory holds the line. Run ``test=writeback``.

  1. A store to line A misses, is refilled and makes A dirty.
  2. A flush of A hits. The bank invalidates A and asks the top for a
     writeback line, which the top cannot give yet.
  3. ``wb_pending`` is low, because it rises only when ``mreq_write`` is
     accepted, and the flush is acknowledged.
  4. Memory still holds the old data of A.

  On the block, A is made dirty in one bank, the writeback buffer is filled
  by evictions from the other three banks while ``mem_req_ready`` is held
  low, and then A is flushed. That bank's ``wb_pending`` is low, since none
  of the buffered lines is its own. The acknowledgement must follow the last
  writeback beat of A.

Sweep passes an outstanding refill
  Constant ``SWEEP_WAITS_FOR_MISS`` of the bank pipeline model. Error: a
  swept way holds a valid line. Run ``test=way_disable``.

  1. A store to line X misses and is given way 1. Its refill is held back
     by the fabric.
  2. Way 1 is disabled. The sweep looks up way 1, finds it invalid (the
     victim was invalidated at select) and finishes.
  3. The refill writes X into way 1, which lookups now ignore.
  4. The replay of the store misses. If it is taken as a new miss, X is
     refilled into another way, and the stale copy in way 1 reappears when
     the way is enabled again.

  On the block, ways 2 and 3 are disabled, a load of Y misses with its
  refill held back, and then a store to X of the same set misses into the
  other way. The case disables way 0 in one run and way 1 in another,
  releases the refills, enables the way again and loads X, which must
  return the stored data, before and after a flush of X.

Flush acknowledged while an evicted line waits
  Constant ``FLUSH_MISS_WAITS_FOR_WRITEBACK`` of the bank pipeline model,
  which lets a flush that misses be acknowledged at once. Error: flush
  acknowledged before memory holds the line. Run ``test=writeback``.

  1. Only one way of the set is enabled. A store to A misses, is refilled
     and makes A dirty.
  2. ``mem_req_ready`` is held low. A load of B in the same set misses and
     evicts A, whose writeback cannot leave.
  3. A flush of A misses in the bank and is acknowledged at once.
  4. Memory still holds the old data of A.

  The checker's first trace reaches the same fault through a sweep that
  writes A back. We ran the variant once more with register writes switched
  off, and it found the eviction above. The bench case holds
  ``mem_req_ready`` low and checks that the acknowledgement follows the
  eighth beat of A on ``mem_wb_``.

Way disabled between lookup and select
  Constant ``VICTIM_FROM_LOOKUP`` of the bank pipeline model. Error: miss
  without a victim way. Run ``test=way_disable``.

  1. A load of A misses and holds way 0 while its refill is held back.
  2. A load of B in the same set is looked up while way 1 is still enabled.
  3. A write that disables way 1 is acknowledged on that lookup edge.
  4. At select, B has no way that is enabled and free.

  With the rule, B takes way 1 and the sweep of way 1 waits for B. On the
  block, ways 2 and 3 are disabled, and the register write is repeated at
  each offset from zero to six cycles after B's request, for either way.

Run figures
-----------

Both models were run with Rumur 2025.02.02 on four threads, with the
generated C compiled by ``cc -O2 -mcx16``. Each model explores its full state
space with no error and reaches every one of its ``cover`` cases. The times
vary by about a tenth with the load on the machine.

================== =============== ================ ==========
Model              States          Rules fired      Time
================== =============== ================ ==========
memory port        5,196,002       21,105,328       93 s
bank pipeline      4,930,028       13,326,680       50 s
================== =============== ================ ==========

Each counterexample is found in under a second. Its trace is printed without
symmetry reduction, and its length can differ a little from run to run,
because four threads share the search. The lengths below count rule
firings, and clock edges for the pipeline model.

=================================== ======================================= ==============
Constant set to false               Error                                   Trace
=================================== ======================================= ==============
``FABRIC_RESET``                    read id reused while outstanding        10 steps
``FLUSH_WAITS_OWN_WRITEBACK``       flush acknowledged before memory holds  13 steps
                                    the line
``SWEEP_WAITS_FOR_MISS``            a swept way is empty                    13 steps,
                                                                            9 edges
``FLUSH_MISS_WAITS_FOR_WRITEBACK``  flush acknowledged before memory holds  30 steps,
                                    the line                                20 edges
``VICTIM_FROM_LOOKUP``              miss without a victim way               11 steps,
                                                                            6 edges
=================================== ======================================= ==============
