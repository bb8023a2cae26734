# l2c_bank, functional mode

# Clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# The timing views are written without the clock driver, because
# write_timing_model would add its delay to every arc of the view.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}

# Slew
# The kit's cells allow 320 ps, and the SRAMs' views set no limit of their
# own, so this one covers their address, data and enable pins too.
set_max_transition 320 [current_design]

# Port budgets
source constraints/l2c_bank_budget.tcl
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Command port, from the crossbar register
set command_inputs [get_ports {cmd_valid cmd_op* cmd_core* cmd_tag* cmd_line* cmd_beat* cmd_half cmd_data* cmd_mask*}]
set_input_delay {*}$outside -max $bank_budget(command) $command_inputs
set_input_delay {*}$outside -min $bank_hold(command) $command_inputs
set_output_delay {*}$outside -max $bank_budget(credit) [get_ports cmd_credit]
set_output_delay {*}$outside -min 0 [get_ports cmd_credit]

# Fill bus and writeback rows, to the egress registers and writeback buffer
set fill_ports [get_ports {fill_* wb_valid wb_err*}]
set_output_delay {*}$outside -max $bank_budget(fill) $fill_ports
set_output_delay {*}$outside -min 0 $fill_ports

# Memory requests and refills, at the east end of the spine
set memory_inputs [get_ports {wb_ready mreq_ready wb_pending rf_avail* rf_valid rf_beat* rf_data* rf_err}]
set_input_delay {*}$outside -max $bank_budget(memory) $memory_inputs
set_input_delay {*}$outside -min $bank_hold(fast) [get_ports {mreq_ready rf_valid}]
set_input_delay {*}$outside -min $bank_hold(beat) [get_ports rf_beat*]
set_input_delay {*}$outside -min $bank_hold(ready) [get_ports {rf_avail* wb_pending wb_ready}]
set_input_delay {*}$outside -min $bank_hold(refill) [get_ports rf_data*]
set_input_delay {*}$outside -min $bank_hold(error) [get_ports rf_err]
set memory_outputs [get_ports {mreq_valid mreq_write mreq_line* mreq_miss rf_req rf_req_miss}]
set_output_delay {*}$outside -max $bank_budget(memory) $memory_outputs
set_output_delay {*}$outside -min 0 $memory_outputs

# Register access, from the register block
set_input_delay {*}$outside -max $bank_budget(register) [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$outside -min $bank_hold(fast) [get_ports {csr_write csr_wdata*}]
set_input_delay {*}$outside -min $bank_hold(request) [get_ports csr_req]
set_input_delay {*}$outside -min $bank_hold(address) [get_ports csr_addr*]
set_output_delay {*}$outside -max $bank_budget(register) [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {csr_ack csr_rdata*}]

# Reset and tag clear
set_input_delay {*}$outside -max $bank_budget(reset) [get_ports rst_n]
set_input_delay {*}$outside -min $bank_hold(reset) [get_ports rst_n]
set_output_delay {*}$outside -max $bank_budget(register) [get_ports init_done]
set_output_delay {*}$outside -min 0 [get_ports init_done]

# Scan chain ends carry no functional data, so they get half the cycle.
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
