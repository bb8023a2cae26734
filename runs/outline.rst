Bank outline at 54%
===================

The bank is 280.8 x 122.58 um, with a 38 um logic band under its 84 um
SRAMs, and fills 48.5% of its core after routing (B16b). At the
specification's 54% it would be about 107.5 um tall, and the die's bound
of 164,500 um2 allows at most 107.75 um. Runs B17u1 to B17u3 try a bank of
107.73 um (398 rows, the tallest on the row grid within that bound) with the
same width, pin edge and pin region, and judge each at the bank's global
route. Its core is then 30,099 um2, which B16b's routed cells and SRAMs
(16,635 um2) would fill to 55.3%. The band shrinks to 22.15 um.

Cause
-----

The SRAMs block M1 to M4 and M5 runs vertically, so every horizontal wire
of the bank runs in the band, on M2 and M4. We counted the wires along the
band on the placed databases with ``scripts/band_wires.tcl``. It joins the
nets on either side of every buffer, inverter and hold cell into one logical
net, and counts the nets whose pins span more than half the band, the nets
that cross vertical cuts at every eighth of the width, and the sum of the
pins' spans along the band. On B16b's placed bank::

    band wires: 15343 logical nets, 216 span more than 140.4 um
    band wires: pin spans along the band add up to 135.8 mm
    band wires:   39.16 mm  other
    band wires:   29.08 mm  fakeram_256x128 wd_in
    band wires:   13.41 mm  fakeram_256x128 rd_out
    band wires:    6.74 mm  fakeram7_256x32 wd_in
    band wires:    6.72 mm  fakeram7_64x28 rd_out
    band wires:    5.90 mm  fakeram7_64x28 wd_in
    band wires:    4.63 mm  fakeram7_256x32 rd_out

Of the 216 long nets, 128 are the data SRAMs' write data, 32 the ECC
SRAMs' and 28 the tag SRAMs', each reaching all four slices. Between the
slices' ends the cuts are crossed by 563 to 708 nets. At the global
route's reservations (0.3 of M2 and 0.15 of M4) a 22.15 um band has about
400 M2 and 390 M4 tracks, so the nets at a cut would take 70% to 90% of
them, before the access to the cells' own pins on M2. The 38 um band of
B16b has about 1,320 tracks, of which the same nets take about half.

Attempts
--------

All three start from the same netlist (RTL of f986b8f) and the flow of
B16b, with the outline as a setting of the Makefile. The global route runs
its ten rounds, and the repair against its parasitics then runs with the
overflow limit lifted, so that its slack can be compared with B16b's at the
same stage.

B17u1 keeps the floorplan and only shortens the bank. B7's 20 um band had
not routed, but B7 came before the data SRAMs were grouped by half, the pins
were spread over 198 um and the cells were spread at 0.40, so we measured
it again. The band's cells fill about 47% of its rows, so the placement
density is 0.55 (B16b: 0.40). The placed bank has 244 long nets and
144.8 mm of spans, and its cuts carry 555 to 698 nets. Global routing
left overflow in every column of the band and pushed wires across the data
SRAMs between the channels::

    M2              458107        152628           33.32%             8 /  1 / 13879
    M4              515421        177849           34.51%             7 /  1 / 4400
    Total          2108670        661379           31.36%            18 / 13 / 18855
    route: global overflow 1392 in routable gcells, 10589 in gcells of no capacity

The overflow over the SRAMs is horizontal, across the data SRAMs at every
height and most of all at the height of their write-data pins (60 to 100
um). Where its nets are named, the ECC SRAMs' read data (902 gcells) and
the data SRAMs' write data (792) lead, and most of the rest are nets after
repair buffers. In the picture, red marks overflow in routable gcells and
violet overflow over the SRAMs.

.. image:: l2c_bank_B17u1_congestion.png

B17u2 gives the band more rows. The tag SRAM moves up under the ECC SRAM
of its slice, and the 18.1 x 35 um of each tag and ECC column below them
opens onto the band and takes cells (2,532 um2 of rows in all, at a density
of 0.45). The routable overflow fell, but the data SRAMs' read data now
spread further (26.9 mm of spans against 12.8 mm in B17u1), 442 of the
routable overflow was vertical, in the columns, and the total grew::

    M2              448779        174970           38.99%             7 /  1 / 21876
    M4              512936        179190           34.93%             5 /  1 / 7133
    Total          2090244        752464           36.00%            15 / 13 / 30425
    route: global overflow 1020 in routable gcells, 14374 in gcells of no capacity

B17u3 takes the tag and ECC SRAMs out of the slices. The four data pairs
stand two on each side, and between them the four ECC SRAMs in two columns
of two and the four tag SRAMs in one column face two channels of their own
(26.0 and 19.2 um). The tag compare and the check bits' way select then
need no wire along the band. Long nets fell from 244 to 158, the spans
from 144.8 to 123.8 mm, and the cuts at the middle from 581 to 468 nets.
Its placed setup slack fell to -48.4 ps, from the replay index register
to the address of data SRAM 7, which now stands at the bank's east edge.
Overflow fell to a third, but the band's routable gcells kept as much as
before. It lies under the inner data pair of each half and beside it (x =
60 to 110 um and 180 to 240 um), which we read as the place where each
half's four ways meet its way select::

    M2              460904        123173           26.72%             8 /  2 / 3596
    M4              519053        177228           34.14%             6 /  0 / 3010
    Total          2117479        592065           27.96%            17 / 17 / 6831
    route: global overflow 1404 in routable gcells, 5393 in gcells of no capacity

The data SRAMs' write data (128 nets, 31.7 mm) is left as the largest
single item, and no arrangement of the slices shortens it, because every
bit must reach all four data channels.

As a check of the layer reservation, B17u3's tree-stage database was
routed again with 0.15 of M2 kept from the global route instead of 0.3
(the value before B12, which raised it for the detailed router's pin
access). That left 1,950 of overflow in all, 489 of it in routable
gcells, most of it at x = 60 to 120 um. It is not a setting that we would
keep, because B11's detailed router left half of its violations on M2 at
0.15.

B17u3's placed bank with its global-route overflow:

.. image:: l2c_bank_B17u3_congestion.png

Results
-------

=================================== ============ ============ ============ ============
Figure                              B16b         B17u1        B17u2        B17u3
=================================== ============ ============ ============ ============
Height (um)                         122.58       107.73       107.73       107.73
Band rows under the SRAMs (um)      37.03        22.15        22.15        22.15
Placement density                   0.40         0.55         0.45         0.55
Nets spanning half the band         216          244          236          158
Spans along the band (mm)           135.8        144.8        144.9        123.8
Nets across the middle cut          575          581          688          468
Most nets across one cut            708          698          775          605
Placed setup (ps)                   +3.5         +5.3         -19.5        -48.4
Tree stage setup (ps)               -5.8         -11.7        -5.7         -69.1
Tree stage hold (ps)                -16.4        -11.3        -14.3        -9.3
Overflow, routable gcells           0            1,392        1,020        1,404
Overflow over SRAMs                 206          10,589       14,374       5,393
Overflow in all                     207          18,855       30,425       6,831
Setup after global-route repair     -31.5        -84.6        —            -115.3
Hold after global-route repair      +25.0        -65.3        —            +25.0
Pins moved, mean and most (um)      —            8.5, 42.6    14.7, 54.3   11.3, 42.6
=================================== ============ ============ ============ ============

B16b's figures are from its own placed database and route logs. Every pin
stayed on the inner edge within the eastern 198 um. The pin placer places
them against the cells, so they moved by 8.5 to 14.7 um on average, and the
top would be placed again on the new views. The repair after global
routing reads the detours over the SRAMs as wire, so its setup slack is
worse than a routable bank of the same floorplan would give. B16b had
-31.5 ps at the same stage (-55.3 ps after its ECO). In B17u1 the hold
repair stopped at -65.3 ps on a data SRAM's address (``RSZ-0064``, unable
to repair all hold checks within margin), with 3 hold buffers. B17u2's
repair had not finished its first ``repair_design`` iteration after 56
minutes, with 24,963 nets to go, and was stopped, so it has no figure here.

None of the three routes. The bank stays 122.58 um tall by default
(``BANK_HEIGHT``), and the utilization stays on the pending list with the
best figure, B17u3's 6,831 of overflow in all, 1,404 of it in routable
gcells (B17u2 left fewer there, 1,020, but 30,425 in all). B17u3 is made
by::

    make build/l2c_bank/grt.odb BANK_HEIGHT=107.73 BANK_CENTER_SRAMS=1 \
      PLACE_DENSITY=0.55 ROUTE_OVERFLOW_LIMIT=1000000 THREADS=2

B17u1 leaves out ``BANK_CENTER_SRAMS``, and B17u2 has
``BANK_COLUMN_CELLS=1`` in its place with ``PLACE_DENSITY=0.45``. The
three ran two at a time on two threads each. Without the lifted limit the
global route stops with its congestion report, as the flow's rule wants.
B17u1 and B17u2 were routed twice, first with the limit and then without
it, and gave the same overflow both times. The committed floorplan script
gives the three floorplan databases byte for byte, and with the default
settings the same database as before.

What is left is under the inner data pairs, where each half's way select
takes 256 read wires from each pair. Selecting between the two ways of a
pair beside its channel, held apart from the rest of the select by keep
attributes as in the top's crossbar, would send 128 wires from each pair
instead of 256. That is an RTL change of the select stage and was not
tried. No detailed route was run, and none of the three banks went past
the repair after global routing.
