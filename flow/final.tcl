# Final views and reports
source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_corners
read_db $build_dir/test_hold.odb
source $platform_dir/setRC.tcl
source flow/hooks.tcl

set block [ord::get_db_block]
global_connect

# Count the nets left without wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "Unrouted nets: $unrouted"

# Write the layout views
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
write_db $build_dir/final.odb

# Time the extracted layout, setup and limits on the slow corner's wires and hold on the fast corner's
# The hook may extract in its own way (a route with violations left has shorts); without it the
# common extraction runs.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
extraction_corner slow
set ::extracted 0
run_hook extract
if {!$::extracted} { extract_parasitics -ext_model_file $::rcx_rules }
puts "Routed timing, slow corner's wires"
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $build_dir/final_worst.rpt
extraction_corner fast
set ::extracted 0
run_hook extract
if {!$::extracted} { extract_parasitics -ext_model_file $::rcx_rules }
puts "Routed timing, fast corner's wires"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -digits 3 > $build_dir/final_hold.rpt
check_setup -verbose > $build_dir/final_setup.rpt
set report [open $build_dir/final_setup.rpt a]
puts $report "constraint checks complete"
close $report

# Count what the router left
check_antennas -report_file $build_dir/final_antenna.rpt
report_design_area
puts "Final views written to $build_dir/final.def"
