include = "signoff/fbc_slice.limits.toml"
design = "designs/fbc_slice.json"
patience = 2

[files]
synth = "build/fbc_slice/synth/netlist.v"
def = "build/fbc_slice/6_final.def"
gds = "build/fbc_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_slice.shift.sdc"]

# PARTITION PORT BUDGETS
# The split of the period at the partition ports is derived in doc/budgets.rst; it holds for every
# placement of the partition.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.04, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rd_addr*"
modes = ["func"]
input_ns = [0.03, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rd_data*"
modes = ["func"]
input_ns = [0.015, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.04, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rd_addr*"
modes = ["shift"]
input_ns = [0.03, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rd_data*"
modes = ["shift"]
input_ns = [0.015, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeregfile_128x64"
model = ["views/sram/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["views/sram/fakeregfile_64x64.v"]

# The bench builds the whole top, so the top's other macros need their models here too.
[[macro]]
name = "fakeram7_256x256"
model = ["views/sram/fakeram7_256x256.v"]

[[macro]]
name = "fbc_tsense"
lef = "views/tsense/fbc_tsense.lef"
lib = { slow = "views/tsense/fbc_tsense_ss.lib", typical = "views/tsense/fbc_tsense_tt.lib", fast = "views/tsense/fbc_tsense_ff.lib" }
model = ["views/tsense/fbc_tsense_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location in the layout; the RTL leaves scan_in unread and ties scan_out low"

# COVERAGE EXCLUSIONS
# Code that no input reaches at the planned size, each with the argument.
[[coverage.exclude]]
module = "fbc_wavefront"
text = ["step_pass[0] <= leader_run && (step_col[0] == 6'd63)"]
reason = "with ROWS at 8 a tile takes one pass (PASSES is 1), so the leader stops at column 63 and never runs past it. The arm serves ROWS 4, where a tile takes two passes"
