Interface
=========

Skate-L2C has one clock, ``clk``, and one synchronous active-low reset,
``rst_n``. Every port is sampled or driven on the rising edge of ``clk``.
A transfer on a valid/ready port completes on the edge at which both are
sampled high. This document gives every port, register and handshake that
is visible at the block's edge, and the outcome wherever two requests can
meet on one address or resource. The bank partition's own ports are listed
at the end, for the implementation and the bank's timing budgets.

Ports
-----

Core request ports
~~~~~~~~~~~~~~~~~~

There are eight core ports, ``core0_req_`` to ``core7_req_``. Cores 0 to 3
enter on the north edge and cores 4 to 7 on the south edge.

=================== ====== ===== =====================================================
Port                Dir    Width Meaning
=================== ====== ===== =====================================================
``coreN_req_valid`` in     1     request present
``coreN_req_ready`` out    1     block accepts a request on this edge (registered)
``coreN_req_addr``  in     40    physical byte address
``coreN_req_op``    in     2     0 load, 1 store, 2 flush, 3 reserved
``coreN_req_tag``   in     6     returned unchanged with the response
``coreN_req_data``  in     128   store data; byte ``k`` is ``data[8k+7:8k]``
``coreN_req_mask``  in     16    store byte enables; bit ``k`` enables byte ``k``
=================== ====== ===== =====================================================

``data`` and ``mask`` are read only for a store. A store writes at most 16
bytes at the 16-byte aligned address ``addr[39:4]``; ``addr[3:0]`` is
ignored. A load and a flush use the line address ``addr[39:7]`` and ignore
the rest. A store with an all-zero mask is legal and changes no byte.

Fill ports
~~~~~~~~~~

Each bank ``b`` drives one 256-bit fill bus, copied to the north edge
(``fill_nb_``) and the south edge (``fill_sb_``). Both copies carry the same
beat in the same cycle. While ``valid`` is low the other fields are undefined.
There is no ready: cores always accept fill beats.

=================== ====== ===== =====================================================
Port                Dir    Width Meaning
=================== ====== ===== =====================================================
``fill_nb_valid``   out    1     a beat is present in this cycle
``fill_nb_dest``    out    3     core that sent the request
``fill_nb_tag``     out    6     the request's tag
``fill_nb_beat``    out    2     beat number of a load (0 for an acknowledgement)
``fill_nb_ack``     out    1     acknowledgement beat (store, flush, error, reserved)
``fill_nb_err``     out    1     the beat holds an uncorrectable error
``fill_nb_data``    out    256   bytes ``32*beat`` to ``32*beat+31`` of the line
=================== ====== ===== =====================================================

The south copy has the same ports with ``fill_sb_``.

Memory port
~~~~~~~~~~~

The memory port on the east edge connects to the coherent fabric. It has one
ordered request channel and two data channels.

==================== ====== ===== ====================================================
Port                 Dir    Width Meaning
==================== ====== ===== ====================================================
``mem_req_valid``    out    1     line request present
``mem_req_ready``    in     1     fabric accepts the request
``mem_req_write``    out    1     1 for a writeback, 0 for a line read
``mem_req_addr``     out    33    line address, ``[39:7]``
``mem_req_id``       out    3     read id, ``{bank[1:0], miss}``; 0 for a write
``mem_wb_valid``     out    1     writeback beat present
``mem_wb_ready``     in     1     fabric accepts the beat
``mem_wb_data``      out    128   bytes ``16*k`` to ``16*k+15`` of the line, beat ``k``
``mem_wb_last``      out    1     eighth beat of the line
``mem_wb_err``       out    1     the beat holds an uncorrectable word
``mem_rf_valid``     in     1     refill beat present
``mem_rf_ready``     out    1     block accepts the beat
``mem_rf_id``        in     3     id of the read that this beat answers
``mem_rf_data``      in     128   bytes ``16*k`` to ``16*k+15`` of the line, beat ``k``
``mem_rf_last``      in     1     eighth beat of the line
``mem_rf_err``       in     1     the beat holds an uncorrectable word
==================== ====== ===== ====================================================

Register port
~~~~~~~~~~~~~

The register port on the west edge is a request/acknowledge port on ``clk``.

=============== ====== ===== ============================================================
Port            Dir    Width Meaning
=============== ====== ===== ============================================================
``reg_req``     in     1     access requested; held with the fields below until ``reg_ack``
``reg_write``   in     1     1 write, 0 read
``reg_addr``    in     8     register address (one 32-bit register per address)
``reg_wdata``   in     32    write data
``reg_ack``     out    1     one-cycle acknowledgement; completes the access
``reg_rdata``   out    32    read data, valid in the cycle of ``reg_ack``
=============== ====== ===== ============================================================

An access completes on the edge at which ``reg_req`` and ``reg_ack`` are both
high. ``reg_req`` that is still high in the cycle after that edge starts a new
access. The first edge of an access is the first edge at which ``reg_req`` is
sampled high after the previous access has completed. A bank register access
completes three edges after its first edge, and an access to any other address
one edge after it.

Reset and scan
~~~~~~~~~~~~~~

============== ====== ===== ================================================================
Port           Dir    Width Meaning
============== ====== ===== ================================================================
``clk``        in     1     the clock, 1.0 GHz
``rst_n``      in     1     synchronous reset, active low, enters on the west edge
``scan_en``    in     1     scan shift enable; held low in functional operation
``scan_in``    in     24    chain inputs; bank ``b`` owns bits ``4b+3:4b``, the top ``23:16``
``scan_out``   out    24    chain outputs, numbered as ``scan_in``
============== ====== ===== ================================================================

Each chain inverts at every scan flop, because the ASAP7 scan flop has only
an inverted output. The chains are stitched by location in the flow, and the
integration notes give their lengths.

``scan_out`` is defined only while ``scan_en`` is high: in functional
operation it follows the last scan cell of each chain and is not timed
against the 1.0 GHz clock. ``scan_in`` reaches only scan inputs, which
``scan_en`` low deselects, so its value does not matter in functional
operation. Both keep their hold timing in every mode.

Address map
-----------

=========== ==========================================================
Bits        Use
=========== ==========================================================
``[6:0]``   byte in the 128-byte line; ``[6:5]`` is the fill beat and
            ``[4]`` the 16-byte half of that beat
``[8:7]``   bank
``[14:9]``  set (64 sets)
``[39:15]`` tag (25 bits)
=========== ==========================================================

Each bank holds 4 ways of 64 sets, 32 KB. A line is returned on the fill bus
as four 256-bit beats and moves over the memory port as eight 128-bit beats.
Memory beat ``k`` is the half ``k[0]`` of fill beat ``k[2:1]``.

Core requests
-------------

Handshake
~~~~~~~~~

A request transfers on the edge at which ``coreN_req_valid`` and
``coreN_req_ready`` are both high. A request that has not transferred can be
changed or withdrawn. ``ready`` is driven from a register and does not depend
on ``valid`` in the same cycle. Each core port holds up to three requests: one
in its port register and two in its ingress buffer. ``ready`` is high when at
most two of the three places will be taken after the edge, where a request is
counted on every edge at which ``ready`` was high, whether or not ``valid``
was, so that ``ready`` never depends on this cycle's ``valid``. An ingress
entry becomes free on the second edge after its grant. A core whose banks are
not busy can therefore send three requests in every four cycles.

Responses
~~~~~~~~~

Every accepted request gets exactly one response on the fill bus of its bank
(``addr[8:7]``), with ``dest`` set to the core number and ``tag`` to the
request's tag.

============ =============================================================================
Request      Response
============ =============================================================================
load         four beats on consecutive cycles, ``beat`` 0, 1, 2, 3, ``ack`` low.
             ``err`` is set on a beat that holds an uncorrectable 64-bit word; single-bit
             errors are corrected.
store        one beat with ``ack`` set, once the bytes are written into the bank.
             ``err`` is set when a word of the written half was uncorrectable and not
             fully overwritten (the word stays marked uncorrectable), or on a tag
             parity error.
flush        one beat with ``ack`` set, once the line is invalid in the bank and every
             writeback that the bank started before the acknowledgement (of an evicted,
             flushed or swept line, whether or not its request has reached the top) has
             had its last beat accepted on ``mem_wb_``. ``err`` is set on a tag parity
             error, or when the written-back line held an uncorrectable word.
reserved     one beat with ``ack`` and ``err`` set; no state changes.
============ =============================================================================

A load whose lookup finds a tag parity error and no valid hit is answered by
one beat with ``ack`` and ``err`` set instead of four data beats. ``data`` is
zero on every acknowledgement beat.

The flush acknowledgement means that memory has been sent the line. The
fabric must order a later read of that line, from any cluster, after the last
writeback beat that it accepted (see the integration notes).

Latency
~~~~~~~

Latency is counted in clock edges from the edge at which a request's
``valid`` and ``ready`` are sampled high to the first edge at which its
first fill beat's ``valid`` is sampled high. An uncontended load hit has a
latency of exactly 9 cycles, in every bank. A load hit is uncontended when
no other request waits for its bank and the bank's previous request was a
load hit accepted at least four edges earlier. This holds when both are in
one set too, because a load hit writes no tag or data.

==== ========= =================================================================
Edge Stage     Work
==== ========= =================================================================
1    port      request written into the core's port register
2    ingress   request written into the core's ingress buffer
3    grant     the bank's arbiter registers a grant
4    crossbar  granted entry registered beside the bank's pins
5    command   bank command register written (queue entry, or bypass when empty)
6    lookup    four tag rows and beat 0 of all four ways read together
7    select    tag compare, hit way, raw beat registered
8    correct   corrected beat in the bank's fill register
9    egress    beat registered at the north and south fill ports
10   —         first beat sampled by the core
==== ========= =================================================================

Beats 1 to 3 follow on the next three cycles. A bank returns at most one line
every four cycles.

Order and collisions
~~~~~~~~~~~~~~~~~~~~

Each bank has a round-robin arbiter over the eight cores. Both entries of a
core's ingress buffer bid, each to its own bank. When both entries are for one
bank, the older one bids. The bank executes commands in the order that its
arbiter grants them, with the exceptions below, and the outcome of requests
that meet on one address or resource is as follows.

=================================== ===================================================
Case                                Outcome
=================================== ===================================================
Two requests of one core to         Granted in the order the core sent them. For one
one bank                            line they are also executed and answered in that
                                    order; for different lines a younger hit can be
                                    answered while an older miss waits.
Requests of one core to different   Order is free: a younger request can be granted
banks                               and answered before an older one.
Load, store and flush to one line   Executed in grant order. A load granted after a
                                    store returns the stored bytes; a load granted
                                    before it returns the old bytes. A flush granted
                                    before a store leaves the store's data in the bank
                                    (the store refills the line).
Two stores to one 16-byte half, or  Executed in grant order; the second reads the row
to the two halves of one beat       that the first wrote, so both sets of bytes and
                                    the check bits of both halves are kept.
A request to a line that has a      Waits in the bank until the miss has been refilled
miss outstanding                    and its own request replayed, then executes.
Requests to different lines of one  Order is free: a hit can be answered while an
bank                                older miss waits for memory (two misses can be
                                    outstanding in each bank).
Eviction of a line and a later      The writeback request is issued on ``mem_req_``
read of the same line               before the read request. The fabric must return
                                    data that includes the writeback.
Way-disable sweep against traffic   See *Way disable*.
Refill ids                          See *Memory port*.
Register writes during traffic      See *Registers*.
=================================== ===================================================

A bank holds a command while an older command to the same set is between its
lookup and its last tag or data write, so every lookup sees the tags, data and
replacement state that all older commands left.

Memory port
-----------

Requests
~~~~~~~~

``mem_req_`` is one ordered channel for both reads and writebacks. The block
issues a writeback request only when all eight beats of the line are in the
writeback buffer, and sends those beats on ``mem_wb_`` in order 0 to 7 after
the request. The first beat transfers after the edge at which the request
transfers. Once ``mem_req_valid`` or ``mem_wb_valid`` is high, it stays high
with its payload unchanged until the transfer, a reset aside. Writeback bursts
follow each other in the order of their requests. A read request carries the
id ``{bank[1:0], miss}``, where ``miss`` is the bank's miss register (0 or 1).
An id is used by at most one outstanding read. Each bank issues its requests
in the order in which its misses and evictions arise, so a writeback of a line
always precedes a later read of that line. The block can issue further
requests while a writeback burst is being sent.

Refills
~~~~~~~

Refill beats for one id arrive in order 0 to 7, with ``mem_rf_last`` on the
eighth. Beats of different ids can interleave in any order. ``mem_rf_ready``
is high whenever the block is out of reset and its tag clear, since each id
has its own line in the refill buffer. A beat whose id has no outstanding read
is accepted, dropped and counted in ``MEM_STATUS``. A refill beat with
``mem_rf_err`` set is written into the bank with both of its words marked
uncorrectable, and a later load of those bytes returns ``err``.

Writebacks
~~~~~~~~~~

A dirty line that is evicted, flushed or swept is read out and corrected, and
goes into a free line of the eight-line writeback buffer. ``mem_wb_err`` is set
on a beat that holds a word that was uncorrectable in the bank, so memory keeps
the mark.

Reset of the port
~~~~~~~~~~~~~~~~~

``rst_n`` also resets the fabric's end of the memory port. Both ends discard
outstanding reads and any open writeback burst together, so all ids are free
after reset and no beat from before the reset is taken after it.

The block's end of the port takes the reset two edges after ``rst_n`` (see
*Reset*), so a transfer on ``mem_req_``, ``mem_wb_`` or ``mem_rf_`` at edge
``L+1`` or ``L+2`` belongs to the traffic before the reset. The fabric's end
must discard such transfers as the block does, including after a reset of one
or two cycles, when ``rst_n`` is already high again at those edges. A refill
beat that the fabric offered there must be offered again after the tag clear
if it is still to be sent.

Reset
-----

A reset abandons every request in flight. No response for a request accepted
before the reset appears once the reset has taken effect, and the contents of
the cache are lost: after reset every tag is invalid.

Let ``L`` be the first edge at which ``rst_n`` is sampled low, and ``R`` the
first edge at which it is sampled high again. The reset reaches the port
registers one stage ahead of the logic behind them, so no handshake completes
on the edge that clears a buffer.

========================================= ============================================
Ports                                     Timing
========================================= ============================================
``coreN_req_ready``, ``mem_rf_ready``,    last possible transfer at edge ``L+2``, low
``reg_ack``                               from edge ``L+3`` until the tag clear ends
``fill_*_valid``, ``mem_req_valid``,      may still be high at edges ``L+1`` and
``mem_wb_valid``                          ``L+2`` (traffic from before the reset), low
                                          from edge ``L+3`` until the tag clear ends
first transfer after reset                at edge ``R+71``, on the core ports and
                                          ``mem_rf_``
first register access after reset         starts at edge ``R+70`` and completes at
                                          ``R+71`` for ``MEM_STATUS`` and at ``R+73``
                                          for a bank register
========================================= ============================================

A request held valid through the reset is accepted at edge ``R+71``. Between
``R`` and ``R+71`` each bank writes all 64 sets of its four tag SRAMs invalid
with good parity.

The table holds for a reset of any length, one cycle included. After a reset
of one or two cycles, ``rst_n`` is high again at edge ``L+1`` or ``L+2``, but
a transfer on any port at those edges still belongs to the traffic before the
reset and is abandoned. The cores and the fabric must treat it as abandoned
too, since the block has no way to refuse it.

Registers
---------

Map
~~~

Bank ``b`` has registers at ``0x10*b`` to ``0x10*b+5``. Every address not
listed reads as zero, and a write to it has no effect. Bits that a register
does not name read as zero, and every register resets to zero. Every access is
acknowledged.

======== ================ ====== =======================================================
Address  Name             Access Fields
======== ================ ====== =======================================================
+0x0     ``WAY_DISABLE``  RW     ``[3:0]`` way disable bits.
+0x1     ``STATUS``       RW1C   ``[0]`` refused: a write to ``WAY_DISABLE`` was refused
                                 (sticky, write 1 to clear). ``[1]`` sweep active (RO).
                                 ``[7:4]`` ways disabled and swept (RO).
+0x2     ``ERR_COUNT``    RW     ``[15:0]`` corrected words, ``[31:16]`` uncorrectable
                                 events; both saturate; any write clears both.
+0x3     ``ERR_LOG_LINE`` RW     ``[30:0]`` line ``{tag, set}`` of the last uncorrectable
                                 error, ``[31]`` valid; any write clears it. For a
                                 tag parity error the tag is the one read from the
                                 logged way's bad row, so an invalidated row with a
                                 flipped parity bit logs tag 0.
+0x4     ``ERR_LOG_INFO`` RO     ``[7:0]`` syndrome (data) or 0 (tag), ``[9:8]`` way,
                                 ``[11:10]`` beat, ``[13:12]`` word in the beat,
                                 ``[16]`` 1 for a tag parity error. Cleared with
                                 ``ERR_LOG_LINE``. When several ways, or several
                                 words of a beat, are in error, the lowest-numbered
                                 one is logged.
+0x5     ``INJECT``       RW     ``[7:0]`` check-bit flip mask, ``[8]`` word of the half
                                 (0 lower, 1 upper), ``[9]`` target the tag (flip its
                                 parity bit), ``[31]`` armed. A write with ``[31]`` set
                                 arms it; the bank clears ``[31]`` when it has applied it.
0x40     ``MEM_STATUS``   RW     ``[7:0]`` refill beats dropped for an id with no
                                 outstanding read (saturating), ``[10:8]`` id of the last
                                 one; any write clears it.
======== ================ ====== =======================================================

Unlike the bank registers, ``MEM_STATUS`` is cleared on the first edge of a
write access, one edge before ``reg_ack``. The block counts a dropped beat one
edge after the beat transfers on ``mem_rf_``, so a beat that transfers on the
edge before the write's first edge, or later, is counted from zero. The
register then reads 1 after the write.

A refill beat that transfers at edge ``L+1`` or ``L+2`` of a reset is
abandoned with the traffic before the reset and is not counted, whatever the
reset's length (see *Reset of the port*). A beat that the fabric holds through
the reset and offers again is taken at edge ``R+71`` and counted then.

Errors
~~~~~~

Data words are protected by a (72,64) SEC-DED code, one code per 64-bit word.
A corrected word increments the corrected count each time it is read through
the decoder (load beats, store read-modify-write, writeback read-out). An
uncorrectable word increments the uncorrectable count and is logged. A tag row
holds an even parity bit over the tag, valid and dirty bits. A tag parity error
is uncorrectable, because the line may be the only copy of dirty data: the
request that finds it (its lookup has no valid hit and at least one way with
bad parity) is answered with ``err`` on an acknowledgement beat, is not
refilled, and every way of that set with bad parity is invalidated without a
writeback, counted and logged. Victim choice and the sweep treat a way with bad
parity the same way.

A store over an uncorrectable word that does not overwrite all eight of its
bytes writes the word back with its new check bits XORed with the fixed pattern
``0x03``, which the decoder reads as uncorrectable. A refill beat with
``mem_rf_err`` is written with the same pattern on both words.

Error injection
~~~~~~~~~~~~~~~

When ``INJECT[31]`` is set, the bank's next data write (a store, or a refill
half-beat) XORs ``INJECT[7:0]`` into the check bits of the chosen word of the
half that it writes. With ``INJECT[9]`` set, the next tag write instead
flips the tag row's parity bit. The tag writes are a refill, a store that sets
the dirty bit, and an invalidation; the tag clear after reset is not one.
Injection changes only what is stored, so the error shows at the next read.

Way disable
~~~~~~~~~~~

Setting a bit of ``WAY_DISABLE`` stops the bank from choosing that way as a
victim from the second edge of the write access on. The bank then sweeps the
way: for each set it writes a dirty line back and invalidates the way. The
sweep of a way starts only when no miss register holds that way, so a refill
into the way and its replay complete before the sweep. Lookups keep using the
way until its sweep ends; after that, the way is empty and ignored until the
bit is cleared. A request that meets the sweep in one set is ordered with it
like any other command. Clearing a bit stops that way's sweep, if it is
running, and makes the way usable again; lines already invalidated stay
invalid. A write that would disable all four ways is refused: the field keeps
its value and ``STATUS[0]`` is set.

Register writes during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank register is written on the second edge of the access, two edges before
the edge that completes it, and a read returns the value from before that
edge. ``MEM_STATUS`` is written on the first edge (see *Map*). A victim chosen
from the second edge on follows the new ``WAY_DISABLE``. Counters and logs
read at the same time as an error is counted give either the old or the new
value.

Bank partition ports
--------------------

``l2c_bank`` is one bank. Its pins face the spine. The top drives its command
port from the crossbar register, takes its fill register into the egress
registers, and connects it to the shared memory-port logic and register block.
The line address ``line`` is ``{addr[39:15], addr[14:9]}`` (31 bits); the top
adds the bank bits.

=================== ====== ===== =============================================================
Port                Dir    Width Meaning
=================== ====== ===== =============================================================
``clk``             in     1     clock
``rst_n``           in     1     reset from the top's reset pipeline, active low, one cycle
                                 or longer
``scan_en``         in     1     scan enable
``scan_in``         in     4     chain inputs
``scan_out``        out    4     chain outputs (low until insertion)
``init_done``       out    1     tag clear finished; low during reset
``cmd_valid``       in     1     command from the crossbar register
``cmd_op``          in     2     opcode
``cmd_core``        in     3     requesting core
``cmd_tag``         in     6     request tag
``cmd_line``        in     31    line address ``{tag, set}``
``cmd_beat``        in     2     ``addr[6:5]``
``cmd_half``        in     1     ``addr[4]``
``cmd_data``        in     128   store data
``cmd_mask``        in     16    store byte enables
``cmd_credit``      out    1     one pulse for each command that leaves the command stage
``fill_valid``      out    1     response beat (core-visible)
``fill_dest``       out    3
``fill_tag``        out    6
``fill_beat``       out    2
``fill_ack``        out    1
``fill_err``        out    1
``fill_data``       out    256   response data, or a writeback row while ``wb_valid``
``wb_valid``        out    1     ``fill_data`` holds a corrected writeback row
``wb_ready``        in     1     the top has taken the row (both halves)
``wb_err``          out    2     uncorrectable word in the row's half 0, half 1
``mreq_valid``      out    1     memory request
``mreq_ready``      in     1     accepted (for a write: a writeback line is allocated)
``mreq_write``      out    1     1 writeback, 0 read
``mreq_line``       out    31    line address
``mreq_miss``       out    1     miss register of a read
``wb_pending``      in     1     a writeback line of this bank is not yet fully sent
``rf_avail``        in     2     the refill of miss 0 or 1 is complete in the top's buffer
``rf_req``          out    1     the bank is ready to take a refill line
``rf_req_miss``     out    1     which miss
``rf_valid``        in     1     refill half-beat for the requested miss
``rf_beat``         in     3     memory beat number, 0 to 7
``rf_data``         in     128   refill data
``rf_err``          in     1     the beat carried ``mem_rf_err``
``csr_req``         in     1     register access, held until ``csr_ack``
``csr_write``       in     1
``csr_addr``        in     3     register index within the bank (0 to 5)
``csr_wdata``       in     32
``csr_ack``         out    1     one-cycle acknowledgement
``csr_rdata``       out    32    valid with ``csr_ack``
=================== ====== ===== =============================================================

Command and credit
~~~~~~~~~~~~~~~~~~

``cmd_valid`` carries one command per cycle, with no ready. The top holds a
credit counter per bank that starts at ``REQ_QUEUE_DEPTH`` (after reset), takes
one credit for each grant and gets one back for each ``cmd_credit`` pulse. The
bank pulses ``cmd_credit`` once for every command that leaves its command stage
into lookup, whether it was queued or bypassed, so the queue never overflows.

Writeback rows
~~~~~~~~~~~~~~

The bank first sends ``mreq_write`` with the victim's line. Once it is accepted,
the bank reads the line's four rows one at a time, corrects them, and presents
each in its fill register with ``wb_valid`` high and ``fill_valid`` low. The top
writes the row's half 0 and half 1 as memory beats ``2r`` and ``2r+1`` and
raises ``wb_ready`` in the cycle it writes half 1. The bank holds the row until
then. A bank has at most one writeback open at a time. ``wb_pending`` is high
from the edge that accepts the ``mreq_write`` until the last beat of every
writeback line of that bank has been accepted on ``mem_wb_``. A flush is
acknowledged only when ``wb_pending`` is low and the bank holds no writeback
request still waiting for ``mreq_ready``.

Refill lines
~~~~~~~~~~~~

``rf_avail[m]`` rises when all eight beats of miss ``m``'s refill are in the
top's refill buffer. The bank raises ``rf_req`` with ``rf_req_miss`` only when
no command of its own will use its SRAMs from the next cycle until the refill
is written, and holds it until the first ``rf_valid``. The top grants one bank
at a time and then drives ``rf_valid`` for eight consecutive cycles with
``rf_beat`` 0 to 7. The bank writes each half-beat into the data SRAM of that
half in the miss's way, and the check bits of both halves when half 1 arrives.
``rf_avail[m]`` falls on the edge of the first ``rf_valid``.

Register access
~~~~~~~~~~~~~~~

The top decodes ``reg_addr`` and passes a bank register access to that bank on
``csr_``; ``csr_addr`` is ``reg_addr[2:0]``. ``csr_ack`` completes it, and the
top then acknowledges on ``reg_``.
