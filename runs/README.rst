Runs
====

Up to T12 and B7 the figures are from the flow's own placement report
(``build/LEVEL/place_report.txt``: OpenSTA at SS with 5% derates, 30 ps setup
uncertainty, ideal clocks and placement parasitics). From B8 on, slack and
hold are the clock-tree stage's (``cts_report.txt``, propagated clocks, SS
and FF, after hold repair and legalization), and overflow is the global
router's count: for B8 to B10 the total after two rounds on the placed or
clock-treed bank, for T15 the count in routable gcells after the route
stage's ten rounds (``runs/routing.rst`` gives both kinds). From B12 on,
WNS and hold of a routed run are the ECO stage's, against extracted
parasitics at SS and FF, DRC is the detailed router's count at its end, and
a global run's WNS is after its repair against global-route parasitics
(T18 and T20 give the tree stage's). Area is
the core area. A sign-off row gives the sign-off run's worst setup and
hold over every mode and corner. The RTL column gives the commit of the RTL; runs before a
landing used the flow scripts of the working tree at that time. T10 was
stopped in placement when its RTL changed.

===== ========== ========= ======= ========= =========== ====== ========= ====== ============ ======================================
Run   Level      Stage     RTL     WNS (ps)  TNS (ps)    Hold   Overflow  DRC    Area (um2)   Note
===== ========== ========= ======= ========= =========== ====== ========= ====== ============ ======================================
B1    l2c_bank   placed    draft   -210      -30,635     0.3    —         —      29,265       first bank RTL, depth 4
B2    l2c_bank   placed    draft   -259      -42,132     0.3    —         —      29,265       tag SRAM to select register worst
B3    l2c_bank   placed    draft   -179      -23,922     0.3    —         —      29,265       setup repair after placement added
B4    l2c_bank   placed    2531f6d -154      -15,725     0.4    —         —      29,265       depth 8; wb_pending to SRAM address
B5    l2c_bank   placed    655c641 -18       -82         0.4    —         —      29,265       wb_pending registered
B6    l2c_bank   placed    c4963cc -11.1     -27.2       0.2    —         —      29,265       reproduced exactly in a clean copy
T1    l2c        placed    ef04930 -225      -23,752     0.6    —         —      151,551      core input to ingress age bit worst
T2    l2c        placed    2531f6d -282      -22,166     0.4    —         —      151,551      ingress to grant 564 ps
T3    l2c        placed    c4963cc -230      -809        0.5    —         —      151,551      core valid to ready worst
T4    l2c        repair    67d6fb4 —         —           —      —         —      151,551      port fences: repair_design stalled
T5    l2c        placed    67d6fb4 -164      -20,018     0.5    —         —      151,551      fences removed; data pins to entries
T6    l2c        placed    67d6fb4 -165.6    -20,674     0.5    —         —      151,551      row pieces in keep-outs removed
T7    l2c        placed    faf923b -108.4    —           —      —         —      151,551      port register stage; valid to ready
T8    l2c        global    faf923b —         —           —      —         —      172,345      port cells held FIRM: RSZ-2008
T9    l2c        placed    faf923b -551.9    —           0.4    —         —      172,345      port cells moved after placement
T11   l2c        placed    0a1e6ba -112.6    -601        0.3    —         —      172,345      ready selected by valid
T12   l2c        placed    7b5d6f1 -52.0     -252        0.3    —         —      172,345      ready no longer reads valid
T13   l2c        placed    7b5d6f1 -82.4     -385        0.3    —         —      172,345      bank views of B10 (new pin places)
T13   l2c        tree      7b5d6f1 -344.3    -3,599      -55.9  —         —      172,345      banks on the tree: 324 to 780 ps
T14   l2c        tree      7b5d6f1 -323.2    -11,558     -64.1  —         —      172,345      banks fed early; gates span the die
T15   l2c        global    e6c2830 -312.2    -4,590      -31.0  14,300    —      172,345      gates copied; center of the die full
B7    l2c_bank   global    2ee6881 —         —           —      no end    —      29,265       20 um band: stopped in global route
B8    l2c_bank   global    2ee6881 +1.5      0.0         -9.8   77,130    —      34,269       38 um band; cells beside SRAMs
B9    l2c_bank   global    2ee6881 +4.0      0.0         -17.5  16,149    —      34,269       rows only in the band; data by way
B10   l2c_bank   detailed  7b5d6f1 +6.2      0.0         -26.0  6,511     23,926 34,269       data by half; stopped in routing
B11   l2c_bank   detailed  a4201e1 +25.8     0.0         -23.1  0         15,849 34,269       pins over 198 um; first pass only
B12   l2c_bank   final     a4201e1 -54.9     —           -8.1   0         30     34,269       density 0.40; routed, ECO, GDS
B13   l2c_bank   global    a4201e1 -232.5    -1,029      10.0   0         —      34,269       slew limit, strip blocked: withdrawn
T16   l2c        placed    c55c798 -126.8    -1,095      0.3    —         —      172,345      crossbar select per column
T17   l2c        tree      f986b8f -75.7     -11,660     -23.2  —         —      172,345      writeback beat per half
T18   l2c        global    f986b8f -74.2     -2,000      -10.7  5,793     —      172,345      fill pins over the banks' fill pins
T19   l2c        tree      f986b8f -72.6     -2,476      -13.2  —         —      172,345      bank clocks tuned by measurement
T20   l2c        global    f986b8f -102.7    -13,266     -18.7  16        —      181,167      spine 168 rows
T20   l2c        final     f986b8f -122.5    —           -23.0  3         19,778 181,167      three passes; ECO, GDS
T20r  l2c        final     f986b8f -122.5    —           -23.0  3         19,778 181,167      patches kept; sign-off stopped
B14   l2c_bank   global    f986b8f -12.7     —           25.0   0         —      34,269       port buffers; stopped in routing
T21a  l2c        tree      f986b8f -137.6    -7,237      -26.1  —         —      181,167      port clocks tuned; 15,088 hold buffers
T21   l2c        global    f986b8f -55.4     -172        -10.6  0         —      181,167      hold delay cells; 4,615 at the tree
B15   l2c_bank   detailed  f986b8f —         —           —      0         1,371  34,269       B14 again; stopped after 18 passes
B15   l2c_bank   final     f986b8f -63.9     —           8.9    0         1,793  34,269       five passes; ECO, GDS, sign-off
T21   l2c        final     f986b8f -78.9     —           -36.8  0         8,654  181,167      three passes; ECO, GDS
T21   l2c        sign-off  f986b8f -82.3     —           -51.1  0         8,654  181,167      full run: SIGNOFF FAIL, 20 passed
B16   l2c_bank   final     f986b8f -55.4     —           17.0   0         682    34,269       hold delay cells; sign-off OPEN
B16b  l2c_bank   final     f986b8f -55.3     —           15.2   0         34     34,269       twenty passes; drc clean
B16b  l2c_bank   repair    f986b8f -143.5    -1,832      18.8   0         25     34,269       first repair; new nets unestimated
B16b  l2c_bank   repair    f986b8f -133.6    -1,569      23.7   0         25     34,269       369 nets routed again; ECC write data
T21c  l2c        tree      f986b8f -188.3    -16,565     -17.4  —         —      181,167      clock structure; banks aligned
B17u1 l2c_bank   global    f986b8f -84.6     —           -65.3  1,392     —      30,099       107.73 um, band 22 um; 18,855 in all
B17u2 l2c_bank   global    f986b8f —         —           —      1,020     —      30,099       cells in tag and ECC columns; 30,425
B17u3 l2c_bank   global    f986b8f -115.3    —           25.0   1,404     —      30,099       tag and ECC SRAMs at the middle; 6,831
B17   l2c_bank   global    651134f -89.4     —           25.0   0         —      34,269       SRAM channel buffers; 30 rounds
B17   l2c_bank   final     651134f -113.2    —           19.7   0         45     34,269       sign-off FAIL: clocks; 4 LVS shorts
B17r  l2c_bank   repair    651134f —         —           —      —         —      34,269       repair stage stopped: RSZ-0074
T22a  l2c        tree      651134f -146.6    -5,587      -26.5  —         —      181,167      density 0.40; grid under the bumps
T22b  l2c        tree      651134f -205.6    -19,056     -15.7  —         —      181,167      T22a's placement, clock structure
T22   l2c        global    651134f —         —           —      1,223     —      181,167      density 0.40: stopped in global route
T23   l2c        global    651134f -222.3    —           -145.9 0         —      181,167      density 0.60; hold cells capped
B18   l2c_bank   global    651134f —         —           —      802       —      34,269       a stretch per pin group; band full
B19a  l2c_bank   global    651134f —         —           —      21        —      34,269       control pins' stretch only; M4 at 15%
B19   l2c_bank   global    651134f -24.9     —           16.7   0         —      34,269       M4 keeps 10%; none over the SRAMs
B19   l2c_bank   final     651134f -66.8     —           11.9   0         53     34,269       mouth rows cut; data SRAMs clocked late
B19   l2c_bank   sign-off  651134f -66.8     —           11.9   0         53     34,269       FAIL, 21 passed; slew passes
B20   l2c_bank   detailed  651134f —         —           —      0         205    34,269       mouths kept free 3 um wider: dropped
B21   l2c_bank   tree      651134f -5.6      -5.6        -17.8  —         —      34,269       cluster diameter 30 um: leaves longer
B22   l2c_bank   global    651134f -20.9     —           5.4    0         —      34,269       tag SRAM outputs buffered
B22   l2c_bank   final     651134f -52.1     —           15.5   0         31     34,269       ECO; 313 endpoints miss setup
B22   l2c_bank   sign-off  651134f -52.1     —           15.8   0         31     34,269       FAIL, 21 passed; slew on scan enable
B23   l2c_bank   global    651134f -8.7      —           25.0   0         —      34,269       clock balanced on the global route
B23   l2c_bank   final     651134f -55.4     —           13.8   0         260    34,269       ECO; balance stages at SRAM 3's mouth
B24   l2c_bank   global    651134f 0.1       —           25.0   0         —      34,269       balance by delay cells
B24   l2c_bank   final     651134f -67.6     —           6.4    0         3      34,269       repair stage; slew buffer on tag output
B24   l2c_bank   sign-off  651134f -67.6     —           6.4    0         3      34,269       OPEN, 25 passed; clocks, slew, LVS pass
B25   l2c_bank   final     651134f -85.5     —           6.3    0         7      34,269       B24's ECO; sizing; neighbours rerouted
B26   l2c_bank   final     651134f -44.4     —           6.7    0         5      34,269       B24's ECO; sizing, margin 10 ps
B26   l2c_bank   sign-off  651134f -44.4     —           6.7    0         5      34,269       FAIL, 24 passed; drc on a leftover
B27   l2c_bank   eco       651134f -56.2     —           9.2    0         62     34,269       SRAM clock delays at source; dropped
B28   l2c_bank   eco       651134f -70.0     —           9.6    0         183    34,269       mouths kept free 3 um wider; dropped
B29   l2c_bank   final     651134f -38.2     —           6.3    0         0      34,269       B26 through the repair's second round
B29   l2c_bank   sign-off  651134f -38.2     —           6.3    0         0      34,269       FAIL, 25 passed; routing, drc, LVS clean
B32   l2c_bank   eco       651134f -25.3     —           -1.7   0         4      34,269       capture clock delay in the second round
B32   l2c_bank   sign-off  651134f -25.3     —           -1.7   0         4      34,269       FAIL, 25 passed; 16 setup misses left
T24   l2c        tree      e846a0a -138.6    -27,644     -16.3  —         —      181,167      clock structure on B18's views
T24   l2c        global    e846a0a -81.3     —           -32.8  0         —      181,167      port registers in the spine
T25   l2c        tree      e846a0a -65.6     -25,573     -9.7   —         —      181,167      north and south port logic in strips
T25   l2c        global    e846a0a -104.6    —           -14.8  0         —      181,167      register and memory ports' logic central
T26   l2c        tree      e846a0a -81.6     -21,523     -11.2  —         —      181,167      port logic at all four edges
T26   l2c        global    e846a0a -36.8     —           -26.0  0         —      181,167      on B19's tree-stage views; routed next
T26   l2c        detailed  e846a0a —         —           —      0         5,136  181,167      three passes; 3,486 in the spine
T27   l2c        tree      e846a0a -58.0     -7,256      -24.5  —         —      181,167      one site of padding; B19's routed views
T27   l2c        global    e846a0a -2.3      —           -16.8  0         —      181,167      routed next
T27   l2c        detailed  e846a0a —         —           —      0         4,919  181,167      three passes in 47 min; 4,238 in the spine
T27   l2c        final     e846a0a -41.8     —           -30.9  0         4,919  181,167      ECO on three passes; clock skew 130 ps
T28   l2c        detailed  e846a0a —         —           —      0         4      181,167      T27's global route, 20 passes, 95 min
T28   l2c        eco       e846a0a 1.2       —           -31.6  0         4      181,167      threshold-voltage ECO on a clean route
T29   l2c        global    e846a0a 0.0       —           -45.9  2         —      181,167      new grid, B24's views
T29   l2c        final     e846a0a -72.1     —           -41.4  2         68     181,167      16 passes; Vt ECO; skew 127 ps
T29   l2c        sign-off  e846a0a -73.7     —           -41.4  2         68     181,167      FAIL, 19 passed; drop 1.63%, 1.73%
T29r  l2c        repair    e846a0a -3,432.0  —           -1,195 2         1      181,167      repair stage routed; delay cells detoured
T30   l2c        global    e846a0a 0.0       —           -39.3  0         —      181,167      pins clear of edge straps
T30   l2c        detailed  e846a0a —         —           —      0         0      181,167      10 passes in 81 min, no violation
T30   l2c        eco       e846a0a -64.0     —           -32.8  0         0      181,167      threshold-voltage ECO on a clean route
T30   l2c        sign-off  e846a0a -49.6     —           -32.8  0         0      181,167      FAIL, 21 passed; routing, drc, LVS clean
T31   l2c        global    e846a0a -49.4     —           -14.6  0         —      181,167      rule 2W2S on the structure; leaf split
T31   l2c        eco       e846a0a -77.3     —           -19.8  0         45     181,167      45 Rect Only on the rule's wires; stopped
T32   l2c        global    e846a0a -49.3     —           -34.1  0         —      181,167      double spacing on the structure
T32   l2c        eco       e846a0a -62.7     —           -11.9  0         0      181,167      10 passes, no violation
T32   l2c        sign-off  e846a0a -62.7     —           -11.9  0         0      181,167      FAIL, 24 passed; port skew, clock slew pass
T33   l2c        eco       e846a0a -31.6     —           -5.7   0         0      181,167      repair stage on T32, no routed balance
T33   l2c        sign-off  e846a0a -31.6     —           -4.7   0         0      181,167      slew passes; port skew 57.0 ps at SS
B34   l2c_bank   final     651134f -45.1     —           2.1    0         2      34,269       make bank from empty build; second round
B34   l2c_bank   sign-off  651134f -45.1     —           2.1    0         2      34,269       FAIL, 22 passed; slew 2 pins, LVS 1 short
T34   l2c        global    e846a0a 0.0       —           -40.6  0         —      181,167      on B34's routed views (Vt ECO)
T34   l2c        detailed  e846a0a —         —           —      0         0      181,167      no violation
T34   l2c        final     e846a0a -70.3     —           -8.6   0         0      181,167      repair stage, port bound; no sign-off run
B35a  l2c_bank   global    20cb208 —         —           —      255       —      34,269       queue entries moved down; stopped
B35   l2c_bank   placed    c98b27b +5.6      0.0         18.9   —         —      34,269       age-matrix queue, 16,118 cells
B35   l2c_bank   global    c98b27b -18.2     —           25.0   0         —      34,269       M4 keeps 5% (b6350dc)
B35   l2c_bank   eco       c98b27b -24.0     —           12.1   0         42     34,269       routed -84.2 before Vt swaps
T35   l2c        global    c98b27b -12.1     —           -18.8  0         —      181,167      on B35's tree-stage views; stopped
B35   l2c_bank   final     c98b27b -15.4     —           8.4    0         3      34,269       repair stage, second round (eco_round)
B35   l2c_bank   sign-off  c98b27b -15.4     —           8.4    0         3      34,269       FAIL, 23 passed; clock slew 93.3 ps at TT
B35r2 l2c_bank   final     c98b27b -93.1     —           -86.5  0         1      34,269       third round with clock leaf split; taken back
B36   l2c_bank   global    c98b27b -18.0     —           25.0   0         —      34,269       leaf split by distance; clock slew 57.9 ps
T36   l2c        placed    c98b27b -15.0     —           19.3   —         —      181,167      on B35's routed views (eco), 80.4% util.
T36   l2c        global    c98b27b -31.3     —           -27.7  0         —      181,167      registers 687.7 to 744.2 ps at SS
T36   l2c        detailed  c98b27b —         —           —      0         0      181,167      12 passes in 5 h 16 min, no violation
T36   l2c        eco       c98b27b -23.7     —           0.7    0         0      181,167      on B35's final views; routed -73.5
T36   l2c        final     c98b27b -27.2     —           -1.2   0         0      181,167      repair stage routed, 7 passes
T36   l2c        sign-off  c98b27b -27.2     —           0.2    0         0      181,167      FAIL, 24 passed; hold, clocks pass
T36e  l2c        final     c98b27b -5.7      —           -3.3   0         0      181,167      T36's Vt ECO as the final source
T36e  l2c        sign-off  c98b27b -5.7      —           -1.9   0         0      181,167      FAIL, 24 passed; 84 slew pins, drc 6
B36   l2c_bank   detailed  c98b27b —         —           —      0         115    34,269       20 passes (B35: 42)
B36   l2c_bank   repair    c98b27b -42.3     —           8.2    0         30     34,269       first round routed
B36   l2c_bank   final     c98b27b -27.0     —           6.6    0         8      34,269       second round (eco_round)
B36   l2c_bank   sign-off  c98b27b -27.0     —           6.6    0         8      34,269       FAIL, 22; clock slew 64.6 ps, 1 short
T37   l2c        repair    c98b27b -8.5      —           0.2    —         —      181,167      T36's eco, 59af668's repair; session
B37   l2c_bank   detailed  c98b27b —         —           —      0         115    34,269       make bank of 3b2d0bc; 82 on the south edge
B37   l2c_bank   repair    c98b27b -57.3     —           8.1    0         20     34,269       first round routed
B37   l2c_bank   final     c98b27b -38.3     —           7.4    0         5      34,269       second round; 4 at data SRAM 1's pin edge
B37   l2c_bank   sign-off  c98b27b -38.3     —           7.4    0         5      34,269       FAIL, 22; port skew 50.7 ps, 1 short
B38   l2c_bank   repair    c98b27b -1.9      —           8.1    —         —      34,269       B37's eco, late port step; session
===== ========== ========= ======= ========= =========== ====== ========= ====== ============ ======================================

Area is the core area of the level; the bank's cells, taps and macros fill
54.4% of it in B6. Records of the runs that decided something:

- Synthesis and queue depth: cell counts at depths 2, 4 and 8, and why the
  depth is 8.
- Placement: the bank's and the top's paths, the fixes and the pictures.
- Bench, mutants and models: the function checks and what failed first.
- Hand-off views: the views of T21 and B16b, and the top's GDS streamed
  again with B16b's banks inside.
- Top clock structure: the trunk, bank branch and H-trees of the top's
  clock against T21's stock tree.
- Bank outline at 54%: the wires along the bank's band, and three
  floorplans of a 107.73 um bank at global route (B17u1 to B17u3).
- Repair on the routed database: the repair stage on B16b, before and
  after, and why the top was not run.
- Closure of both levels: each violation class of B16b's and T21's
  sign-off records, its cause, the fix and the run that judged it (B17 to
  B19, T22 to T31, B22 to B29), and the memory of the top's full sign-off
  run.
