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
