Bench, mutants and models
=========================

Bench
-----

``signoff run signoff/l2c.toml --only lock,design,bench,mutants`` (commit of
this record's landing, the same RTL and bench as the README's figures)
passed the bench in 27 s for all eleven runs. The figures it recorded:

=============================== =======
Figure                          Value
=============================== =======
``bench_hit_lines_per_cycle``   0.948
``bench_hit_latency_bank0``     8
``bench_hit_latency_bank1``     8
``bench_hit_latency_bank2``     8
``bench_hit_latency_bank3``     8
=============================== =======

With the port register stage and the tests of the next section, the bench
recorded 0.960 lines per cycle and a hit latency of 9 cycles in every bank.
The eleven runs took 3.7 s of simulation and the whole check 28 s.

The first run of the bench on the complete RTL failed ``test=stores``: a
reserved opcode was answered before an older store from the same core to the
same line whose refill was held back. The bank skipped its same-set hold for
opcode 3. The fix (commit f7de388) holds opcode 3 like any command. The same
first run also showed that the bank's queue depth did not follow the package
constant, so depth 8 answered requests twice; the bank's parameter now
defaults to ``l2c_pkg::REQ_QUEUE_DEPTH``.

Mutants
-------

The first mutant run stopped before drawing any mutant::

    error run: with no mutant on, run test=errors of l2c_tb does not pass on
    the RTL as Yosys reads it: BENCH FAIL, after: error at edge 1073:
    register 24 reads 0000383e, expected 00003881 (bits 00013fff)

The mutant check writes the RTL back to Verilog through Yosys's JSON,
``pmuxtree`` and ``bwmuxmap``. The pipeline's injection into the check byte
of one word was a variable part-select::

    codes_marked[8*inject_word +: 8] = codes_marked[8*inject_word +: 8] ^ inject_mask;

Yosys turns it into a ``$shiftx`` and writes it as an indexed select with a
negative base when ``inject_word`` is 1 (``x[$signed(-8) +: 16]`` of an 8-bit
``x``). Verilator 5.046 reads that select as if the base were 0. A two-line
test prints ``005a`` where Icarus prints ``5axx``. The upper word of a half
was then stored with a zero check byte, so the logged syndrome was the code
of random data. Only ``test=errors`` injects into an upper word, and the
sources, like Yosys's reading of them written back with ``write_verilog``,
passed every run. Until the fix, ``l2c_bank_pipeline`` was kept out of the
draw. The RTL now gates the mask into each word's check byte by that word's
own select, with no variable part-select, and the keep is removed.

With the pipeline back, the draw changed. ``signoff run
signoff/l2c.toml --only lock,design,bench,mutants -j 4`` on the RTL of the
port register stage gave these figures before and after the tests below:

============================== ========== ==========
Draw                           Before     After
============================== ========== ==========
All modules (26 of 30 needed)  23 of 30   27 of 30
Control logic (14 of 20)       15 of 20   18 of 20
============================== ========== ==========

One more control mutant (106, ``issue_pipe`` stuck at 1 for the flush row
flag) was proved equivalent in both runs. The check took 581 s before and
457 s after. The runs' own simulation time grew from 3.1 s to 3.7 s, mostly
in ``test=misses``, which went from 5,974 to 22,199 cycles. The "after" run
does not include the ``MEM_STATUS`` case of ``test=registers`` described
below. That case fails on the RTL, and the check needs every run to pass
with no mutant on.

Commit c55c798 rewrote the crossbar's per-column select, which moved the
draw, because it follows the text of each expression. ``signoff run
signoff/l2c.toml --only mutants`` on that commit caught 26 of 30 and 18 of
20. The earlier 28 and 29 (both in ``l2c_bank_plru``) are now 27 and 28, and
the numbers in this section are those of the new draw. One new mutant
survived::

    29 (all): rtl/l2c_bank_pipeline.sv:793: 'select_kind == KIND_LOOKUP'
    stuck at 1, in the logic of u_bank2.u_pipeline.select_guard

With it on, bank 2's set interlock counts every command in select except a
reserved opcode, not only a lookup or a sweep. A command is then also held
while a load's beat, a writeback row read or a flush acknowledgement of its
set is in select. A held command does the same work later, and only a
command to another set can pass it, where the order is free. We ran the
eleven runs with it on. Every run passes, and eight end
at a different edge:

========================== ========== ==========
Run                        RTL        Mutant 29
========================== ========== ==========
``test=workload``          9,253      9,257
``test=stores``            2,098      2,100
``test=misses``            22,199     22,415
``test=way_disable``       6,631      6,911
``test=registers``         7,328      7,456
``test=reset``             4,415      4,466
``test=random,seed=1``     13,928     13,894
``test=random,seed=2``     14,130     13,831
========================== ========== ==========

The workload returned 0.959 lines per cycle, against 0.960 on the RTL.

The delay does break a stated latency. Take two load hits to different lines
of one set, from two cores, the second accepted four edges after the first.
On the RTL the second one's first beat follows the first one's beat 3 on the
fill bus, 9 cycles after it was accepted. It meets no other request at the
arbiter, and a load hit writes no tag or data, so the set hold of the
Interface document does not apply. It is an uncontended hit, which the
document gives exactly 9 cycles. With mutant 29 on, it waits while the first
load's beats 2 and 3 pass through select and takes 11 cycles, or 10 when the
two are five edges apart.

``test=latency`` now sends such a pair to every bank, 4, 5 and 6 edges
apart, after its single hits, and checks both hits against the bank's
latency. The run grew from 1,153 to 1,618 cycles. It passes on the RTL and
fails with mutant 29 on::

    error at edge 1433: bank 2: second of two hits 4 edges apart in one set has latency 11, not 9
    error at edge 1468: bank 2: second of two hits 5 edges apart in one set has latency 10, not 9
    BENCH FAIL

``signoff run signoff/l2c.toml --only lock,design,bench,coverage,mutants -j
4`` with the new case passed every check it ran:

================================ ============== ==============
Figure                           c55c798        New case
================================ ============== ==============
All modules (26 of 30 needed)    26 of 30       27 of 30
Control logic (14 of 20)         18 of 20       18 of 20
Lines, branches                  100%, 100%     100%, 100%
Simulation of the eleven runs    3.9 s          3.9 s
================================ ============== ==============

Commit f986b8f then chose the writeback beat per half of the die. The same
command on 7b1ff18 (the new case with that change) drew the same
mutants, caught 27 of 30 and 18 of 20, and left the same five survivors,
with 104 now at line 187 of ``l2c_writeback.sv``.

Mutant 106 was again proved equivalent. The mutant check took 508 s.

Eight survivors are now caught:

======= ========================================== =================== ==================================================
Mutant  Place and change                           Caught by           Check that fails
======= ========================================== =================== ==================================================
4       ``l2c_bank_plru.sv:51``, set 45 also       ``test=misses``     ways 1 and 2 alone in all 64 sets, one miss per
        takes the updates of set 44                                    set in rising order, then in falling order; each
                                                                       miss must write back the older line of its set
100     ``l2c_bank_plru.sv:51``, set 50 takes      ``test=misses``     the same
        every update of the bank
27      ``l2c_bank_plru.sv:25``, way 1 never       ``test=misses``     the same, since way 0 is disabled
        chosen while way 0 is disabled
97      ``l2c_bank_pipeline.sv:840``, replacement  ``test=misses``     after loads of lines 3, 2, 1 and 0 of a full set,
        state updated in every cycle                                   the miss must write back line 3 or 2
9       ``l2c_ecc_decode.sv:40``, bank 1, word 2:  ``test=errors``     a flip of check bit 6 in word 2 must be corrected
        data bit 36 flipped whenever syndrome                          without touching the data
        bit 7 is clear and bit 6 set
13      ``l2c_ecc_encode.sv:22``, bank 1, word 3:  ``test=stores``     clean data must leave every bank's error counters
        data bit 0 left out of check bit 2 in                          at zero (bank 1's ``ERR_COUNT`` read 0x4c)
        the decoder
91      ``l2c_bank_pipeline.sv:666``, a write-     ``test=errors``     the read-out of a dirty line with an uncorrectable
        back read-out logged with the beat of                          word in beat 2 must log beat 2
        the queue head                                                 (``ERR_LOG_INFO`` read 0x3011, not 0x3811)
29      ``l2c_bank_pipeline.sv:793``, bank 2:      ``test=latency``    two hits to one set, 4 or 5 edges apart, must both
        set interlock held by every command in                         take the bank's hit latency of 9 cycles
        select, not only a lookup or a sweep
======= ========================================== =================== ==================================================

Mutants 4 and 100 each change one set of 64, so the victim test covers every
set. Each pass of misses fills the same way in every set, so a set whose
order was moved by another set's access evicts its newer line, and the
falling pass catches aliasing from a higher set onto a lower one.

Five survivors are left. For 8, 28, 104 and 105 we ran the eleven runs on the
mutated design with each of them on. With 8, 28 or 104, every run passes
with exactly the cycle count of the unchanged design. With 105, every run
passes, and five runs end between 347 cycles earlier and 140 cycles later.

======= ================================ ==========================================================
Mutant  Place and change                 Why it stays
======= ================================ ==========================================================
1       ``l2c_mem_request.sv:81``,       Only the order between banks on ``mem_req_`` changes,
        round-robin state of the memory  which the Interface document leaves free. Each bank's own
        request arbiter stuck            order is kept.
8       ``l2c_bank.sv:187``, flush guard From the edge that accepts a write request the bank reads
        set on a waiting write request   the victim's rows, which holds the flush acknowledgement
        instead of an accepted one       without the guard. While the request waits,
                                         ``mreq_write_busy`` holds it already.
28      ``l2c_bank_plru.sv:50``, reset   Bit 2 is read only when ways 2 and 3 are both enabled and
        value of bit 2 of a set's state  valid, and the refill that made either of them valid wrote
        stuck at 1                       the bit, so its reset value is never read.
104     ``l2c_writeback.sv:187``, stage  The address is used only while ``stage_valid_q`` is set,
        address loaded while idle        and then it was loaded on the same edge in both forms.
105     ``l2c_bank_pipeline.sv:470``,    The refill is requested one cycle earlier, while the last
        select stage left out of         command is still in select. That command's write is done
        ``pipeline_idle``                before the first refill write, so only the miss latency
                                         changes, and none is specified.
======= ================================ ==========================================================

An earlier survivor, address bit 27 of bank 0's command stuck at zero, is
caught since the random runs draw their tags over all 25 bits.

Bank mutants
------------

The bank's own configuration draws its mutants from ``l2c_bank`` alone and
runs them through the whole bench, with the bank placed four times as
``u_bank0`` to ``u_bank3``. ``signoff run signoff/l2c_bank.toml`` on the
current RTL caught 25 of 30 over all modules (83.3%, against the bar of
85%) and 18 of 20 in control logic. The survivors were three in the SEC-DED
decoder, a flush guard (5), the replay flag of the select stage (27), the
refill's idle test (101) and the reset of ``cmd_credit`` (102).

The three decoder mutants each take one data bit out of correction in one
word position: bit 38 of word 2 (1), bit 60 of word 2 (31) and bit 58 of
word 0 (28, which also turns the even pattern ``0xf3`` into a correction of
that bit). The bench could not see them, because injection flips only check
bits, and it had only tried one and two flipped bits. A data bit cannot be
flipped from the ports. A check-bit pattern equal to that bit's column of the
code, however, makes the decoder invert the bit, which is what a single-bit
error in it would look like. The code is not listed in the documents, so the
test does not name the columns. It relies only on what a SEC-DED code with
odd-weight columns must do.

``test=errors`` now injects every pattern of two or more bits (247 of them)
into each of the four word positions of a beat and loads the line after each
set of four stores. Every even pattern must give ``err``. An odd pattern may
give ``err`` with the count of uncorrectable events, or no ``err`` with
exactly one data bit changed and the corrected count. Over all patterns, each
of the 64 data bits of each position must be inverted exactly once, since
otherwise a single-bit error in that bit would not be corrected. The run grew
from 55,070 to 76,951 cycles. It passes on the RTL and fails with each
mutant on::

    mutant 1:  word position 2: no check-bit pattern inverts data bits 0000004000000000, so their errors are not corrected
    mutant 28: check-bit pattern 000000f3 in word position 0 read without err, with 1 data bits changed
    mutant 31: word position 2: no check-bit pattern inverts data bits 1000000000000000, so their errors are not corrected

Mutant 102 leaves ``cmd_credit`` out of the reset of the bank's port flops.
The bank's queue and pipeline take the reset one edge later, so a command
that leaves the command stage on that edge still returns a credit. The top's
arbiter is held in reset for as many edges as ``rst_n`` was low. After a
reset of two cycles it is already counting again when that pulse arrives, so
it starts with one credit more than the queue holds. ``test=reset`` held
``rst_n`` low for six cycles, which hides it. The run now ends with twelve
resets of two cycles, each one edge later in a load-hit stream, and each
followed by 16 misses to every bank with a refill delay of 200 cycles, so
that every queue fills. With 102 on, a queue takes a ninth command and the
bench sees a response that does not belong to any request::

    error at edge 20866: fill bus 3: beat for core 5 tag 52, which has no request outstanding
    BENCH FAIL

It also fails with three other simulator seeds, and passes on the RTL. The
run grew from 4,415 to 38,694 cycles.

Three survivors stay. We ran the eleven runs with each of them on. With 5
and 27 on, every run passes and ends at exactly the same edge as on the RTL.
With 101 on, every run passes, and only ``test=way_disable`` ends at a
different edge (6,775 against 6,631).

======= ================================ ==========================================================
Mutant  Place and change                 Why it stays
======= ================================ ==========================================================
5       ``l2c_bank.sv:187``, flush guard Equivalent in the block. The top's memory request arbiter
        set by ``mreq_ready`` and        offers ``mreq_ready`` only to a bank whose ``mreq_valid``
        ``mreq_write`` without           it saw on the cycle before, and the bank holds
        ``mreq_valid``                   ``mreq_valid`` until it is accepted. The top clears the
                                         offer one edge before the bank's reset clears
                                         ``mreq_valid``. The bank alone cannot be proved, because
                                         its ``mreq_ready`` is a free input there.
27      ``l2c_bank_pipeline.sv:759``,    Equivalent. The flag is read only together with
        ``select_replay`` inverted on    ``select_valid``, which is set exactly on the edges that
        every idle cycle                 load the flag from the lookup stage.
101     ``l2c_bank_pipeline.sv:470``,    The refill is requested one cycle earlier, while a row
        lookup stage left out of         read, a beat or an acknowledgement is in lookup. None of
        ``pipeline_idle``                these writes an SRAM after lookup, and the first refill
                                         write comes at least four edges after ``rf_req``. Only
                                         the miss latency changes, and none is specified.
======= ================================ ==========================================================

Both configurations were then run again with the new tests, with
``--only lock,design,bench,coverage,mutants -j 4``. Both bars of the mutant
check were met at both levels, and every other check passed. The bank's
verdict is still FAIL on one item, because ``signoff/pending`` lists
``l2c_bank:mutants:all`` and nothing fails under that row any more, so the
row has to go.

================================ ============== ============== ==============
Figure                           Bank before    Bank after     Top after
================================ ============== ============== ==============
All modules (26 of 30 needed)    25 of 30       28 of 30       27 of 30
Control logic (14 of 20)         18 of 20       19 of 20       18 of 20
Lines, branches                  100%, 100%     100%, 100%     100%, 100%
Simulation of the eleven runs    3.8 s          5.6 s          5.7 s
================================ ============== ============== ==============

The top's draw caught 27 of 30 and 18 of 20 before as well, with the same
five survivors (1, 8, 28, 104 and 105 of the previous section). Its verdict
was PARTIAL, as ``--only`` gives. The bank's mutant check took 222 s and the
top's 506 s.

A reset of one cycle was tried the same way, outside the bench. It fails on
the RTL: bank 3's fill bus is valid at edge ``L+5`` and every core's
``ready`` is high at ``L+6``, where the Interface document's reset table
wants both low until the tag clear ends. The section *Resets of one and two
cycles* below takes it into the bench and fixes it.

Coverage
--------

``signoff run --only coverage`` counts lines and branches over all eleven
runs. Both levels were already above the 90% bar. We added tests for the
points left open, and one exclusion.

========== ====================== ====================== ====================== ======================
Level      Lines before           Lines after            Branches before        Branches after
========== ====================== ====================== ====================== ======================
l2c        99.73% (1,116/1,119)   100% (1,118/1,118)     99.00% (497/502)       99.80% (500/501)
l2c_bank   99.61% (760/763)       100% (762/762)         98.84% (340/344)       100% (343/343)
========== ====================== ====================== ====================== ======================

The new tests are both in ``test=errors``. In the first, a way-disable sweep
meets a dirty line whose tag parity was flipped by the store that set it
dirty. The line must be dropped without a writeback, counted and logged, and
the next load must read it from memory. The second drives both error counters
to saturation with about 12,500 loads of lines that hold one corrected word
in every half or a ``mem_rf_err`` on every beat, after an exact count of 24
from three loads. The run grew from about 2,000 to 53,600 cycles, and the
bench took 23 s under sign-off (18 s before).

The exclusion, in both configurations, is the default arm of the bank's
register read select. The top passes a bank only ``reg_addr[2:0]`` of an
address whose low nibble is 0 to 5, so indices 6 and 7 never arrive.

The last branch, ``l2c_regs.sv:108``, is a drop that reaches ``MEM_STATUS``
on the first edge of a write to it. ``test=registers`` reaches it (next
section).

The bank's figures above came from a copy of its configuration, because
``signoff/l2c_bank.toml`` did not name the model of ``fakeregfile_64x64``
that its bench (the whole top) needs. The configuration names it now.

MEM_STATUS against a dropped beat
---------------------------------

The Interface document said that ``MEM_STATUS`` is cleared on the first edge
of a write access and that a beat dropped on that edge or later is counted
from zero, without saying which edge drops a beat. ``test=registers`` now offers a refill beat for an id with no
outstanding read at four points around a write of ``MEM_STATUS`` and reads
the register after each. The bench takes the edge at which the beat
transfers on ``mem_rf_`` as the edge that drops it, since the ports show no
other. The run fails in one case::

    error at edge 5133: register 40 reads 00000501, expected 00000000 (bits 000007ff)
    BENCH FAIL

In that case the beat transferred at edge 5111, the write's first edge was
5112 and ``reg_ack`` was sampled at 5113.

======================================= =================== ==========
Beat transfers                          First reading       RTL
======================================= =================== ==========
two edges before the write's first edge 0                   0
one edge before                         0                   0x501
on the first edge                       0x501               0x501
one edge after                          0x501               0x501
======================================= =================== ==========

The refill unit registers each beat at the east edge before it looks up the
id, so a dropped beat reaches the counter one edge after its transfer and
meets the clear there. The document had not fixed this timing before the
check was written. It now states the block's behaviour: a dropped beat is
counted one edge after its transfer, so a beat that transfers on the edge
before the write's first edge is counted after the clear. The check follows
that statement, and all eleven runs pass.

Resets of one and two cycles
----------------------------

``test=reset`` held its mid-traffic reset for six cycles and its short
resets for two. Commit d296d5a runs the mid-traffic case (refills and a
writeback burst in flight, every input valid, a refill beat with id 5
offered through the reset, register reads queued) with resets of 6, 1, 2, 3
and 90 cycles, and the hit-stream case with resets of one, two and three
cycles, at twelve phases for two cycles and six for one and three. The
checks are those the bench already made from the Interface document's reset
table: every ``ready``, ``mem_rf_ready`` and
``reg_ack`` low and no ``valid`` from edge ``L+3`` until ``R+71``, every
port open at ``R+71``, a request held through the reset accepted there, and
no response for an abandoned request. The run failed on f986b8f::

    error at edge 5070: core0_req_ready high during reset (rst_n low at edge 5064)
    error at edge 5070: mem_rf_ready high during reset (rst_n low at edge 5064)
    error at edge 5185: fill bus 0: beat for core 1 tag 9, which has no request outstanding
    error at edge 22203: fill bus 2 valid during reset (rst_n low at edge 22198)
    error at edge 5065: writeback beat with no write request accepted before it

With the bench's print limit lifted, the seven one-cycle resets gave every
core's ``ready`` and ``mem_rf_ready`` high at ``L+6`` in each of them, a fill
bus valid at ``L+5`` and ``L+7`` in four, 209 fill beats for abandoned
requests, and wrong data in five writebacks and two load beats. The bench
itself needed one change for a reset of one cycle: the first edge that
samples ``rst_n`` low comes after the run has already released it, so the
run now waits one more cycle before it looks for the end of the reset.

Two causes were found. Each stage of the reset pipeline saw a one-cycle
reset on one edge only, and every stage that reads a later stage was out of
reset before that stage had been cleared. At the top, ``init_q`` (on ``q3``)
was cleared at ``L+3`` and took the banks' ``init_done`` again at ``L+4``,
one edge before the banks' output flops cleared it, so every ``ready`` rose
at ``L+6``. In the bank, the output flops (fill register, ``mreq_valid``,
``cmd_credit``, ``csr_ack``) were cleared one edge before the logic behind
them and reloaded beats and requests of the abandoned traffic from it. A
fix at the top alone left the second: a stale memory request at ``L+9``
(``mem_req_valid high during reset``) and then wrong data.

Commit fb7050e adds two stages to the top's reset pipeline and holds the
top's logic in reset for a second edge after a pulse of one cycle
(``q3 & (q4 | ~q5)``). The port flops take ``q2`` together with that
signal. The banks keep ``q3``, so the tag clear and the first transfer at
``R+71`` keep their lag, and a reset of two cycles or more reaches every
top flop on the same edges as before. In ``l2c_bank`` the output flops'
reset is now their own stage and the logic's stage together, as the top's
port flops had already. The Specification's *Reset* section gives the rule.
Commit cd8a791 computes the top's term one stage earlier into a flop,
``q2 & (q3 | ~q4)``, so that the top's reset tree starts at a flop as it did
at ``q3``, and drops ``q5``. Every run ends at the same edge as with
fb7050e. The main line keeps fb7050e's gate (merged as 651134f), because the
routed top T22 is built from it; the flop form goes in with the next build
of the top.

The fabric model had a fault of its own, which the two-cycle reset showed.
It takes ``rst_n`` as its reset, so after a reset of one or two cycles it
was out of reset at ``L+2``, while the block's port registers were still
open. It then counted a refill beat, a memory request or a writeback beat
that the block discards with the traffic before the reset (``MEM_STATUS``
read 0 in place of ``0x501``, and ``writeback beat with no write request
accepted before it``). The Interface document now states that transfers at
``L+1`` and ``L+2`` belong to the traffic before a reset of any length, at
the cores and at the fabric's end (commit 5c5264f), and the fabric model
discards them. The held beat is then taken at ``R+71`` and counted.

=========================================== ============== ==============
``signoff run --only lock,design,bench,     f986b8f        fb7050e
coverage,mutants -j 3``
=========================================== ============== ==============
``test=reset``, resets of one cycle         fails          passes
``test=reset``, cycles                      38,694         89,645
``test=reset``, time of the run             1.4 s          3.0 s
Top: lines, branches                        1,120, 503     1,122, 503
                                            (100%, 100%)   (100%, 100%)
Bank: lines, branches                       757, 341       757, 341
                                            (100%, 100%)   (100%, 100%)
Top mutants, all and control                27/30, 18/20   27/30, 18/20
Bank mutants, all and control               28/30, 19/20   28/30, 19/20
=========================================== ============== ==============

The f986b8f figures come from the full sign-off runs T21 and B16b, whose
bench did not have the new resets, and the times of ``test=reset`` from our
own Verilator build of the bench with the same options. On fb7050e all
eleven runs passed at both levels (bench check 91 s for the top and 106 s
for the bank, with the build), and ``make reset4`` passed with its two failure cases, first ready
at ``R+71``. The unit benches ``tests/top/run.sh`` and
``tests/bank/run.sh`` passed on 6310b49, ``tb_bank_reset`` among them.

The netlists of T21 and B16b are built from f986b8f. We synthesized both
levels again from cd8a791 (``make build/l2c_bank/synth.v`` and
``build/l2c/synth.v``, 16,883 and 35,355 cells) and ran ``signoff run
--only gatesim -j 3`` on each, the top with the Liberty views of the routed
bank (B16b) copied in, since its check reads them. Every run passed on both synthesized netlists from three
random starts and from all ones (102 s for the bank, 121 s for the top). The
items of the final netlists could not run, since there is no routed
database of the new RTL (``there is no file build/l2c/final.odb``), and
equiv was not run. Both levels must be built again from cd8a791 before the
final netlists' gatesim and equiv can pass, since T21 and B16b still have
the reset logic of f986b8f. At gate level the longer ``test=reset`` (89,645 cycles)
should take about as long as ``test=errors`` (76,951 cycles), which took
34 s on B16b's final netlist and 62 s on T21's.

Mutants after the reset fix
---------------------------

The new expressions moved one mutant of each draw, and both new ones are
caught by ``test=latency`` (the first on fb7050e, the second on fb7050e and
after)::

    19 (all, top): rtl/l2c_reset.sv:30: 'rst_q4 | ~rst_q5' inverted
    29 (all, bank): rtl/l2c_bank.sv:176: reset_stage_n stuck at 1

On cd8a791 the top's draw takes ``u_reset.inner_q stuck at 1`` (22) in
place of a reset value of ``init_q``, and ``test=latency`` catches it too.

The survivors are the same as before: 1, 8, 28, 104 and 105 at the top and
5, 27 and 101 in the bank. We ran each of them through the eleven runs of
the mutated bench of fb7050e (``+signoff_mutant=N``) and compared the cycle counts with
those of no mutant. Each survivor passes every run.

======= ================================================================================
Mutant  Cycles of workload, latency, stores, misses, errors, way_disable, writeback,
        registers, reset, random 1, random 2
======= ================================================================================
none    9,253  1,618  2,098  22,199  76,951  6,631  6,714  7,328  89,645  13,928  14,130
1       9,253  1,618  2,088  22,610  76,990  6,795  6,759  7,321  90,307  14,288  13,993
8       the same as none in every run
28      the same as none in every run
104     the same as none in every run
105     9,253  1,618  2,098  22,339  76,951  6,775  6,714  7,328  89,791  13,828  13,977
5, 27   (bank) the same as none in every run
101     (bank) only ``test=way_disable`` differs, 6,775
======= ================================================================================

Mutant 1 changes the order of requests from different banks, which the
Interface document leaves free, but the Specification (section *Request
FIFO*) takes the banks' requests round robin. Commit 6310b49 adds a check
for it to ``test=misses`` where the ports fix the order. After a miss of
bank ``b`` alone, one miss to each bank is sent from four cores on one edge.
The four idle banks raise their requests on the same cycle, so they must
leave on ``mem_req_`` in the bank order ``b+1``, ``b+2``, ``b+3``, ``b``.
The run passes on the RTL (also with simulator seeds 7 and 3, a random
start of 2 and ``+seed=5``), grew from 22,199 to 23,054 cycles, and fails with mutant 1::

    error at edge 17363: after a request of bank 0, misses of all four banks leave in the bank order '{'h3, 'h0, 'h1, 'h2}
    error at edge 17529: after a request of bank 1, misses of all four banks leave in the bank order '{'h0, 'h3, 'h1, 'h2}

No test at the ports can catch 8, 28, 104, 5 or 27. The reasons in the
tables above still hold: each changes a value that no reachable state reads
(28, 104, 27) or a guard that another signal already holds in every
reachable state of the assembled design (8, 5). Mutants 105 and 101 request
a refill one cycle earlier, while a beat, a row read or an acknowledgement
is still in select or lookup. That still meets the Specification's rule
that no issued command uses the SRAMs during the refill, and only the miss
latency under traffic changes, which neither document fixes. We wrote no
test for them.

``signoff run signoff/l2c.toml --only lock,design,bench,coverage,mutants -j
3`` on 6310b49 passed every check that it ran:

================================ ============== ============== ==============
Top                              fb7050e        6310b49        cd8a791
================================ ============== ============== ==============
All modules (26 of 30 needed)    27 of 30       28 of 30       28 of 30
Control logic (14 of 20)         18 of 20       18 of 20       18 of 20
Lines                            1,122 (100%)   1,122 (100%)   1,123 (100%)
Branches                         503 (100%)     503 (100%)     503 (100%)
Mutant check                     660 s          634 s          578 s
================================ ============== ============== ==============

Mutant 106 was proved equivalent in each run. The survivors on cd8a791 are
8, 28, 104 and 105. The bank's configuration, run the same way on 6310b49
and on cd8a791, again caught 28 of 30 and 19 of 20 with the survivors 5, 27
and 101, and 757 lines and 341 branches (100%).

``l2c_bank_pipeline`` is in the bank's draw: 26 of the 54 mutants that the
bank's run drew, replacements included, are in its file, 27 and 101 among
them. The configuration has no
``[[mutants.keep]]``. Its exclusion ended with commit 2ee6881 (section
*Mutants* above). The cause was a misreading, not a race or an X in the RTL.
A variable part-select that Yosys writes back as an indexed select with a
negative base is read by Verilator as if the base were 0. We repeated the
two-line test on the old form
(``x[8*word +: 8] = x[8*word +: 8] ^ mask`` with ``x = 16'h1234``, ``word``
1 and ``mask`` ``8'hff``, through ``read_slang; proc; pmuxtree; bwmuxmap;
write_verilog``). Verilator 5.046 prints ``0034`` and Icarus ``ed34``. The
RTL gates the mask into each word by its own select, and with no mutant on
every run passes on the mutated form at both levels, so no pending row is
needed for it.

Mutants of the new bank queue
-----------------------------

Commit c98b27b rewrote the bank's command queue (slots with an age matrix and
one registered select of the offered command) and the pipeline's issue
logic. ``signoff run --only design,bench,coverage,mutants`` on that commit
passed at both levels, with 27 of 30 and 18 of 20 at the top and 29 of 30 and
17 of 20 in the bank. It left these survivors::

    top 9 (all): rtl/l2c_bank.sv:197: u_bank2.u_miss.mreq_ready inverted in
        'mreq_valid && mreq_ready', in the logic of u_bank2.write_accepted_q
    top 25 (all): rtl/l2c_bank_pipeline.sv:418: 'lookup_valid && lookup_guard &&
        lookup_line[5:0] == entry_key[index][5:0]' stuck at 0, in the logic of u_bank1.u_pipeline.entry_held
    top 29 (all): rtl/l2c_bank_plru.sv:50: bit 2 of the value after 'state[set] <= 3'd0;' stuck at 1
    top 104 (control): rtl/l2c_writeback.sv:187: '|serve_q' stuck at 1, in the logic of u_writeback.stage_addr_q
    top 105 (control): rtl/l2c_bank_pipeline.sv:502: u_bank2.u_pipeline.select_valid stuck at 0 in
        '!select_valid', in the logic of u_bank2.u_miss.pipeline_idle
    bank 5 (all): rtl/l2c_bank.sv:197: u_miss.mreq_valid stuck at 1 in 'mreq_valid && mreq_ready'
    bank 102 (control): rtl/l2c_bank_pipeline.sv:502: '!lookup_valid' stuck at 1, in the logic of u_miss.pipeline_idle
    bank 106 (control): rtl/l2c_bank_miss.sv:402: 'alloc && alloc_index == 1'(index)' stuck at 1, in the
        logic of u_miss.entry_victim_tag
    bank 109 (control): rtl/l2c_bank_pipeline.sv:1077: the case match for 'if (issue == ISSUE_QUEUE &&
        queue_op == OP_FLUSH) begin' stuck at 0, in the logic of u_pipeline.flush_error

Six of them are the survivors of section *Mutants after the reset fix* under
new numbers: top 9 was 8, 29 was 28, 104 and 105 kept theirs, and in the bank
5 kept its number and 102 was 101. The commit changed none of their
expressions (the idle test only moved from line 470 to 502), nor the logic
that their reasons rest on: the acknowledgement's wait for the row read-out
and for ``mreq_write_busy``, the top's offer of ``mreq_ready``, the
replacement state, the writeback staging register and the refill's drain.
The reasons given there still hold, and no test was written for them.

Mutant 25 takes the lookup stage out of the check that chooses the command
to offer, for slot 1 of bank 1's queue. The check at issue still holds such a
command, so the mutant can only offer one that cannot issue. It shows when
another command could have issued on that cycle. Take a head held by a miss,
a store to a resident set S, then a command to S and one to another set. On
the edge after the store issues, the command to S is held because the store
is between its lookup and its write, so the Specification (section *Issue
order*) has the bank offer the last command, which issues on the next cycle.
That command must be a flush or a reserved opcode. A load there would read
its beats 1 to 3 while the store writes, three edges after its issue, so it
cannot issue for two cycles, and on the third the store's write takes the
SRAMs. By then the command to S is free and older, and it goes first. A
store needs the miss register that the store's lookup may take. With the
lookup term removed from every slot, a load hit in that place took 59 cycles
in banks 0 and 2 (behind the flush to S) and 13 in banks 1 and 3, the same as
on the RTL.

``test=issue_order`` now ends with that case in every bank. Behind a load held
by the miss in set 30, a store to set 31, a flush or reserved opcode to set 31
and the same opcode to set 32 are accepted on consecutive edges. The last one
must be answered within one cycle more than the same command alone (14 cycles
for a flush, 10 for a reserved opcode), since it is offered on the cycle after
it is queued and nothing ranks above it. In odd banks a reserved opcode of set
33 is sent two edges before the store, so that the held command is written to
slot 1, and in even banks it takes slot 2. The run grew from 3,874 to 5,826
cycles, because each miss waits 300 cycles for its refill. It passes on the
RTL and fails with mutant 25::

    error at edge 2851: bank 1: reserved opcode of core 4 in set 32, behind a reserved opcode in set 31
    held by the store ahead of it, answered 13 cycles after acceptance, expected at most 10 (9 alone;
    the reserved opcode in set 31 was answered 12 cycles after that acceptance)

Mutant 106 reloads the victim tag of miss register 0 on every cycle from the
tag rows in select, where the RTL loads it only when the register is
allocated. The engine reads the tag when it takes the victim. An idle engine
takes it on the cycle after the allocation, before any reload, so the bench
saw no difference. ``test=writeback`` now ends with a case in which register
0's dirty victim waits for the engine. With the writeback buffer full
(``mem_wb_ready`` held low), in every bank a miss in set 54 takes register 1
and its write request waits for a line. A miss in set 58 with a slow refill
keeps register 0 until then, a miss in set 55 then takes register 0 with a
dirty victim, and a flush of set 56 passes lookup. Both victims must be
written back to their own lines. The run grew from 6,714 to 7,629 cycles.
With the mutant each bank writes the victim of set 55 back under the tag of
the flushed line::

    error at edge 7230: writeback of line 0000132df beat 0: data 0fb120d5..., expected fe8a0adb...
    error at edge 7306: bank 0: dirty line 0000986e00, evicted while the writeback buffer was full,
    was not written back

A first version put these misses into the case before it, in which each bank
gets the buffer's last line. The waiting write request then also held that
case's flush acknowledgement, and top mutant 7 (the owner bit of buffer line
7 for bank 3 inverted on each allocation), which only that flush catches,
survived the first sign-off run of the new bench. The new case therefore
runs after it, on lines of its own.

Mutant 109 keeps the flush's error flag as it was when a new flush issues.
The flag is written again from the flush's own tag check two edges later, in
select, and it is read only for the acknowledgement, which issues after that.
No output changes. ``test=errors`` now flushes a dirty line that holds an
uncorrectable word, which must be answered with ``err`` (the Interface
document, section *Responses*), and then a clean line, which must be answered
without it. The model had accepted either value for the first flush. Both
checks pass on the RTL and with mutant 109, which ends every run at the same
edge as the RTL, so it stays listed. The run grew from 76,960 to 77,221
cycles.

We ran each survivor through the twelve runs of the mutated bench
(``+signoff_mutant=N``, with the new cases) and compared the cycle counts with
those of no mutant. The bank's mutants run in all four banks.

======= ================================================================================
Mutant  Cycles of workload, latency, issue_order, stores, misses, errors, way_disable,
        writeback, registers, reset, random 1, random 2
======= ================================================================================
none    9,253  1,618  5,826  2,098  23,156  77,221  6,817  7,629  7,283  89,563  13,828  14,292
9, 29   (top) the same as none in every run
104     (top) the same as none in every run
105     (top) 9,253  1,618  5,826  2,098  22,739  77,221  6,801  7,629  7,283  89,176  13,738  13,798
25      (top) ``test=issue_order`` fails, every other run as none
7       (top) ``test=writeback`` fails, every other run as none
5, 28   (bank) the same as none in every run
109     (bank) the same as none in every run
102     (bank) 9,253  1,618  5,826  2,098  23,156  77,221  6,909  7,629  7,283  89,042  13,989  14,135
106     (bank) ``test=writeback`` fails, every other run as none
======= ================================================================================

Bank mutant 28 (``select_replay`` inverted on idle cycles, the earlier 27) was
proved equivalent at c98b27b and in our final run. In our first run its proof
did not finish in time on the loaded machine, and it was counted as a
survivor.

``signoff run --only design,bench,coverage,mutants -j 3`` with the new cases
passed every check that it ran at both levels:

================================ ============== ============== ============== ==============
Figure                           Top c98b27b    Top, new cases Bank c98b27b   Bank, new cases
================================ ============== ============== ============== ==============
All modules (26 of 30 needed)    27 of 30       28 of 30       29 of 30       29 of 30
Control logic (14 of 20)         18 of 20       18 of 20       17 of 20       18 of 20
Lines                            1,163 (100%)   1,163 (100%)   797 (100%)     797 (100%)
Branches                         508 (100%)     508 (100%)     346 (100%)     346 (100%)
Mutant check                     674 s          629 s          295 s          227 s
================================ ============== ============== ============== ==============

The top's survivors are now 9, 29, 104 and 105, and the bank's 5, 102 and 109,
with 28 and two control mutants proved equivalent and two set aside by rule.
The twelve runs took 8.5 s of simulation at the top (8.4 s before). The new
issue order case needs a queue of at least four entries, so it would not hold
at a ``REQ_QUEUE_DEPTH`` of 2 or 3; the sign-off bench is built at the
package's depth of 8, and the throughput script at other depths runs only
``test=workload``. Gate-level simulation, equivalence and the lock check
were not run.

Models
------

``make model`` (see the Protocol Models document) ran both Murphi models to
completion with no error: the memory port model in 93 s (5.2 M states) and
the bank pipeline model in 50 s (4.9 M states), on 4 threads.
