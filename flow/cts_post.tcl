# SRAM clock pins back on the tree, a root buffer for any clock left without a tree and an antenna diode on every
# input, then the constraints read again with the tree in place and timing repair
set block [ord::get_db_block]

proc sinks_of {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "No driver on [$net getName]"
}

# SRAM clocks
# Each SRAM takes its clock from the net that clocks its wrapper's capture gate. The macro's clock then comes
# ahead of the capture flops by the gate and its branch, which the read path needs. Where that net already drives
# eight pins, the macro and the gate get a buffer of their own. The BIST clock pin joins the same net, since the
# macro switches between its two clocks with A_BIST_EN and the two must not differ.
foreach name $::sram_clock_macros {
  set macro [$block findInst $name]
  set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
  set gate [$block findInst $wrapper.u_capture_gate.u_cell]
  if {$gate eq "NULL"} {
    error "No capture gate beside $name"
  }
  set net [[$gate findITerm CLK] getNet]
  [$macro findITerm A_CLK] connect $net
  [$macro findITerm A_BIST_CLK] connect $net
  if {[llength [sinks_of $net]] > 8} {
    insert_buffer -buffer_cell [[[driver_of $net] getMaster] getName] \
      -load_pins [get_pins [list $name/A_CLK $name/A_BIST_CLK $wrapper.u_capture_gate.u_cell/CLK]] \
      -buffer_name ${wrapper}_clock_buffer -net_name ${wrapper}_clock
  }
  puts "Clock tree: $name on [[[$macro findITerm A_CLK] getNet] getName]"
}

# roots
# Each clock port gets one buffer as its only load. A clock with few registers can be left without a tree, and
# the tree builder hangs the earliest clock gates on the port itself.
foreach port [get_ports {clk ring_clk}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set sinks [sinks_of $net]
  if {[llength $sinks] != 1 || ![regexp {^sg13g2_buf_} [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] \
      -buffer_name [get_full_name $port]_root -net_name [get_full_name $port]_root
    puts "Clock tree: root buffer on [get_full_name $port]"
  }
}

# input diodes
source [file join [file dirname [info script]] input_diodes.tcl]

# constraints with the tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
proc slacks {} {
  format "setup %.3f, hold %.3f" [sta::worst_slack -max] [sta::worst_slack -min]
}
puts "Clock tree: before repair, [slacks]"

# repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "Clock tree: after repair, [slacks]"
