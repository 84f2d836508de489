# Synthesis script
set build_dir [lindex $argv 0]
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count 6

# Slow corner views, cells first because the first file sets the units
# The platform's views are the ones that sign-off reads, so they are taken where they exist.
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    set view_dir [expr {[file exists $platform_dir/lib/${macro}_slow_1p08V_125C.lib] ? $platform_dir : "$kit_ref/sg13g2_sram"}]
    read_liberty $view_dir/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the technology instead of the library's wire load model
read_lef -tech $platform_dir/lef/sg13g2_tech.lef

# Scan twins, the ungated latch clock gate and cells without logic stay out
# The flops are swapped for scan flops after the floorplan.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# Sources, shared package first
set sources [list rtl/sed_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
    if {$file ne "rtl/sed_pkg.sv"} { lappend sources $file }
}
read_rtl -top orthoclase_sed {*}$sources

# Keep each unit's cells under its instance path
# The floorplan finds the lane-pair members and counts each unit's cells by these paths.
set_keep_hierarchy -in_place {scanner dispatcher slice_fifo lane state_store map_crossbar map_bank error_queue report_tx reg_port csr mbist_ctrl}

# Keep every register of the source under its own name and polarity
# Sign-off's RTL check pairs registers by name, and a joined or inverted register breaks that pairing.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/flow.sdc

# Keep the root clock gates, clock muxes and the reset bypass cells as written
set_dont_touch [get_cells -hierarchical {*u_cell}]

# Write the inner stages for the equivalence check
# The stages guide the checker to the registers and words that the netlist took, and leave the netlist as it is.
synthesize -effort high -stages $build_dir/stages
report_design_area
report_cell_usage -flat > $build_dir/synth_cells.rpt
report_checks -path_count 5 > $build_dir/synth_timing.rpt
report_wns
report_tns
write_netlist -flat -paths $build_dir/synth.v
file copy -force constraints/flow.sdc $build_dir/synth.sdc
puts "Netlist written to $build_dir/synth.v"
