Synthesis and queue depth
=========================

The first synthesis of each level (``flow/synth.tcl``, ASAP7 SS, LVT first
and SLVT, clock gates by ``clockgate``) was counted before the queue depth was
chosen. Cells exclude the SRAM macros. The bank was synthesized at the three
depths from copies of the RTL with ``REQ_QUEUE_DEPTH`` changed in
``rtl/l2c_pkg.sv``.

============================ ========== ========== =========== ============
Level                        Depth      Cells      SLVT share  Plan
============================ ========== ========== =========== ============
``l2c_bank``                 2          13,127     21.8%       about 22,000
``l2c_bank``                 4          14,438     19.5%       about 22,000
``l2c_bank``                 8          16,932     14.8%       about 22,000
``l2c`` (own logic)          8          25,856     13.2%       about 17,000
============================ ========== ========== =========== ============

Depth 8 comes nearest the plan, so ``REQ_QUEUE_DEPTH`` is 8 from commit
2531f6d on. The bank is still about 23% under the plan's estimate. Nothing was
added to close the gap: each queue entry holds a whole command with its 128
bits of store data, and the rest of the bank is SRAM control, two miss
registers, the ECC datapath and 192 bits of replacement state (3,996 flops
and 30 clock gates at depth 8). The top is about 50% over the plan, mostly in
the 16:1 crossbar (about 8,000 cells), the two-entry ingress buffers of eight
ports (7,278 flops in all) and the two fill egress copies.

Throughput does not depend much on the depth, as the plan expected. The
workload run of the bench (``scripts/throughput_depths.sh``, commit 2531f6d)
gave:

===== =====================
Depth ``hit_lines_per_cycle``
===== =====================
2     0.922
4     0.935
8     0.948
===== =====================

The placed cell counts, with repair buffers, are in the placement record.
