Closure of both levels
======================

This record follows each violation class of the bank (B16b) and the top
(T21) sign-off records to its cause, the fix and the run that judged it. The
bank runs are B17 and later, the top runs T22 and later. Figures name the
run and the report they come from.

Bank: nets across the SRAMs
---------------------------

B16b's global route ended with 206 of overflow, every unit of it in gcells
of no capacity over the SRAMs, on six nets::

    route: global overflow 0 in routable gcells, 206 in gcells of no capacity
    net:data_write_data[125] 59, net2458 30, net2499 30, net2497 29,
    net2467 29, net2493 29

Five are SRAM address nets and one a write-data net. The address pins sit at
the top of each SRAM's pin edge, 80 um above the band, and each of these nets
joins pins that face two different channels: a data SRAM's address and its
way's ECC SRAM (whose pins face the 4.5 um gap on the other side of the data
SRAM), or one address bit to data SRAMs in several slices. The SRAMs block
M1 to M4 and the bank routes only up to M5, so no horizontal track crosses an
SRAM. The legal path of such a net runs down one channel, along the band and
up the other, about 170 um, and the global router took the 20 um across the
SRAM instead, with overflow. The detailed router then left its last
violations there, and the one LVS short of B16b joins VDD, VSS and two of
these nets (net2467, net2493) on M4 over slice 0's data SRAM.

The resource model over the SRAMs is right (no horizontal capacity below
M6); the nets were wrong. After placement, every net whose SRAM input pins
face more than one channel now gets a buffer of its own for each channel,
placed at the channel's foot in the band, so that each branch runs up its
own channel (``SRAM_CHANNEL_BUFFERS``, ``flow/place.tcl``). The bank has 266
such buffers.

The overflow check also read a stale congestion report: the router writes
the file only when congestion is left, so B16b's report stood in for the
next run's. The report is now removed before the route.

Bank: minimum side of the input budgets
---------------------------------------

The bank's budgets gave every input a minimum delay of 0, so the bank
padded each input for hold as if the top changed it right at the mean clock
arrival, with its own 25 ps hold margin on top. The top's real launch and
wire are later than that for most groups. From the routed top (T21, with
B16b's views), the earliest arrival at each bank input over the four
instances, counted from the mean register arrival at FF:

================================= ================ ============
Inputs                            Earliest at FF   Minimum side
================================= ================ ============
``cmd_*`` (crossbar registers)    -6.9 ps          0
``csr_wdata``, ``csr_write``      12.4 ps          0
``mreq_ready``, ``rf_valid``      16.5 ps          0
``rf_beat``                       24.8 ps          5 ps
``csr_req``                       27.9 ps          10 ps
``rf_avail``, ``wb_*``            30.8 ps          15 ps
``rf_data``                       42.5 ps          25 ps
``csr_addr``                      44.0 ps          25 ps
``rf_err``                        77.4 ps          60 ps
``rst_n``                         150.8 ps         135 ps
================================= ================ ============

Each minimum side is the earliest arrival less 15 ps for a change of the
top's clock tree, rounded down to 5 ps (``constraints/l2c_bank_budget.tcl``).
Both modes use them, since the top's side is the same in scan shift, and the
bank's sign-off configuration bounds each group's minimum by the same figure.
Flat timing of the two levels is the check that the top keeps to them.

The path that failed the top's setup, the writeback ready register to bank
2's ``wb_ready`` (-82.3 ps at SS in T21), did not fail for want of budget on
the bank's side: its launch register was clocked 98 ps after the top's mean
(678 ps against 580 ps), which is the clock structure's miss below.
