include = "signoff/fbc_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fbc_top/synth/netlist.v"
def = "build/fbc_top/6_final.def"
gds = "build/fbc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fbc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fbc_top.shift.sdc"]

# SCAN PORTS IN FUNCTIONAL MODE
# The chains are idle with scan_en at 0; doc/budgets.rst gives them the smallest pin budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_256x256"
model = ["views/sram/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/sram/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["views/sram/fakeregfile_64x64.v"]

[[macro]]
name = "fbc_tsense"
lef = "views/tsense/fbc_tsense.lef"
lib = { slow = "views/tsense/fbc_tsense_ss.lib", typical = "views/tsense/fbc_tsense_tt.lib", fast = "views/tsense/fbc_tsense_ff.lib" }
model = ["views/tsense/fbc_tsense_model.sv"]

[[macro]]
name = "fbc_slice"
lef = "build/fbc_slice/fbc_slice.lef"
gds = "build/fbc_slice/6_final.gds"
lib = { slow = "build/fbc_slice/fbc_slice_slow.lib", typical = "build/fbc_slice/fbc_slice_typical.lib", fast = "build/fbc_slice/fbc_slice_fast.lib" }

[[macro]]
name = "fbc_enc"
lef = "build/fbc_enc/fbc_enc.lef"
gds = "build/fbc_enc/6_final.gds"
lib = { slow = "build/fbc_enc/fbc_enc_slow.lib", typical = "build/fbc_enc/fbc_enc_typical.lib", fast = "build/fbc_enc/fbc_enc_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location in the layout; the RTL leaves scan_in unread and ties scan_out low"
