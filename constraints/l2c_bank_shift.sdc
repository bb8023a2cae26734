# l2c_bank, scan shift mode

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so they get 10% instead of 5%.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Slew
# The kit's cells allow 320 ps, and the SRAMs' views set no limit of their
# own, so this one covers their address, data and enable pins too.
set_max_transition 320 [current_design]

# Port budgets
# scan_en is timed here like any other input, so that its own network and
# the capture paths behind it are checked at the shift clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]

# The top's side has the same earliest arrivals as in the functional mode.
source constraints/l2c_bank_budget.tcl
set_input_delay {*}$outside -min $bank_hold(beat) [get_ports rf_beat*]
set_input_delay {*}$outside -min $bank_hold(request) [get_ports csr_req]
set_input_delay {*}$outside -min $bank_hold(ready) [get_ports {rf_avail* wb_pending wb_ready}]
set_input_delay {*}$outside -min $bank_hold(refill) [get_ports rf_data*]
set_input_delay {*}$outside -min $bank_hold(address) [get_ports csr_addr*]
set_input_delay {*}$outside -min $bank_hold(error) [get_ports rf_err]
set_input_delay {*}$outside -min $bank_hold(reset) [get_ports rst_n]
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
