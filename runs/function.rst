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

The cause is not found, so the keep stays in ``signoff/l2c.toml`` with that
reason and the item is open. With it, the last run caught 27 of 30 mutants
over all modules (one more proved equivalent) and 16 of 20 in control logic.
The survivors, which have no better test yet:

======= ====================================================================
Mutant  Place and change
======= ====================================================================
1       ``l2c_mem_request.sv:81``, the round-robin state of the memory
        request arbiter stuck (fairness between banks only)
4       ``l2c_writeback.sv:118``, owner bit of writeback line 7 for bank 3
        inverted
6       ``l2c_bank.sv:187``, the one-cycle flush guard taken on an unaccepted
        request (it only delays an acknowledgement)
92      ``l2c_bank_miss.sv:192``, replay-in-progress flag ignored
93      ``l2c_fill_egress.sv:76``, south copy of ``ack`` loaded on idle cycles
96      ``l2c_writeback.sv:171``, send stage address loaded while idle
105     ``l2c_bank_miss.sv:429``, last refill half-beat flag
======= ====================================================================

An earlier survivor, address bit 27 of bank 0's command stuck at zero, is
caught since the random runs draw their tags over all 25 bits.

Models
------

``make model`` (see the Protocol Models document) ran both Murphi models to
completion with no error: the memory port model in 93 s (5.2 M states) and
the bank pipeline model in 50 s (4.9 M states), on 4 threads.
