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
# The chains are idle with scan_en at 0; doc/budgets.rst gives the wire across the top all but 20 ps.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.02]
output_ns = [0.0, 0.02]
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

# COVERAGE EXCLUSIONS
# Code that no input reaches at the planned size, each with the argument.
[[coverage.exclude]]
module = "fbc_cfg"
text = ["default: ;"]
reason = "the bank's clock gate opens only for a write to a bank register or in the ring reset, so the write case never meets another index"

[[coverage.exclude]]
module = "fbc_enc_merge"
text = ["default: state <= IDLE;"]
reason = "nine of the sixteen codes of the 4-bit state are used and every transition names one of them, so no input reaches an unused code"

[[coverage.exclude]]
module = "fbc_rd_arb"
text = ["busy_taken[k] = (busy[k] > 6'd59)"]
reason = "busy gains 4 at each read handshake of a slice and loses 1 a cycle, and a continuation read is granted only while busy is at most 3 and no read of its slice is on the way. While busy stays above 3, the slice's handshakes are at most one continuation read and the first reads of distinct tiles. At most 8 of these tiles are held at once (the slice's descriptors), and a tile is freed only after the fan-out has delivered its beats, which it does at most once every 4 cycles after the first two. So at most 10 + d / 4 reads come in d cycles, busy stays at most 3 + 40 = 43, and the arm only keeps the 6-bit count from wrapping"

[[coverage.exclude]]
module = "fbc_wr"
text = ["default: begin"]
reason = "six of the eight codes of the 3-bit write sequence are used and every transition names one of them, so no input reaches an unused code"

[[coverage.exclude]]
module = "fbc_wavefront"
text = ["step_pass[0] <= leader_run && (step_col[0] == 6'd63)"]
reason = "with ROWS at 8 a tile takes one pass (PASSES is 1), so the leader stops at column 63 and never runs past it. The arm serves ROWS 4, where a tile takes two passes"

# BUMPS
# The chip's bumps feed the top: 16 um pads on a 40 um pitch for each rail, and one pad of each rail over
# the sensor, each feeding every M9 strap of its rail under it. flow/fbc_top/bump_sources.tcl writes these
# points from the layout's straps.
[power]
sources.VDD = [
  ["M9", 206.240, 112.272],
  ["M9", 206.240, 116.272],
  ["M9", 206.240, 120.272],
  ["M9", 206.240, 124.272],
  ["M9", 199.760, 112.272],
  ["M9", 199.760, 116.272],
  ["M9", 199.760, 120.272],
  ["M9", 199.760, 124.272],
  ["M9", 193.280, 112.272],
  ["M9", 193.280, 116.272],
  ["M9", 193.280, 120.272],
  ["M9", 193.280, 124.272],
  ["M9", 24.800, 14.000],
  ["M9", 24.800, 18.000],
  ["M9", 24.800, 22.000],
  ["M9", 24.800, 26.000],
  ["M9", 18.320, 14.000],
  ["M9", 18.320, 18.000],
  ["M9", 18.320, 22.000],
  ["M9", 18.320, 26.000],
  ["M9", 24.800, 54.000],
  ["M9", 24.800, 58.000],
  ["M9", 24.800, 62.000],
  ["M9", 24.800, 66.000],
  ["M9", 18.320, 54.000],
  ["M9", 18.320, 58.000],
  ["M9", 18.320, 62.000],
  ["M9", 18.320, 66.000],
  ["M9", 24.800, 94.000],
  ["M9", 24.800, 98.000],
  ["M9", 24.800, 102.000],
  ["M9", 24.800, 106.000],
  ["M9", 18.320, 94.000],
  ["M9", 18.320, 98.000],
  ["M9", 18.320, 102.000],
  ["M9", 18.320, 106.000],
  ["M9", 24.800, 134.000],
  ["M9", 24.800, 138.000],
  ["M9", 24.800, 142.000],
  ["M9", 24.800, 146.000],
  ["M9", 18.320, 134.000],
  ["M9", 18.320, 138.000],
  ["M9", 18.320, 142.000],
  ["M9", 18.320, 146.000],
  ["M9", 24.800, 174.000],
  ["M9", 24.800, 178.000],
  ["M9", 24.800, 182.000],
  ["M9", 24.800, 186.000],
  ["M9", 18.320, 174.000],
  ["M9", 18.320, 178.000],
  ["M9", 18.320, 182.000],
  ["M9", 18.320, 186.000],
  ["M9", 24.800, 214.000],
  ["M9", 24.800, 218.000],
  ["M9", 24.800, 222.000],
  ["M9", 24.800, 226.000],
  ["M9", 18.320, 214.000],
  ["M9", 18.320, 218.000],
  ["M9", 18.320, 222.000],
  ["M9", 18.320, 226.000],
  ["M9", 63.680, 14.000],
  ["M9", 63.680, 18.000],
  ["M9", 63.680, 22.000],
  ["M9", 63.680, 26.000],
  ["M9", 57.200, 14.000],
  ["M9", 57.200, 18.000],
  ["M9", 57.200, 22.000],
  ["M9", 57.200, 26.000],
  ["M9", 63.680, 54.000],
  ["M9", 63.680, 58.000],
  ["M9", 63.680, 62.000],
  ["M9", 63.680, 66.000],
  ["M9", 57.200, 54.000],
  ["M9", 57.200, 58.000],
  ["M9", 57.200, 62.000],
  ["M9", 57.200, 66.000],
  ["M9", 63.680, 94.000],
  ["M9", 63.680, 98.000],
  ["M9", 63.680, 102.000],
  ["M9", 63.680, 106.000],
  ["M9", 57.200, 94.000],
  ["M9", 57.200, 98.000],
  ["M9", 57.200, 102.000],
  ["M9", 57.200, 106.000],
  ["M9", 63.680, 134.000],
  ["M9", 63.680, 138.000],
  ["M9", 63.680, 142.000],
  ["M9", 63.680, 146.000],
  ["M9", 57.200, 134.000],
  ["M9", 57.200, 138.000],
  ["M9", 57.200, 142.000],
  ["M9", 57.200, 146.000],
  ["M9", 63.680, 174.000],
  ["M9", 63.680, 178.000],
  ["M9", 63.680, 182.000],
  ["M9", 63.680, 186.000],
  ["M9", 57.200, 174.000],
  ["M9", 57.200, 178.000],
  ["M9", 57.200, 182.000],
  ["M9", 57.200, 186.000],
  ["M9", 63.680, 214.000],
  ["M9", 63.680, 218.000],
  ["M9", 63.680, 222.000],
  ["M9", 63.680, 226.000],
  ["M9", 57.200, 214.000],
  ["M9", 57.200, 218.000],
  ["M9", 57.200, 222.000],
  ["M9", 57.200, 226.000],
  ["M9", 102.560, 14.000],
  ["M9", 102.560, 18.000],
  ["M9", 102.560, 22.000],
  ["M9", 102.560, 26.000],
  ["M9", 96.080, 14.000],
  ["M9", 96.080, 18.000],
  ["M9", 96.080, 22.000],
  ["M9", 96.080, 26.000],
  ["M9", 102.560, 54.000],
  ["M9", 102.560, 58.000],
  ["M9", 102.560, 62.000],
  ["M9", 102.560, 66.000],
  ["M9", 96.080, 54.000],
  ["M9", 96.080, 58.000],
  ["M9", 96.080, 62.000],
  ["M9", 96.080, 66.000],
  ["M9", 102.560, 94.000],
  ["M9", 102.560, 98.000],
  ["M9", 102.560, 102.000],
  ["M9", 102.560, 106.000],
  ["M9", 96.080, 94.000],
  ["M9", 96.080, 98.000],
  ["M9", 96.080, 102.000],
  ["M9", 96.080, 106.000],
  ["M9", 102.560, 134.000],
  ["M9", 102.560, 138.000],
  ["M9", 102.560, 142.000],
  ["M9", 102.560, 146.000],
  ["M9", 96.080, 134.000],
  ["M9", 96.080, 138.000],
  ["M9", 96.080, 142.000],
  ["M9", 96.080, 146.000],
  ["M9", 102.560, 174.000],
  ["M9", 102.560, 178.000],
  ["M9", 102.560, 182.000],
  ["M9", 102.560, 186.000],
  ["M9", 96.080, 174.000],
  ["M9", 96.080, 178.000],
  ["M9", 96.080, 182.000],
  ["M9", 96.080, 186.000],
  ["M9", 102.560, 214.000],
  ["M9", 102.560, 218.000],
  ["M9", 102.560, 222.000],
  ["M9", 102.560, 226.000],
  ["M9", 96.080, 214.000],
  ["M9", 96.080, 218.000],
  ["M9", 96.080, 222.000],
  ["M9", 96.080, 226.000],
  ["M9", 147.920, 14.000],
  ["M9", 147.920, 18.000],
  ["M9", 147.920, 22.000],
  ["M9", 147.920, 26.000],
  ["M9", 141.440, 14.000],
  ["M9", 141.440, 18.000],
  ["M9", 141.440, 22.000],
  ["M9", 141.440, 26.000],
  ["M9", 134.960, 14.000],
  ["M9", 134.960, 18.000],
  ["M9", 134.960, 22.000],
  ["M9", 134.960, 26.000],
  ["M9", 147.920, 54.000],
  ["M9", 147.920, 58.000],
  ["M9", 147.920, 62.000],
  ["M9", 147.920, 66.000],
  ["M9", 141.440, 54.000],
  ["M9", 141.440, 58.000],
  ["M9", 141.440, 62.000],
  ["M9", 141.440, 66.000],
  ["M9", 134.960, 54.000],
  ["M9", 134.960, 58.000],
  ["M9", 134.960, 62.000],
  ["M9", 134.960, 66.000],
  ["M9", 147.920, 94.000],
  ["M9", 147.920, 98.000],
  ["M9", 147.920, 102.000],
  ["M9", 147.920, 106.000],
  ["M9", 141.440, 94.000],
  ["M9", 141.440, 98.000],
  ["M9", 141.440, 102.000],
  ["M9", 141.440, 106.000],
  ["M9", 134.960, 94.000],
  ["M9", 134.960, 98.000],
  ["M9", 134.960, 102.000],
  ["M9", 134.960, 106.000],
  ["M9", 147.920, 134.000],
  ["M9", 147.920, 138.000],
  ["M9", 147.920, 142.000],
  ["M9", 147.920, 146.000],
  ["M9", 141.440, 134.000],
  ["M9", 141.440, 138.000],
  ["M9", 141.440, 142.000],
  ["M9", 141.440, 146.000],
  ["M9", 134.960, 134.000],
  ["M9", 134.960, 138.000],
  ["M9", 134.960, 142.000],
  ["M9", 134.960, 146.000],
  ["M9", 147.920, 174.000],
  ["M9", 147.920, 178.000],
  ["M9", 147.920, 182.000],
  ["M9", 147.920, 186.000],
  ["M9", 141.440, 174.000],
  ["M9", 141.440, 178.000],
  ["M9", 141.440, 182.000],
  ["M9", 141.440, 186.000],
  ["M9", 134.960, 174.000],
  ["M9", 134.960, 178.000],
  ["M9", 134.960, 182.000],
  ["M9", 134.960, 186.000],
  ["M9", 147.920, 214.000],
  ["M9", 147.920, 218.000],
  ["M9", 147.920, 222.000],
  ["M9", 147.920, 226.000],
  ["M9", 141.440, 214.000],
  ["M9", 141.440, 218.000],
  ["M9", 141.440, 222.000],
  ["M9", 141.440, 226.000],
  ["M9", 134.960, 214.000],
  ["M9", 134.960, 218.000],
  ["M9", 134.960, 222.000],
  ["M9", 134.960, 226.000],
  ["M9", 186.800, 14.000],
  ["M9", 186.800, 18.000],
  ["M9", 186.800, 22.000],
  ["M9", 186.800, 26.000],
  ["M9", 180.320, 14.000],
  ["M9", 180.320, 18.000],
  ["M9", 180.320, 22.000],
  ["M9", 180.320, 26.000],
  ["M9", 173.840, 14.000],
  ["M9", 173.840, 18.000],
  ["M9", 173.840, 22.000],
  ["M9", 173.840, 26.000],
  ["M9", 186.800, 54.000],
  ["M9", 186.800, 58.000],
  ["M9", 186.800, 62.000],
  ["M9", 186.800, 66.000],
  ["M9", 180.320, 54.000],
  ["M9", 180.320, 58.000],
  ["M9", 180.320, 62.000],
  ["M9", 180.320, 66.000],
  ["M9", 173.840, 54.000],
  ["M9", 173.840, 58.000],
  ["M9", 173.840, 62.000],
  ["M9", 173.840, 66.000],
  ["M9", 186.800, 94.000],
  ["M9", 186.800, 98.000],
  ["M9", 186.800, 102.000],
  ["M9", 186.800, 106.000],
  ["M9", 180.320, 94.000],
  ["M9", 180.320, 98.000],
  ["M9", 180.320, 102.000],
  ["M9", 180.320, 106.000],
  ["M9", 173.840, 94.000],
  ["M9", 173.840, 98.000],
  ["M9", 173.840, 102.000],
  ["M9", 173.840, 106.000],
  ["M9", 186.800, 134.000],
  ["M9", 186.800, 138.000],
  ["M9", 186.800, 142.000],
  ["M9", 186.800, 146.000],
  ["M9", 180.320, 134.000],
  ["M9", 180.320, 138.000],
  ["M9", 180.320, 142.000],
  ["M9", 180.320, 146.000],
  ["M9", 173.840, 134.000],
  ["M9", 173.840, 138.000],
  ["M9", 173.840, 142.000],
  ["M9", 173.840, 146.000],
  ["M9", 186.800, 174.000],
  ["M9", 186.800, 178.000],
  ["M9", 186.800, 182.000],
  ["M9", 186.800, 186.000],
  ["M9", 180.320, 174.000],
  ["M9", 180.320, 178.000],
  ["M9", 180.320, 182.000],
  ["M9", 180.320, 186.000],
  ["M9", 173.840, 174.000],
  ["M9", 173.840, 178.000],
  ["M9", 173.840, 182.000],
  ["M9", 173.840, 186.000],
  ["M9", 186.800, 214.000],
  ["M9", 186.800, 218.000],
  ["M9", 186.800, 222.000],
  ["M9", 186.800, 226.000],
  ["M9", 180.320, 214.000],
  ["M9", 180.320, 218.000],
  ["M9", 180.320, 222.000],
  ["M9", 180.320, 226.000],
  ["M9", 173.840, 214.000],
  ["M9", 173.840, 218.000],
  ["M9", 173.840, 222.000],
  ["M9", 173.840, 226.000],
  ["M9", 225.680, 14.000],
  ["M9", 225.680, 18.000],
  ["M9", 225.680, 22.000],
  ["M9", 225.680, 26.000],
  ["M9", 219.200, 14.000],
  ["M9", 219.200, 18.000],
  ["M9", 219.200, 22.000],
  ["M9", 219.200, 26.000],
  ["M9", 212.720, 14.000],
  ["M9", 212.720, 18.000],
  ["M9", 212.720, 22.000],
  ["M9", 212.720, 26.000],
  ["M9", 225.680, 54.000],
  ["M9", 225.680, 58.000],
  ["M9", 225.680, 62.000],
  ["M9", 225.680, 66.000],
  ["M9", 219.200, 54.000],
  ["M9", 219.200, 58.000],
  ["M9", 219.200, 62.000],
  ["M9", 219.200, 66.000],
  ["M9", 212.720, 54.000],
  ["M9", 212.720, 58.000],
  ["M9", 212.720, 62.000],
  ["M9", 212.720, 66.000],
  ["M9", 225.680, 94.000],
  ["M9", 225.680, 98.000],
  ["M9", 225.680, 102.000],
  ["M9", 225.680, 106.000],
  ["M9", 219.200, 94.000],
  ["M9", 219.200, 98.000],
  ["M9", 219.200, 102.000],
  ["M9", 219.200, 106.000],
  ["M9", 212.720, 94.000],
  ["M9", 212.720, 98.000],
  ["M9", 212.720, 102.000],
  ["M9", 212.720, 106.000],
  ["M9", 225.680, 134.000],
  ["M9", 225.680, 138.000],
  ["M9", 225.680, 142.000],
  ["M9", 225.680, 146.000],
  ["M9", 219.200, 134.000],
  ["M9", 219.200, 138.000],
  ["M9", 219.200, 142.000],
  ["M9", 219.200, 146.000],
  ["M9", 212.720, 134.000],
  ["M9", 212.720, 138.000],
  ["M9", 212.720, 142.000],
  ["M9", 212.720, 146.000],
  ["M9", 225.680, 174.000],
  ["M9", 225.680, 178.000],
  ["M9", 225.680, 182.000],
  ["M9", 225.680, 186.000],
  ["M9", 219.200, 174.000],
  ["M9", 219.200, 178.000],
  ["M9", 219.200, 182.000],
  ["M9", 219.200, 186.000],
  ["M9", 212.720, 174.000],
  ["M9", 212.720, 178.000],
  ["M9", 212.720, 182.000],
  ["M9", 212.720, 186.000],
  ["M9", 225.680, 214.000],
  ["M9", 225.680, 218.000],
  ["M9", 225.680, 222.000],
  ["M9", 225.680, 226.000],
  ["M9", 219.200, 214.000],
  ["M9", 219.200, 218.000],
  ["M9", 219.200, 222.000],
  ["M9", 219.200, 226.000],
  ["M9", 212.720, 214.000],
  ["M9", 212.720, 218.000],
  ["M9", 212.720, 222.000],
  ["M9", 212.720, 226.000],
  ["M9", 264.560, 14.000],
  ["M9", 264.560, 18.000],
  ["M9", 264.560, 22.000],
  ["M9", 264.560, 26.000],
  ["M9", 258.080, 14.000],
  ["M9", 258.080, 18.000],
  ["M9", 258.080, 22.000],
  ["M9", 258.080, 26.000],
  ["M9", 264.560, 54.000],
  ["M9", 264.560, 58.000],
  ["M9", 264.560, 62.000],
  ["M9", 264.560, 66.000],
  ["M9", 258.080, 54.000],
  ["M9", 258.080, 58.000],
  ["M9", 258.080, 62.000],
  ["M9", 258.080, 66.000],
  ["M9", 264.560, 94.000],
  ["M9", 264.560, 98.000],
  ["M9", 264.560, 102.000],
  ["M9", 264.560, 106.000],
  ["M9", 258.080, 94.000],
  ["M9", 258.080, 98.000],
  ["M9", 258.080, 102.000],
  ["M9", 258.080, 106.000],
  ["M9", 264.560, 134.000],
  ["M9", 264.560, 138.000],
  ["M9", 264.560, 142.000],
  ["M9", 264.560, 146.000],
  ["M9", 258.080, 134.000],
  ["M9", 258.080, 138.000],
  ["M9", 258.080, 142.000],
  ["M9", 258.080, 146.000],
  ["M9", 264.560, 174.000],
  ["M9", 264.560, 178.000],
  ["M9", 264.560, 182.000],
  ["M9", 264.560, 186.000],
  ["M9", 258.080, 174.000],
  ["M9", 258.080, 178.000],
  ["M9", 258.080, 182.000],
  ["M9", 258.080, 186.000],
  ["M9", 264.560, 214.000],
  ["M9", 264.560, 218.000],
  ["M9", 264.560, 222.000],
  ["M9", 264.560, 226.000],
  ["M9", 258.080, 214.000],
  ["M9", 258.080, 218.000],
  ["M9", 258.080, 222.000],
  ["M9", 258.080, 226.000],
  ["M9", 303.440, 14.000],
  ["M9", 303.440, 18.000],
  ["M9", 303.440, 22.000],
  ["M9", 303.440, 26.000],
  ["M9", 296.960, 14.000],
  ["M9", 296.960, 18.000],
  ["M9", 296.960, 22.000],
  ["M9", 296.960, 26.000],
  ["M9", 303.440, 54.000],
  ["M9", 303.440, 58.000],
  ["M9", 303.440, 62.000],
  ["M9", 303.440, 66.000],
  ["M9", 296.960, 54.000],
  ["M9", 296.960, 58.000],
  ["M9", 296.960, 62.000],
  ["M9", 296.960, 66.000],
  ["M9", 303.440, 94.000],
  ["M9", 303.440, 98.000],
  ["M9", 303.440, 102.000],
  ["M9", 303.440, 106.000],
  ["M9", 296.960, 94.000],
  ["M9", 296.960, 98.000],
  ["M9", 296.960, 102.000],
  ["M9", 296.960, 106.000],
  ["M9", 303.440, 134.000],
  ["M9", 303.440, 138.000],
  ["M9", 303.440, 142.000],
  ["M9", 303.440, 146.000],
  ["M9", 296.960, 134.000],
  ["M9", 296.960, 138.000],
  ["M9", 296.960, 142.000],
  ["M9", 296.960, 146.000],
  ["M9", 303.440, 174.000],
  ["M9", 303.440, 178.000],
  ["M9", 303.440, 182.000],
  ["M9", 303.440, 186.000],
  ["M9", 296.960, 174.000],
  ["M9", 296.960, 178.000],
  ["M9", 296.960, 182.000],
  ["M9", 296.960, 186.000],
  ["M9", 303.440, 214.000],
  ["M9", 303.440, 218.000],
  ["M9", 303.440, 222.000],
  ["M9", 303.440, 226.000],
  ["M9", 296.960, 214.000],
  ["M9", 296.960, 218.000],
  ["M9", 296.960, 222.000],
  ["M9", 296.960, 226.000],
  ["M9", 342.320, 14.000],
  ["M9", 342.320, 18.000],
  ["M9", 342.320, 22.000],
  ["M9", 342.320, 26.000],
  ["M9", 335.840, 14.000],
  ["M9", 335.840, 18.000],
  ["M9", 335.840, 22.000],
  ["M9", 335.840, 26.000],
  ["M9", 342.320, 54.000],
  ["M9", 342.320, 58.000],
  ["M9", 342.320, 62.000],
  ["M9", 342.320, 66.000],
  ["M9", 335.840, 54.000],
  ["M9", 335.840, 58.000],
  ["M9", 335.840, 62.000],
  ["M9", 335.840, 66.000],
  ["M9", 342.320, 94.000],
  ["M9", 342.320, 98.000],
  ["M9", 342.320, 102.000],
  ["M9", 342.320, 106.000],
  ["M9", 335.840, 94.000],
  ["M9", 335.840, 98.000],
  ["M9", 335.840, 102.000],
  ["M9", 335.840, 106.000],
  ["M9", 342.320, 134.000],
  ["M9", 342.320, 138.000],
  ["M9", 342.320, 142.000],
  ["M9", 342.320, 146.000],
  ["M9", 335.840, 134.000],
  ["M9", 335.840, 138.000],
  ["M9", 335.840, 142.000],
  ["M9", 335.840, 146.000],
  ["M9", 342.320, 174.000],
  ["M9", 342.320, 178.000],
  ["M9", 342.320, 182.000],
  ["M9", 342.320, 186.000],
  ["M9", 335.840, 174.000],
  ["M9", 335.840, 178.000],
  ["M9", 335.840, 182.000],
  ["M9", 335.840, 186.000],
  ["M9", 342.320, 214.000],
  ["M9", 342.320, 218.000],
  ["M9", 342.320, 222.000],
  ["M9", 342.320, 226.000],
  ["M9", 335.840, 214.000],
  ["M9", 335.840, 218.000],
  ["M9", 335.840, 222.000],
  ["M9", 335.840, 226.000],
]
sources.VSS = [
  ["M9", 222.480, 112.272],
  ["M9", 222.480, 116.272],
  ["M9", 222.480, 120.272],
  ["M9", 222.480, 124.272],
  ["M9", 216.000, 112.272],
  ["M9", 216.000, 116.272],
  ["M9", 216.000, 120.272],
  ["M9", 216.000, 124.272],
  ["M9", 209.520, 112.272],
  ["M9", 209.520, 116.272],
  ["M9", 209.520, 120.272],
  ["M9", 209.520, 124.272],
  ["M9", 47.520, 34.000],
  ["M9", 47.520, 38.000],
  ["M9", 47.520, 42.000],
  ["M9", 47.520, 46.000],
  ["M9", 41.040, 34.000],
  ["M9", 41.040, 38.000],
  ["M9", 41.040, 42.000],
  ["M9", 41.040, 46.000],
  ["M9", 34.560, 34.000],
  ["M9", 34.560, 38.000],
  ["M9", 34.560, 42.000],
  ["M9", 34.560, 46.000],
  ["M9", 47.520, 74.000],
  ["M9", 47.520, 78.000],
  ["M9", 47.520, 82.000],
  ["M9", 47.520, 86.000],
  ["M9", 41.040, 74.000],
  ["M9", 41.040, 78.000],
  ["M9", 41.040, 82.000],
  ["M9", 41.040, 86.000],
  ["M9", 34.560, 74.000],
  ["M9", 34.560, 78.000],
  ["M9", 34.560, 82.000],
  ["M9", 34.560, 86.000],
  ["M9", 47.520, 114.000],
  ["M9", 47.520, 118.000],
  ["M9", 47.520, 122.000],
  ["M9", 47.520, 126.000],
  ["M9", 41.040, 114.000],
  ["M9", 41.040, 118.000],
  ["M9", 41.040, 122.000],
  ["M9", 41.040, 126.000],
  ["M9", 34.560, 114.000],
  ["M9", 34.560, 118.000],
  ["M9", 34.560, 122.000],
  ["M9", 34.560, 126.000],
  ["M9", 47.520, 154.000],
  ["M9", 47.520, 158.000],
  ["M9", 47.520, 162.000],
  ["M9", 47.520, 166.000],
  ["M9", 41.040, 154.000],
  ["M9", 41.040, 158.000],
  ["M9", 41.040, 162.000],
  ["M9", 41.040, 166.000],
  ["M9", 34.560, 154.000],
  ["M9", 34.560, 158.000],
  ["M9", 34.560, 162.000],
  ["M9", 34.560, 166.000],
  ["M9", 47.520, 194.000],
  ["M9", 47.520, 198.000],
  ["M9", 47.520, 202.000],
  ["M9", 47.520, 206.000],
  ["M9", 41.040, 194.000],
  ["M9", 41.040, 198.000],
  ["M9", 41.040, 202.000],
  ["M9", 41.040, 206.000],
  ["M9", 34.560, 194.000],
  ["M9", 34.560, 198.000],
  ["M9", 34.560, 202.000],
  ["M9", 34.560, 206.000],
  ["M9", 47.520, 234.000],
  ["M9", 47.520, 238.000],
  ["M9", 47.520, 242.000],
  ["M9", 47.520, 246.000],
  ["M9", 41.040, 234.000],
  ["M9", 41.040, 238.000],
  ["M9", 41.040, 242.000],
  ["M9", 41.040, 246.000],
  ["M9", 34.560, 234.000],
  ["M9", 34.560, 238.000],
  ["M9", 34.560, 242.000],
  ["M9", 34.560, 246.000],
  ["M9", 86.400, 34.000],
  ["M9", 86.400, 38.000],
  ["M9", 86.400, 42.000],
  ["M9", 86.400, 46.000],
  ["M9", 79.920, 34.000],
  ["M9", 79.920, 38.000],
  ["M9", 79.920, 42.000],
  ["M9", 79.920, 46.000],
  ["M9", 73.440, 34.000],
  ["M9", 73.440, 38.000],
  ["M9", 73.440, 42.000],
  ["M9", 73.440, 46.000],
  ["M9", 86.400, 74.000],
  ["M9", 86.400, 78.000],
  ["M9", 86.400, 82.000],
  ["M9", 86.400, 86.000],
  ["M9", 79.920, 74.000],
  ["M9", 79.920, 78.000],
  ["M9", 79.920, 82.000],
  ["M9", 79.920, 86.000],
  ["M9", 73.440, 74.000],
  ["M9", 73.440, 78.000],
  ["M9", 73.440, 82.000],
  ["M9", 73.440, 86.000],
  ["M9", 86.400, 114.000],
  ["M9", 86.400, 118.000],
  ["M9", 86.400, 122.000],
  ["M9", 86.400, 126.000],
  ["M9", 79.920, 114.000],
  ["M9", 79.920, 118.000],
  ["M9", 79.920, 122.000],
  ["M9", 79.920, 126.000],
  ["M9", 73.440, 114.000],
  ["M9", 73.440, 118.000],
  ["M9", 73.440, 122.000],
  ["M9", 73.440, 126.000],
  ["M9", 86.400, 154.000],
  ["M9", 86.400, 158.000],
  ["M9", 86.400, 162.000],
  ["M9", 86.400, 166.000],
  ["M9", 79.920, 154.000],
  ["M9", 79.920, 158.000],
  ["M9", 79.920, 162.000],
  ["M9", 79.920, 166.000],
  ["M9", 73.440, 154.000],
  ["M9", 73.440, 158.000],
  ["M9", 73.440, 162.000],
  ["M9", 73.440, 166.000],
  ["M9", 86.400, 194.000],
  ["M9", 86.400, 198.000],
  ["M9", 86.400, 202.000],
  ["M9", 86.400, 206.000],
  ["M9", 79.920, 194.000],
  ["M9", 79.920, 198.000],
  ["M9", 79.920, 202.000],
  ["M9", 79.920, 206.000],
  ["M9", 73.440, 194.000],
  ["M9", 73.440, 198.000],
  ["M9", 73.440, 202.000],
  ["M9", 73.440, 206.000],
  ["M9", 86.400, 234.000],
  ["M9", 86.400, 238.000],
  ["M9", 86.400, 242.000],
  ["M9", 86.400, 246.000],
  ["M9", 79.920, 234.000],
  ["M9", 79.920, 238.000],
  ["M9", 79.920, 242.000],
  ["M9", 79.920, 246.000],
  ["M9", 73.440, 234.000],
  ["M9", 73.440, 238.000],
  ["M9", 73.440, 242.000],
  ["M9", 73.440, 246.000],
  ["M9", 125.280, 34.000],
  ["M9", 125.280, 38.000],
  ["M9", 125.280, 42.000],
  ["M9", 125.280, 46.000],
  ["M9", 118.800, 34.000],
  ["M9", 118.800, 38.000],
  ["M9", 118.800, 42.000],
  ["M9", 118.800, 46.000],
  ["M9", 112.320, 34.000],
  ["M9", 112.320, 38.000],
  ["M9", 112.320, 42.000],
  ["M9", 112.320, 46.000],
  ["M9", 125.280, 74.000],
  ["M9", 125.280, 78.000],
  ["M9", 125.280, 82.000],
  ["M9", 125.280, 86.000],
  ["M9", 118.800, 74.000],
  ["M9", 118.800, 78.000],
  ["M9", 118.800, 82.000],
  ["M9", 118.800, 86.000],
  ["M9", 112.320, 74.000],
  ["M9", 112.320, 78.000],
  ["M9", 112.320, 82.000],
  ["M9", 112.320, 86.000],
  ["M9", 125.280, 114.000],
  ["M9", 125.280, 118.000],
  ["M9", 125.280, 122.000],
  ["M9", 125.280, 126.000],
  ["M9", 118.800, 114.000],
  ["M9", 118.800, 118.000],
  ["M9", 118.800, 122.000],
  ["M9", 118.800, 126.000],
  ["M9", 112.320, 114.000],
  ["M9", 112.320, 118.000],
  ["M9", 112.320, 122.000],
  ["M9", 112.320, 126.000],
  ["M9", 125.280, 154.000],
  ["M9", 125.280, 158.000],
  ["M9", 125.280, 162.000],
  ["M9", 125.280, 166.000],
  ["M9", 118.800, 154.000],
  ["M9", 118.800, 158.000],
  ["M9", 118.800, 162.000],
  ["M9", 118.800, 166.000],
  ["M9", 112.320, 154.000],
  ["M9", 112.320, 158.000],
  ["M9", 112.320, 162.000],
  ["M9", 112.320, 166.000],
  ["M9", 125.280, 194.000],
  ["M9", 125.280, 198.000],
  ["M9", 125.280, 202.000],
  ["M9", 125.280, 206.000],
  ["M9", 118.800, 194.000],
  ["M9", 118.800, 198.000],
  ["M9", 118.800, 202.000],
  ["M9", 118.800, 206.000],
  ["M9", 112.320, 194.000],
  ["M9", 112.320, 198.000],
  ["M9", 112.320, 202.000],
  ["M9", 112.320, 206.000],
  ["M9", 125.280, 234.000],
  ["M9", 125.280, 238.000],
  ["M9", 125.280, 242.000],
  ["M9", 125.280, 246.000],
  ["M9", 118.800, 234.000],
  ["M9", 118.800, 238.000],
  ["M9", 118.800, 242.000],
  ["M9", 118.800, 246.000],
  ["M9", 112.320, 234.000],
  ["M9", 112.320, 238.000],
  ["M9", 112.320, 242.000],
  ["M9", 112.320, 246.000],
  ["M9", 164.160, 34.000],
  ["M9", 164.160, 38.000],
  ["M9", 164.160, 42.000],
  ["M9", 164.160, 46.000],
  ["M9", 157.680, 34.000],
  ["M9", 157.680, 38.000],
  ["M9", 157.680, 42.000],
  ["M9", 157.680, 46.000],
  ["M9", 164.160, 74.000],
  ["M9", 164.160, 78.000],
  ["M9", 164.160, 82.000],
  ["M9", 164.160, 86.000],
  ["M9", 157.680, 74.000],
  ["M9", 157.680, 78.000],
  ["M9", 157.680, 82.000],
  ["M9", 157.680, 86.000],
  ["M9", 164.160, 114.000],
  ["M9", 164.160, 118.000],
  ["M9", 164.160, 122.000],
  ["M9", 164.160, 126.000],
  ["M9", 157.680, 114.000],
  ["M9", 157.680, 118.000],
  ["M9", 157.680, 122.000],
  ["M9", 157.680, 126.000],
  ["M9", 164.160, 154.000],
  ["M9", 164.160, 158.000],
  ["M9", 164.160, 162.000],
  ["M9", 164.160, 166.000],
  ["M9", 157.680, 154.000],
  ["M9", 157.680, 158.000],
  ["M9", 157.680, 162.000],
  ["M9", 157.680, 166.000],
  ["M9", 164.160, 194.000],
  ["M9", 164.160, 198.000],
  ["M9", 164.160, 202.000],
  ["M9", 164.160, 206.000],
  ["M9", 157.680, 194.000],
  ["M9", 157.680, 198.000],
  ["M9", 157.680, 202.000],
  ["M9", 157.680, 206.000],
  ["M9", 164.160, 234.000],
  ["M9", 164.160, 238.000],
  ["M9", 164.160, 242.000],
  ["M9", 164.160, 246.000],
  ["M9", 157.680, 234.000],
  ["M9", 157.680, 238.000],
  ["M9", 157.680, 242.000],
  ["M9", 157.680, 246.000],
  ["M9", 203.040, 34.000],
  ["M9", 203.040, 38.000],
  ["M9", 203.040, 42.000],
  ["M9", 203.040, 46.000],
  ["M9", 196.560, 34.000],
  ["M9", 196.560, 38.000],
  ["M9", 196.560, 42.000],
  ["M9", 196.560, 46.000],
  ["M9", 203.040, 74.000],
  ["M9", 203.040, 78.000],
  ["M9", 203.040, 82.000],
  ["M9", 203.040, 86.000],
  ["M9", 196.560, 74.000],
  ["M9", 196.560, 78.000],
  ["M9", 196.560, 82.000],
  ["M9", 196.560, 86.000],
  ["M9", 203.040, 154.000],
  ["M9", 203.040, 158.000],
  ["M9", 203.040, 162.000],
  ["M9", 203.040, 166.000],
  ["M9", 196.560, 154.000],
  ["M9", 196.560, 158.000],
  ["M9", 196.560, 162.000],
  ["M9", 196.560, 166.000],
  ["M9", 203.040, 194.000],
  ["M9", 203.040, 198.000],
  ["M9", 203.040, 202.000],
  ["M9", 203.040, 206.000],
  ["M9", 196.560, 194.000],
  ["M9", 196.560, 198.000],
  ["M9", 196.560, 202.000],
  ["M9", 196.560, 206.000],
  ["M9", 203.040, 234.000],
  ["M9", 203.040, 238.000],
  ["M9", 203.040, 242.000],
  ["M9", 203.040, 246.000],
  ["M9", 196.560, 234.000],
  ["M9", 196.560, 238.000],
  ["M9", 196.560, 242.000],
  ["M9", 196.560, 246.000],
  ["M9", 241.920, 34.000],
  ["M9", 241.920, 38.000],
  ["M9", 241.920, 42.000],
  ["M9", 241.920, 46.000],
  ["M9", 235.440, 34.000],
  ["M9", 235.440, 38.000],
  ["M9", 235.440, 42.000],
  ["M9", 235.440, 46.000],
  ["M9", 241.920, 74.000],
  ["M9", 241.920, 78.000],
  ["M9", 241.920, 82.000],
  ["M9", 241.920, 86.000],
  ["M9", 235.440, 74.000],
  ["M9", 235.440, 78.000],
  ["M9", 235.440, 82.000],
  ["M9", 235.440, 86.000],
  ["M9", 241.920, 114.000],
  ["M9", 241.920, 118.000],
  ["M9", 241.920, 122.000],
  ["M9", 241.920, 126.000],
  ["M9", 235.440, 114.000],
  ["M9", 235.440, 118.000],
  ["M9", 235.440, 122.000],
  ["M9", 235.440, 126.000],
  ["M9", 241.920, 154.000],
  ["M9", 241.920, 158.000],
  ["M9", 241.920, 162.000],
  ["M9", 241.920, 166.000],
  ["M9", 235.440, 154.000],
  ["M9", 235.440, 158.000],
  ["M9", 235.440, 162.000],
  ["M9", 235.440, 166.000],
  ["M9", 241.920, 194.000],
  ["M9", 241.920, 198.000],
  ["M9", 241.920, 202.000],
  ["M9", 241.920, 206.000],
  ["M9", 235.440, 194.000],
  ["M9", 235.440, 198.000],
  ["M9", 235.440, 202.000],
  ["M9", 235.440, 206.000],
  ["M9", 241.920, 234.000],
  ["M9", 241.920, 238.000],
  ["M9", 241.920, 242.000],
  ["M9", 241.920, 246.000],
  ["M9", 235.440, 234.000],
  ["M9", 235.440, 238.000],
  ["M9", 235.440, 242.000],
  ["M9", 235.440, 246.000],
  ["M9", 287.280, 34.000],
  ["M9", 287.280, 38.000],
  ["M9", 287.280, 42.000],
  ["M9", 287.280, 46.000],
  ["M9", 280.800, 34.000],
  ["M9", 280.800, 38.000],
  ["M9", 280.800, 42.000],
  ["M9", 280.800, 46.000],
  ["M9", 274.320, 34.000],
  ["M9", 274.320, 38.000],
  ["M9", 274.320, 42.000],
  ["M9", 274.320, 46.000],
  ["M9", 287.280, 74.000],
  ["M9", 287.280, 78.000],
  ["M9", 287.280, 82.000],
  ["M9", 287.280, 86.000],
  ["M9", 280.800, 74.000],
  ["M9", 280.800, 78.000],
  ["M9", 280.800, 82.000],
  ["M9", 280.800, 86.000],
  ["M9", 274.320, 74.000],
  ["M9", 274.320, 78.000],
  ["M9", 274.320, 82.000],
  ["M9", 274.320, 86.000],
  ["M9", 287.280, 114.000],
  ["M9", 287.280, 118.000],
  ["M9", 287.280, 122.000],
  ["M9", 287.280, 126.000],
  ["M9", 280.800, 114.000],
  ["M9", 280.800, 118.000],
  ["M9", 280.800, 122.000],
  ["M9", 280.800, 126.000],
  ["M9", 274.320, 114.000],
  ["M9", 274.320, 118.000],
  ["M9", 274.320, 122.000],
  ["M9", 274.320, 126.000],
  ["M9", 287.280, 154.000],
  ["M9", 287.280, 158.000],
  ["M9", 287.280, 162.000],
  ["M9", 287.280, 166.000],
  ["M9", 280.800, 154.000],
  ["M9", 280.800, 158.000],
  ["M9", 280.800, 162.000],
  ["M9", 280.800, 166.000],
  ["M9", 274.320, 154.000],
  ["M9", 274.320, 158.000],
  ["M9", 274.320, 162.000],
  ["M9", 274.320, 166.000],
  ["M9", 287.280, 194.000],
  ["M9", 287.280, 198.000],
  ["M9", 287.280, 202.000],
  ["M9", 287.280, 206.000],
  ["M9", 280.800, 194.000],
  ["M9", 280.800, 198.000],
  ["M9", 280.800, 202.000],
  ["M9", 280.800, 206.000],
  ["M9", 274.320, 194.000],
  ["M9", 274.320, 198.000],
  ["M9", 274.320, 202.000],
  ["M9", 274.320, 206.000],
  ["M9", 287.280, 234.000],
  ["M9", 287.280, 238.000],
  ["M9", 287.280, 242.000],
  ["M9", 287.280, 246.000],
  ["M9", 280.800, 234.000],
  ["M9", 280.800, 238.000],
  ["M9", 280.800, 242.000],
  ["M9", 280.800, 246.000],
  ["M9", 274.320, 234.000],
  ["M9", 274.320, 238.000],
  ["M9", 274.320, 242.000],
  ["M9", 274.320, 246.000],
  ["M9", 326.160, 34.000],
  ["M9", 326.160, 38.000],
  ["M9", 326.160, 42.000],
  ["M9", 326.160, 46.000],
  ["M9", 319.680, 34.000],
  ["M9", 319.680, 38.000],
  ["M9", 319.680, 42.000],
  ["M9", 319.680, 46.000],
  ["M9", 313.200, 34.000],
  ["M9", 313.200, 38.000],
  ["M9", 313.200, 42.000],
  ["M9", 313.200, 46.000],
  ["M9", 326.160, 74.000],
  ["M9", 326.160, 78.000],
  ["M9", 326.160, 82.000],
  ["M9", 326.160, 86.000],
  ["M9", 319.680, 74.000],
  ["M9", 319.680, 78.000],
  ["M9", 319.680, 82.000],
  ["M9", 319.680, 86.000],
  ["M9", 313.200, 74.000],
  ["M9", 313.200, 78.000],
  ["M9", 313.200, 82.000],
  ["M9", 313.200, 86.000],
  ["M9", 326.160, 114.000],
  ["M9", 326.160, 118.000],
  ["M9", 326.160, 122.000],
  ["M9", 326.160, 126.000],
  ["M9", 319.680, 114.000],
  ["M9", 319.680, 118.000],
  ["M9", 319.680, 122.000],
  ["M9", 319.680, 126.000],
  ["M9", 313.200, 114.000],
  ["M9", 313.200, 118.000],
  ["M9", 313.200, 122.000],
  ["M9", 313.200, 126.000],
  ["M9", 326.160, 154.000],
  ["M9", 326.160, 158.000],
  ["M9", 326.160, 162.000],
  ["M9", 326.160, 166.000],
  ["M9", 319.680, 154.000],
  ["M9", 319.680, 158.000],
  ["M9", 319.680, 162.000],
  ["M9", 319.680, 166.000],
  ["M9", 313.200, 154.000],
  ["M9", 313.200, 158.000],
  ["M9", 313.200, 162.000],
  ["M9", 313.200, 166.000],
  ["M9", 326.160, 194.000],
  ["M9", 326.160, 198.000],
  ["M9", 326.160, 202.000],
  ["M9", 326.160, 206.000],
  ["M9", 319.680, 194.000],
  ["M9", 319.680, 198.000],
  ["M9", 319.680, 202.000],
  ["M9", 319.680, 206.000],
  ["M9", 313.200, 194.000],
  ["M9", 313.200, 198.000],
  ["M9", 313.200, 202.000],
  ["M9", 313.200, 206.000],
  ["M9", 326.160, 234.000],
  ["M9", 326.160, 238.000],
  ["M9", 326.160, 242.000],
  ["M9", 326.160, 246.000],
  ["M9", 319.680, 234.000],
  ["M9", 319.680, 238.000],
  ["M9", 319.680, 242.000],
  ["M9", 319.680, 246.000],
  ["M9", 313.200, 234.000],
  ["M9", 313.200, 238.000],
  ["M9", 313.200, 242.000],
  ["M9", 313.200, 246.000],
]

# FIXED AXI FIELDS
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_awsize", "axi_awburst"]
reason = "every read is one 64-byte INCR beat and every write burst has 64-byte INCR beats (doc/interface.rst, AXI4 master)"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]"]
reason = "tile reads and table fills read whole 64-byte lines, so the low six address bits are zero"

# CLOCK AND RESET CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously and released through the main domain's two-flop synchronizers (doc/interface.rst, Resets)"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "asserted asynchronously and released through the ring domain's two-flop synchronizer (doc/interface.rst, Resets)"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.u_xfer.ask", "u_cfg.u_xfer.give", "u_cfg.u_xfer.pending", "u_cfg.u_ring_rst.rst_out_n"]
reason = "levels of the configuration copy's four-phase handshake and the ring domain's reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.u_xfer.held"]
reason = "the copied bank is held still from the copy's start until the next ask, and the main side loads it only on the synchronized give"
