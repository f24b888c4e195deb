# Two flattened copies of a unit, gold (rtl/) and gate (the mutant), with every flop and latch made a port
set top $::env(FORMAL_TOP)
set out $::env(FORMAL_OUT)

# The unit's own assertions are left out: the miter checks its outputs only.
foreach copy {gold gate} {
  set files [concat formal/cells.sv $::env(FORMAL_[string toupper $copy])]
  yosys read_slang --ignore-assertions --top $top {*}$files
  yosys hierarchy -top $top
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys rename $top $copy
  yosys design -stash $copy
}

yosys design -copy-from gold -as gold gold
yosys design -copy-from gate -as gate gate
yosys write_json $out/ports.json
yosys expose -dff -shared gold gate
yosys write_json $out/state.json
yosys write_rtlil $out/units.il
