include = "signoff/l2c_bank.limits.toml"
design = "designs/l2c_bank.json"

[files]
synth = "build/l2c_bank/synth.v"
odb = "build/l2c_bank/final.odb"
gds = "build/l2c_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l2c_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2c_bank_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sram/fakeram7_64x28.v"]

# The bench runs the whole top, so the top's buffer SRAMs need their model.
[[macro]]
name = "fakeregfile_64x64"
model = ["sram/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched after synthesis"

# Register writes use bits 9 to 0 and 31 only
[[allow]]
what = "unread_input"
names = ["csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]"]
reason = "no writable field of a bank register lies in bits 30 to 10 (Interface document, section Registers, Map): ERR_COUNT and ERR_LOG_LINE clear on any write, and INJECT takes bits 9 to 0 and 31"

# Register indices that the top's decode never sends to a bank
[[coverage.exclude]]
module = "l2c_bank_registers"
text = ["default: read_value = 32'd0;"]
reason = "csr_addr comes from the top's decode of a bank register (index 0 to 5), so no input reaches the default of the read select"

# Drivers and loads of every port, clock included
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Port budgets from the top floorplan (constraints/l2c_bank_budget.tcl)
[[timing.port]]
name = "cmd_credit"
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.15]

[[timing.port]]
name = "fill_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "mreq_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# The minimum side of an input is the earliest arrival that the top gives
# it (constraints/l2c_bank_budget.tcl).
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.135, 0.15]

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.015, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rf_req*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rf_valid"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "rf_beat*"
modes = ["func"]
input_ns = [0.005, 0.45]

[[timing.port]]
name = "rf_avail*"
modes = ["func"]
input_ns = [0.015, 0.45]

[[timing.port]]
name = "rf_data*"
modes = ["func"]
input_ns = [0.025, 0.45]

[[timing.port]]
name = "rf_err"
modes = ["func"]
input_ns = [0.06, 0.45]

[[timing.port]]
name = "csr_req"
modes = ["func"]
input_ns = [0.01, 0.45]

[[timing.port]]
name = "csr_addr*"
modes = ["func"]
input_ns = [0.025, 0.45]

[[timing.port]]
name = "csr_write"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "csr_wdata*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "csr_ack"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "csr_rdata*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "init_done"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Every port in scan shift, with the functional mode's minimum sides, since
# the top's side is the same
[[timing.port]]
name = "*"
modes = ["shift"]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "mreq_ready"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "rf_valid"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "csr_write"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "csr_wdata*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.135, 3.0]

[[timing.port]]
name = "rf_beat*"
modes = ["shift"]
input_ns = [0.005, 3.0]

[[timing.port]]
name = "rf_avail*"
modes = ["shift"]
input_ns = [0.015, 3.0]

[[timing.port]]
name = "wb_pending"
modes = ["shift"]
input_ns = [0.015, 3.0]

[[timing.port]]
name = "wb_ready"
modes = ["shift"]
input_ns = [0.015, 3.0]

[[timing.port]]
name = "rf_data*"
modes = ["shift"]
input_ns = [0.025, 3.0]

[[timing.port]]
name = "rf_err"
modes = ["shift"]
input_ns = [0.06, 3.0]

[[timing.port]]
name = "csr_req"
modes = ["shift"]
input_ns = [0.01, 3.0]

[[timing.port]]
name = "csr_addr*"
modes = ["shift"]
input_ns = [0.025, 3.0]
