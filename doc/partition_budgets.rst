Partition Budgets
=================

The bank partition ``l2c_bank`` is timed on its own, four copies of it sit
around the top's spine, and every path between the two levels crosses one of
the bank's pins. Each pin group therefore has a budget that splits the
1,000 ps cycle between the top and the bank. The pins themselves are listed
in the Interface document, section *Bank partition ports*.

How the budgets are set
-----------------------

A budget is the time that the top needs on its side of the pin. For a bank
input it runs from the clock edge at the top's launching register to the
pin, and for a bank output from the pin to the clock edge at the top's
capturing register. Both levels count it from the mean clock arrival at
their registers, which the top's tree is balanced to (see the Integration
Notes). The bank's SDC applies the budget as the input or output delay of
the group, so the bank keeps what is left of the cycle after the 30 ps of
setup uncertainty.

We derived the top's side from the top floorplan. It is 100 ps for the
top's own register (its clock to output, or its setup) plus 1 ps for every
micrometre of repeated M6 and M7 wire at SS with the derates, rounded up to
the next 50 ps. The distances are from the pin cluster of bank 0, which is
the farthest from both ends of the spine, to the register on the top's side.

================================================= =================
Register on the top's side                        Distance, at most
================================================= =================
crossbar register and reset registers by the pins 40 um
credit counters at the arbiters, spine center     150 um
egress registers in the far edge strip            330 um
memory-port logic at the east end of the spine    330 um
register block at the west end of the spine       330 um
================================================= =================

For example, the fill bus leaves the bank's fill register and must reach the
egress register in the far edge strip, about 330 um away. That gives
100 + 330 = 430 ps, rounded to 450 ps, and the bank keeps 1,000 - 30 - 450 =
520 ps from its clock to the pin.

The minimum (hold) side of an input is the earliest time at which the top's
side can change it, counted from the same mean arrival. It is taken from the
routed top, not from the floorplan, because it rests on the top's shortest
launch and wire: the earliest arrival at each input over the four bank
instances at FF in T21, less 15 ps for a change of the top's clock tree,
rounded down to 5 ps and not below 0. The bank pads an input for hold only
for what lies beyond it.

============================== ================ ============
Inputs                         Earliest at FF   Minimum side
============================== ================ ============
``cmd_*``                      -6.9 ps          0
``csr_wdata``, ``csr_write``   12.4 ps          0
``mreq_ready``, ``rf_valid``   16.5 ps          0
``rf_beat``                    24.8 ps          5 ps
``csr_req``                    27.9 ps          10 ps
``rf_avail``, ``wb_*``         30.8 ps          15 ps
``rf_data``                    42.5 ps          25 ps
``csr_addr``                   44.0 ps          25 ps
``rf_err``                     77.4 ps          60 ps
``rst_n``                      150.8 ps         135 ps
============================== ================ ============

The outputs keep a minimum of 0, so they may not change before the clock
edge at the top's register. Both modes use the same minimum sides, since
the top's side is the same in scan shift, and flat timing of the two levels
is the check that the top keeps to them. The scan chain ends take half the cycle (500 ps) in the
``func`` mode, where they carry no data, and every port has 3,000 ps in the
``shift`` mode at 100 MHz.

The figures live in ``constraints/l2c_bank_budget.tcl``, which the bank's
``func`` SDC sources, and in the ``[[timing.port]]`` tables of the bank's
sign-off configuration. The table below must follow them when either
changes.

Budgets and slack
-----------------

The table gives each group's budget in the ``func`` mode and the slack that
the runs of record measured on each side of the pins. The bank's side is
the routed bank of B29 on its own, with the top's side taken as the full
budget. The top's side is the routed top of T30, which was built and timed
with B24's views in place of the banks, so its slack is that of the whole
path across the pin as B24's views model it. B29 has the same abstract as
B24, but its timing views differ, and the top has not been timed on them.
Setup is given at SS and hold at FF, which are the worst corners for every
group. Each figure is the worst slack of the paths on that side of the
group's pins, in ps, as ``make budget-slacks`` (``scripts/budget_slacks.tcl``)
reports it from each level's final database and extracted parasitics with
the flow's constraints, in which scan shift paths have no setup check. A
dash marks a group with no path that the check times.

.. list-table::
   :header-rows: 1
   :widths: 16 16 7 8 8 8 9 9 9 9

   * - Group
     - Pins
     - Dir
     - Top's side (ps)
     - Bank's side (ps)
     - Minimum (ps)
     - Bank setup, SS
     - Bank hold, FF
     - Top setup, SS
     - Top hold, FF
   * - Command
     - ``cmd_valid``, ``cmd_op``, ``cmd_core``, ``cmd_tag``,
       ``cmd_line``, ``cmd_beat``, ``cmd_half``, ``cmd_data``,
       ``cmd_mask`` (190)
     - in
     - 150
     - 820
     - 0
     - +270.3
     - +7.0
     - +89.2
     - +96.7
   * - Credit
     - ``cmd_credit`` (1)
     - out
     - 250
     - 720
     - 0
     - +528.2
     - +56.7
     - +619.8
     - +19.7
   * - Fill bus and writeback rows
     - ``fill_*``, ``wb_valid``, ``wb_err`` (273)
     - out
     - 450
     - 520
     - 0
     - +159.1
     - +50.1
     - +253.8
     - +14.8
   * - Memory, inputs
     - ``wb_ready``, ``mreq_ready``, ``wb_pending``, ``rf_avail``,
       ``rf_valid``, ``rf_beat``, ``rf_data``, ``rf_err`` (138)
     - in
     - 450
     - 520
     - 0 to 60
     - +43.9
     - +53.0
     - +0.9
     - +114.3
   * - Memory, outputs
     - ``mreq_valid``, ``mreq_write``, ``mreq_line``, ``mreq_miss``,
       ``rf_req``, ``rf_req_miss`` (36)
     - out
     - 450
     - 520
     - 0
     - +165.7
     - +50.5
     - +17.9
     - +4.4
   * - Register, inputs
     - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata`` (37)
     - in
     - 450
     - 520
     - 0 to 25
     - +49.9
     - +45.2
     - +6.6
     - +246.3
   * - Register, outputs
     - ``csr_ack``, ``csr_rdata`` (33)
     - out
     - 450
     - 520
     - 0
     - +258.5
     - +61.9
     - +203.3
     - +118.9
   * - Reset
     - ``rst_n`` (1)
     - in
     - 150
     - 820
     - 135
     - +685.9
     - +131.6
     - +427.0
     - +117.9
   * - Tag clear done
     - ``init_done`` (1)
     - out
     - 450
     - 520
     - 0
     - +154.2
     - +159.5
     - +461.2
     - +106.3
   * - Scan chain ends
     - ``scan_in``, ``scan_out`` (4 each)
     - in, out
     - 500
     - 470
     - 0
     - —
     - +31.4
     - —
     - +182.9

The bank meets every budget on its own side in B29. Across the pins, every
group has positive slack in T30, but three have less than 10 ps. The
memory inputs keep 0.9 ps and the register inputs 6.6 ps of setup at SS,
and the memory outputs keep 4.4 ps of hold at FF, while the bank keeps
43.9 ps, 49.9 ps and 50.5 ps on its side. The top's clock spread after
routing (port registers up to 60.5 ps from the mean at SS in T30's
sign-off) moves these figures by more than their size. No flat timing of
the two levels has been run on T30 with B29, so the top's side has not
been checked with B29's own timing.
