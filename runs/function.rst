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

What was tried, and what it showed:

- The same Yosys script that the check uses, written back to Verilog with
  ``write_verilog`` and simulated with the bench, passes every run, from zero
  and from a random start. So does each of ``l2c_bank_pipeline`` and
  ``l2c_bank`` alone through Yosys.
- Register arrays were unpacked arrays, which Yosys kept as memories with
  1,314 write ports. They are packed vectors now (commit c4963cc); the
  failure stayed.
- With ``l2c_bank_pipeline`` kept out of the draw (``[[mutants.keep]]``), the
  check runs and passes; keeping ``l2c_bank_registers`` out instead does not
  help.

The cause was found later. The mutant check writes the RTL back to Verilog
through Yosys's JSON, ``pmuxtree`` and ``bwmuxmap``, and this path fails
``test=errors`` with no mutant inside (we rebuilt it by hand from the check's
own script). The pipeline's injection into the check byte of one word::

    codes_marked[8*inject_word +: 8] = codes_marked[8*inject_word +: 8] ^ inject_mask;

becomes a ``$shiftx`` that Yosys writes as an indexed select with a negative
base when ``inject_word`` is 1 (``x[$signed(-8) +: 16]`` of an 8-bit ``x``).
Verilator 5.046 reads that select as if the base were 0. A two-line test
prints ``005a`` where Icarus prints ``5axx``. The upper word of a half is then
stored with a zero check byte instead of its code XORed with the mask, so the
logged syndrome is the code of random data (0x3e in one run, 0xd4 in
another). Only ``test=errors`` injects into an upper word. With those four
selects of the written netlist replaced by their in-range value, the run
passes. The fix belongs in the RTL: the line can XOR each word's check byte
with the mask gated by ``inject_word``, without a variable part-select. Until
that change, the keep stays in ``signoff/l2c.toml``.

Better tests for the survivors of the first draw (same seed):

============================== ========== ==========
Draw                           Before     After
============================== ========== ==========
All modules (26 of 30 needed)  27 of 30   28 of 30
Control logic (14 of 20)       16 of 20   17 of 20
============================== ========== ==========

One more mutant of the first draw proved equivalent in both runs. Two survivors
are now caught. Mutant 4 (``l2c_writeback.sv:118``, owner bit of writeback
line 7 for bank 3) fails ``test=writeback``, in which each bank in turn gets
the buffer's last free line while ``mem_wb_ready`` is held low and must hold
its flush acknowledgement. Mutant 93 (``l2c_fill_egress.sv:76``, the south
copy of ``ack`` changed on idle cycles) fails every run, because the bench
now compares the two copies of a fill bus in every cycle.

The five left change nothing that the Interface document fixes. For 6, 92
and 96 we made each change by hand and ran the eleven runs: every run passes
with exactly the same cycle count as the unchanged RTL.

======= ================================ ==========================================================
Mutant  Place and change                 Why it stays
======= ================================ ==========================================================
1       ``l2c_mem_request.sv:81``,       Only the order between banks on ``mem_req_`` changes,
        round-robin state stuck          which the Interface document leaves free. Each bank's own
                                         order is kept.
6       ``l2c_bank.sv:187``, flush guard The guard covers the cycle after a write request is
        set on an unaccepted request     accepted, but in that cycle the bank is already reading the
                                         victim's rows, which blocks the acknowledgement anyway.
92      ``l2c_bank_miss.sv:192``,        A replay issued twice in a row is already stopped by the set
        replaying flag ignored           interlock against the same replay in the lookup stage.
96      ``l2c_writeback.sv:171``, stage  The address is used only while ``stage_valid_q`` is set,
        address loaded while idle        and then it was loaded on the same edge in both forms.
107     ``l2c_bank_miss.sv:429``, last   Each refill ends one cycle late, so the replay and its answer
        refill half-beat flag            are one cycle later. No miss latency is specified.
======= ================================ ==========================================================

Mutant 107 is the one numbered 105 in the first draw. The check took 185 s.

An earlier survivor, address bit 27 of bank 0's command stuck at zero, is
caught since the random runs draw their tags over all 25 bits.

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

One branch is left: ``l2c_regs.sv:108``, a write to ``MEM_STATUS`` on the
same edge as a dropped refill beat. It can be reached, but the Interface
document does not say whether a drop that meets the clearing write is
counted. The RTL clears on the edge before ``reg_ack`` and counts a drop on
that edge, so a check of the outcome waits for the document to state it.

The bank's figures could not come from ``signoff run
signoff/l2c_bank.toml``. Its bench is the whole top, and neither its design
file nor its configuration gives the model of ``fakeregfile_64x64``, so the
bench does not build (``Cannot find file containing module:
'fakeregfile_64x64'``). The figures above are from a copy of the
configuration whose bench files add ``sram/fakeregfile_64x64.v``. The bank's
bench, coverage and mutant checks fail until one of the two files is fixed.

Models
------

``make model`` (see the Protocol Models document) ran both Murphi models to
completion with no error: the memory port model in 93 s (5.2 M states) and
the bank pipeline model in 50 s (4.9 M states), on 4 threads.
