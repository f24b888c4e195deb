# Parasitics of a routed layout, nominal and for the slow and fast corners
# The layout comes in as DEF, so the database holds the kit's own layer and cut resistances rather than the
# platform's RC settings.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)_typ.spef

# IHP's extraction rules are nominal only. The corners take the capacitance spread of the kit's other rule sets,
# 12% either way, through the SPEF's unit of capacitance.
set file [open $::env(SPEF)_typ.spef]
set nominal [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  set at [string first "*C_UNIT 1 PF" $nominal]
  if {$at < 0} {
    error "No capacitance unit of 1 PF in $::env(SPEF)_typ.spef"
  }
  set file [open $::env(SPEF)_$corner.spef w]
  puts -nonewline $file [string replace $nominal $at [expr {$at + 11}] "*C_UNIT $scale PF"]
  close $file
}
