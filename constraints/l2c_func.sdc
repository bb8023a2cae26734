# l2c, functional mode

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

# The buffer SRAMs have only a typical view, so they get 10% instead of 5%.
set srams [get_lib_cells */fakeregfile_64x64]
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
# own.
set_max_transition 320 [current_design]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Core request ports, north and south edges
set_input_delay {*}$outside -max 650 [get_ports -filter "direction == input" core*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" core*]
set_output_delay {*}$outside -max 650 [get_ports core*_req_ready]
set_output_delay {*}$outside -min 0 [get_ports core*_req_ready]

# Fill buses, north and south edges
set_output_delay {*}$outside -max 650 [get_ports fill*]
set_output_delay {*}$outside -min 0 [get_ports fill*]

# Memory port, east edge
set_input_delay {*}$outside -max 450 [get_ports -filter "direction == input" mem_*]
set_input_delay {*}$outside -min 0 [get_ports -filter "direction == input" mem_*]
set_output_delay {*}$outside -max 450 [get_ports -filter "direction == output" mem_*]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" mem_*]

# Register port and reset, west edge
set_input_delay {*}$outside -max 500 [get_ports {reg_req reg_write reg_addr* reg_wdata* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata* rst_n}]
set_output_delay {*}$outside -max 500 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan chain ends carry no functional data, so they get half the cycle.
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
# With scan_en at 0, every scan flop takes D and never SI, so a scan_in port
# sets no register, and a scan_out port carries a chain end whose value the
# Interface document (section Reset and scan) gives only for shift. Their
# setup is timed in the shift mode at 100 MHz; hold stays timed here.
# scripts/scan_paths.py proves the netlist facts on the final netlists
# (make scan-paths): scan_in reaches only SI and the banks' scan_in pins,
# every SE pin is driven from scan_en through buffers, and scan_out only from
# chain ends.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
