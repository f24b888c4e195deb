# Worst slacks of one mode and corner: from hand-off constraints with the hand-off netlist and parasitics, in a
# session that refuses to source anything (NETLIST), or from any constraints on the final layout (DEF)
set problems {}
if {[info exists ::env(DEF)]} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set status 0
  if {[info exists ::env(CONSTRAINTS)]} {
    write_sdc -no_timestamp $::env(CONSTRAINTS)
  }
} else {
  set roots [lmap root $::env(ALLOWED) {file normalize $root}]

  proc outside {path} {
    foreach root $::roots {
      if {[string first "$root/" "[file normalize $path]/"] == 0} {
        return 0
      }
    }
    return 1
  }

  # inputs of the session
  set lefs [expr {[info exists ::env(LEFS)] ? $::env(LEFS) : {}}]
  foreach path [concat $lefs $::env(LIBS) $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
    if {[outside $path]} {
      lappend problems "input $path is outside [join $::env(ALLOWED) { and }]"
    }
  }

  # paths named in the constraints, comments included
  set file [open $::env(SDC)]
  set number 0
  foreach line [split [read $file] \n] {
    incr number
    foreach {match path} [regexp -all -inline {(?:^|[\s\{\"\[=])((?:/|~|\.\./|\./)[^\s\}\]\";]*)} $line] {
      if {[outside $path]} {
        lappend problems "line $number names $path, outside [join $::env(ALLOWED) { and }]"
      }
    }
  }
  close $file

  # The session refuses to source anything, so the constraints must stand on their own.
  rename source refused_source
  proc source {args} {
    error "refused source $args"
  }

  # OpenROAD reads a netlist only after the kit's LEF files; OpenSTA needs none.
  foreach lef $lefs {
    read_lef $lef
  }
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design ati_engine
  read_spef $::env(SPEF)

  sta::redirect_string_begin
  set status [catch {read_sdc $::env(SDC)} error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  foreach message [split [string trim $messages] \n] {
    if {[regexp {^(Warning|Error|\[WARNING|\[ERROR)} $message]} {
      lappend problems "read_sdc: $message"
    }
  }
  if {$status} {
    lappend problems "read_sdc stopped: $error"
  }
}

# worst slacks, all paths and port paths alone
set figures [open $::env(FIGURES) w]
if {!$status} {
  foreach {kind delay} {setup max hold min} {
    puts $figures [format "%s %.4f" $kind [worst_slack -$delay]]
    foreach {ports from to} [list inputs [all_inputs -no_clocks] {} outputs {} [all_outputs]] {
      set options [list -path_delay $delay -group_path_count 1]
      if {$from ne ""} {
        lappend options -from $from
      } else {
        lappend options -to $to
      }
      set slacks [lmap end [find_timing_paths {*}$options] {get_property $end slack}]
      if {[llength $slacks] == 0} {
        lappend problems "no $kind path from or to the $ports"
        continue
      }
      puts $figures [format "%s_%s %.4f" $kind $ports [tcl::mathfunc::min {*}$slacks]]
    }
  }
}

# early to late spread of the clock arrival at the port budgets' reference pins
# The committed constraints keep each reference as a -clock and -reference_pin list in a variable of their own;
# the hand-off ones have none.
if {[info exists ::env(DEF)]} {
  set spread 0
  foreach name [info globals] {
    if {[catch {set ::$name} value] || [catch {llength $value}] || [llength $value] != 4
        || [lindex $value 2] ne "-reference_pin"} {
      continue
    }
    set pin [lindex $value 3]
    set spread [expr {max($spread, [get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise])}]
  }
  if {$spread > 0} {
    puts $figures [format "reference_spread %.4f" $spread]
  }
}
close $figures

foreach problem $problems {
  puts "SDC READ FAIL: $problem"
}
if {[llength $problems]} {
  exit 1
}
puts "SDC READ PASS: $::env(SDC)"
