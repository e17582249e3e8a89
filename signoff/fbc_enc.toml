include = "signoff/fbc_enc.limits.toml"
design = "designs/fbc_enc.json"
patience = 2

[files]
synth = "build/fbc_enc/synth/netlist.v"
def = "build/fbc_enc/6_final.def"
gds = "build/fbc_enc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbc_enc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_enc.shift.sdc"]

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
name = "in_*"
modes = ["func"]
input_ns = [0.06, 0.5]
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
name = "in_*"
modes = ["shift"]
input_ns = [0.06, 5.0]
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
module = "fbc_enc_merge"
text = ["default: state <= IDLE;"]
reason = "nine of the sixteen codes of the 4-bit state are used and every transition names one of them, so no input reaches an unused code"
