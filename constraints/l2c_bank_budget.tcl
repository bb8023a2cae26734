# Bank port budgets in ps, counted from the mean clock arrival at the registers
#
# Each figure is the time that the top needs on its side of the pin: for an
# input, from the clock edge to the pin; for an output, from the pin to the
# clock edge at its register. The top's side is 100 ps for its register
# (clock-to-output, or setup) plus 1 ps per um of repeated M6 and M7 wire at
# SS with derates, rounded up to 50 ps. The distances are from the top
# floorplan, from the pin cluster of bank 0 (the farthest from both ends of
# the spine) to the register on the other side:
#
#   crossbar and reset registers beside the pins     at most  40 um
#   credit counters at the arbiters, spine center    at most 150 um
#   egress registers in the far edge strip           at most 330 um
#   memory-port logic at the east end of the spine   at most 330 um
#   register block at the west end of the spine      at most 330 um
#
# The bank keeps the rest of the 1000 ps cycle less 30 ps of uncertainty,
# which is at least 520 ps for every port.

set bank_budget(command)  150
set bank_budget(reset)    150
set bank_budget(credit)   250
set bank_budget(fill)     450
set bank_budget(memory)   450
set bank_budget(register) 450

# Minimum (hold) side in ps, counted the same way: the earliest time at
# which the top's side can change an input after the mean clock arrival.
# Each figure is the earliest arrival that the routed top (T21, with the
# routed bank B16b's views) gave at FF over the four bank instances, less
# 15 ps for a change of the top's clock tree, rounded down to 5 ps and not
# below 0. The bank pads an input for hold only for what lies beyond it.
#
#   port                          earliest at FF   minimum side
#   cmd_* (crossbar registers)        -6.9               0
#   csr_wdata, csr_write              12.4               0
#   mreq_ready, rf_valid              16.5               0
#   rf_beat                           24.8               5
#   csr_req                           27.9              10
#   rf_avail, wb_pending, wb_ready    30.8              15
#   rf_data                           42.5              25
#   csr_addr                          44.0              25
#   rf_err                            77.4              60
#   rst_n                            150.8             135

set bank_hold(command)  0
set bank_hold(fast)     0
set bank_hold(beat)     5
set bank_hold(request)  10
set bank_hold(ready)    15
set bank_hold(refill)   25
set bank_hold(address)  25
set bank_hold(error)    60
set bank_hold(reset)    135
