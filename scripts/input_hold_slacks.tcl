# Worst hold slack from each input port to a register or macro pin, on a layout at one corner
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

# ports that the constraints hold constant or free of hold checks
set file [open $::env(SDC)]
set lines [split [read $file] \n]
close $file
set exempt [dict create]
foreach line $lines {
  if {[regexp {^\s*set_case_analysis\s+\S+\s+(\[get_ports\s.*\])\s*$} $line -> objects]} {
    set reason constant
  } elseif {[regexp {^\s*set_false_path\s+-hold\s+-from\s+(\[get_ports\s.*\])\s*$} $line -> objects]} {
    set reason no_hold_check
  } else {
    continue
  }
  foreach port [subst $objects] {
    dict set exempt [get_full_name $port] $reason
  }
}

# The launch arrival is the reference clock pin's early arrival plus the port's minimum delay.
set out [open $::env(FIGURES) w]
puts $out "layout $::env(DEF)"
foreach port [lsort [lmap object [all_inputs -no_clocks] {get_full_name $object}]] {
  set worst {}
  foreach end [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port]} {
      puts $out "output_end $port [get_full_name $pin]"
      continue
    }
    set worst $end
    break
  }
  if {$worst eq ""} {
    if {[dict exists $exempt $port]} {
      puts $out "untimed $port [dict get $exempt $port]"
    } else {
      puts $out "untimed $port none"
    }
    continue
  }
  set pin [get_property $worst endpoint]
  set first [lindex [get_property $worst points] 0]
  if {[get_full_name [get_property $first pin]] ne $port} {
    error "The hold path from $port starts at [get_full_name [get_property $first pin]]"
  }
  set launch [get_property $first arrival]
  puts $out [format "port %s %.4f %s %s %.4f" $port [get_property $worst slack] [get_full_name $pin] \
    [get_property [get_cells -of_objects $pin] ref_name] $launch]
}
close $out
