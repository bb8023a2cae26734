include = "signoff/l2c.limits.toml"
design = "designs/l2c.json"

[files]
synth = "build/l2c/synth.v"
odb = "build/l2c/final.odb"
gds = "build/l2c/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l2c_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l2c_shift.sdc"]

[[macro]]
name = "l2c_bank"
lef = "build/l2c_bank/l2c_bank.lef"
gds = "build/l2c_bank/final.gds"
lib = { slow = "build/l2c_bank/l2c_bank_SS.lib", typical = "build/l2c_bank/l2c_bank_TT.lib", fast = "build/l2c_bank/l2c_bank_FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["sram/fakeregfile_64x64.v"]

# SRAMs inside the banks
[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sram/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["sram/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched after synthesis"

# Register indices that the top's decode never sends to a bank
[[coverage.exclude]]
module = "l2c_bank_registers"
text = ["default: read_value = 32'd0;"]
reason = "csr_addr comes from the top's decode of a bank register (index 0 to 5), so no input reaches the default of the read select"


# Scan chain ends in functional mode, where they carry no data
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
