Runs
====

Every figure below is from the flow's own placement report
(``build/LEVEL/place_report.txt``: OpenSTA at SS with 5% derates, 30 ps setup
uncertainty, ideal clocks and placement parasitics). Nothing has been routed,
so overflow and DRC counts do not exist yet. The RTL column gives the commit
of the RTL that was placed; runs before the flow's first landing used the
flow scripts of the working tree at that time.

=== ========== ========= ======= ========= =========== ====== ========= ===== ============ ======================================
Run Level      Stage     RTL     WNS (ps)  TNS (ps)    Hold   Overflow  DRC   Area (um2)   Note
=== ========== ========= ======= ========= =========== ====== ========= ===== ============ ======================================
B1  l2c_bank   placed    draft   -210      -30,635     0.3    —         —     29,265       first bank RTL, depth 4
B2  l2c_bank   placed    draft   -259      -42,132     0.3    —         —     29,265       tag SRAM to select register worst
B3  l2c_bank   placed    draft   -179      -23,922     0.3    —         —     29,265       setup repair after placement added
B4  l2c_bank   placed    2531f6d -154      -15,725     0.4    —         —     29,265       depth 8; wb_pending to SRAM address
B5  l2c_bank   placed    655c641 -18       -82         0.4    —         —     29,265       wb_pending registered
B6  l2c_bank   placed    c4963cc -11.1     -27.2       0.2    —         —     29,265       reproduced exactly in a clean copy
T1  l2c        placed    ef04930 -225      -23,752     0.6    —         —     151,551      core input to ingress age bit worst
T2  l2c        placed    2531f6d -282      -22,166     0.4    —         —     151,551      ingress to grant 564 ps
T3  l2c        placed    c4963cc -230      -809        0.5    —         —     151,551      core valid to ready worst
T4  l2c        repair    67d6fb4 —         —           —      —         —     151,551      port fences: repair_design stalled
T5  l2c        placed    67d6fb4 -164      -20,018     0.5    —         —     151,551      fences removed; data pins to entries
T6  l2c        placed    67d6fb4 -165.6    -20,674     0.5    —         —     151,551      row pieces in keep-outs removed
=== ========== ========= ======= ========= =========== ====== ========= ===== ============ ======================================

Area is the core area of the level; the bank's cells, taps and macros fill
54.4% of it in B6. Records of the runs that decided something:

- Synthesis and queue depth: cell counts at depths 2, 4 and 8, and why the
  depth is 8.
- Placement: the bank's and the top's paths, the fixes and the pictures.
- Bench, mutants and models: the function checks and what failed first.
