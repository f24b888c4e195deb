# Synthesis of the engine for the layout flow (gatesyn)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# cells
# Scan flops come in at the floorplan, and the wrapper instantiates the only clock gate.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers as written, stored in their own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$::env(SYNTH_TOP).v
