Hand-off views of T21 and B16b
==============================

``make handoff`` was run on copies of the final databases of the top (T21)
and the bank (B16b), with ``-o`` on both ``final.odb`` so that no stage of
the flow ran again, at ``THREADS=2``. The first run stopped in the bank's
``shift`` SDC session, because the constraints script left the session with
``return`` outside a procedure, which OpenROAD refuses::

    Error: handoff_constraints.tcl, 20 invoked "return" outside of a proc.

The script now ends the session with ``exit`` in that mode. The second run
built every view in 16 minutes, at most 2.5 GB resident, and streamed the
top's GDS again, as below. Two more runs wrote only the SDC files and the
clock reports again, after changes to the report, in under 10 minutes each.

The top's GDS held an old bank
------------------------------

The flow's GDS rule of a level depended only on that level's database, so
the top's GDS was not streamed again when the bank's layout changed. T21's
GDS was streamed while the bank was still B15, and it kept B15's layout in
its ``l2c_bank`` cell after B16b was routed. A count of the cell's contents
in KLayout shows it:

====================================== ======= ==============
GDS                                    Shapes  Cell instances
====================================== ======= ==============
T21's ``final.gds``, its ``l2c_bank``  323,507 423,846
B15's ``final.gds``                    323,507 423,846
B16b's ``final.gds``                   302,391 397,827
hand-off ``l2c.gds``, its ``l2c_bank`` 302,391 397,827
====================================== ======= ==============

The top's GDS now also depends on the bank's (``handoff.mk``), so the
hand-off streamed it again with B16b inside. In both GDS files the four
``fakeregfile_64x64`` of the top and the 64 SRAMs of the banks are empty
cells, because the kit has no layout for them. Nothing else is empty.

What was built
--------------

========================== =========== ================================ ==========
Top, ``build/handoff/l2c`` Bytes       Bank, ``build/handoff/l2c_bank`` Bytes
========================== =========== ================================ ==========
``l2c.gds``                146,878,592 ``l2c_bank.gds``                 41,069,798
``l2c.lef``                706,765     ``l2c_bank.lef``                 136,757
``l2c_SS.lib``             3,611,436   ``l2c_bank_SS.lib``              582,677
``l2c_TT.lib``             3,603,736   ``l2c_bank_TT.lib``              581,883
``l2c_FF.lib``             3,601,231   ``l2c_bank_FF.lib``              581,504
``l2c.v``                  6,637,009   ``l2c_bank.v``                   2,750,773
``l2c_SS.spef``            124,260,079 ``l2c_bank_SS.spef``             51,477,747
``l2c_TT.spef``            124,260,079 ``l2c_bank_TT.spef``             51,477,747
``l2c_FF.spef``            124,260,079 ``l2c_bank_FF.spef``             51,477,747
``l2c_func.sdc``           1,777,023   ``l2c_bank_func.sdc``            317,037
``l2c_shift.sdc``          1,779,531   ``l2c_bank_shift.sdc``           318,015
``l2c_clock.txt``          1,531       ``l2c_bank_clock.txt``           1,536
========================== =========== ================================ ==========

The bank's Liberty views and LEF are the same, byte for byte, as the flow's
views of B16b. The SPEF files of each level
are one extraction of its final database, and apart from the date line they
are the same as the flow's ``final.spef``. Each SDC was written by
``write_sdc`` from the mode's constraints, read against the routed level
with all three corners and their parasitics. The register that the port
budgets count from is not the one that the sign-off runs chose, but lies as
near the mean: in the bank ``u_miss.entry_tag[1]`` where B16b's sign-off
took ``u_miss.entry_line[7]``, 0.4 to 0.5 ps apart, and at the top
``cmd_data[500]`` where T21's took ``cmd_data[426]``, 1.2 to 1.9 ps apart
(late arrivals at SS, TT and FF). The clock report counts 4,012 port
registers at the top, which is sign-off's count in T21, and 2,124 in the
bank, where sign-off counts 2,131.

============= ==================== ============== ========= ============================================
Level, corner Port registers, mean Range (ps)     Skew (ps) Farthest from the mean of all registers (ps)
============= ==================== ============== ========= ============================================
top, SS       615.9 ps             473.1 to 683.5 210.4     147.8
top, FF       413.6 ps             310.4 to 453.2 142.8     98.9
bank, SS      308.4 ps             294.6 to 332.4 37.8      20.6
bank, FF      180.5 ps             171.1 to 193.9 22.9      11.9
============= ==================== ============== ========= ============================================

``make pin-order`` wrote ``doc/pin_order.csv`` again from T21's routed
database. The committed file was written from the placed top of run T6
(commit be1a460), and 4,138 of its 4,144 pins have moved since along their
edges (68 um at the median, 183 um at most), 1,257 of them to another
layer. Every pin is on the same edge as before.

Not checked: the views were not read back by a tool of the cluster's flow,
the top's Liberty was not compared with the flat timing of both netlists,
and the written SDC files were not run through sign-off. The views carry
every miss of T21 and B16b that ``signoff/pending`` lists.
