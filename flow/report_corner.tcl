# Routed timing of one mode at one corner, the only one loaded in this session, with its extracted parasitics
# It runs in OpenROAD on the DEF, where the port budgets take the same reference registers as in sign-off.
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

# worst slack and endpoint for each kind of check; the outputs on their own, since a group's register paths can
# hide them. Each search's paths are read before the next search, which frees them.
set worst {}
proc take {paths} {
  global worst
  foreach path $paths {
    set role [$path check_role]
    set slack [expr {[$path slack] * 1e9}]
    if {![dict exists $worst $role] || $slack < [lindex [dict get $worst $role] 0]} {
      dict set worst $role [list $slack [get_full_name [$path pin]]]
    }
  }
}
foreach side {max min} {
  take [find_timing_paths -path_delay $side -group_path_count 1000 -sort_by_slack]
  take [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 1 -sort_by_slack]
}
foreach role {setup hold} {
  if {![dict exists $worst $role]} {
    error "No $role check in mode $::env(MODE) at the $::env(CORNER) corner"
  }
}

set report [open $::env(REPORT) w]
puts $report "mode $::env(MODE) corner $::env(CORNER)"
dict for {role figure} $worst {
  puts $report [format "%s %.4f %s" $role {*}$figure]
}

# worst paths from chosen inputs, such as scan_en in the shift mode
if {[info exists ::env(FROM_PORTS)]} {
  foreach port $::env(FROM_PORTS) {
    foreach {side role} {max setup min hold} {
      # One path comes back for each group the port reaches, in no order of slack.
      set path ""
      foreach candidate [find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1] {
        if {$path eq "" || [$candidate slack] < [$path slack]} {
          set path $candidate
        }
      }
      if {$path eq ""} {
        error "No $role path from $port"
      }
      puts $report [format "from %s %s %.4f %s" $port $role [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
    }
  }
}
close $report
report_checks -path_delay max -group_path_count 5 -format end -sort_by_slack -digits 3 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -format end -sort_by_slack -digits 3 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 1 -sort_by_slack -fields {slew cap} -digits 3 >> $::env(REPORT)
