# CLOCK WIRES
# The tree is routed on M4 and M5, so it is estimated with M5's resistance rather than the platform's
# average, which is more than twice as high.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the memories on a tree of their own, ahead of the registers, which costs
# hold buffers on every memory input. Their clock pins are taken off before the tree is built and hung on
# the register tree after it.
set block [ord::get_db_block]
set record [open $::env(RESULTS_DIR)/macro_clock_pins.txt w]
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "CLOCK" && [[$term getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    puts $record [list [$inst getName] [[$term getMTerm] getName] [$net getName]]
    $term disconnect
  }
}
close $record
