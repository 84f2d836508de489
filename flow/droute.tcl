# Detailed route
source flow/settings.tcl
set_thread_count $droute_thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_corners
read_db $build_dir/grt.odb
source $platform_dir/setRC.tcl
source flow/hooks.tcl
estimate_parasitics -placement

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells
read_guides $build_dir/grt.guide

detailed_route -output_drc $build_dir/droute_drc.rpt -droute_end_iter $droute_iterations -verbose 1
run_hook droute
check_antennas -report_file $build_dir/droute_antenna.rpt
write_db $build_dir/route.odb
write_verilog $build_dir/route.v

# Count the nets left without wires
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "Unrouted nets: $unrouted"

# Time the extracted route, setup on the slow corner's wires and hold on the fast corner's
# The hook may extract in its own way (a route with violations left has shorts); without it the
# common extraction runs.
extraction_corner slow
set ::extracted 0
run_hook extract
if {!$::extracted} { extract_parasitics -ext_model_file $::rcx_rules }
puts "Timing on extracted routes, slow corner's wires"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 3 > $build_dir/droute_worst.rpt
extraction_corner fast
set ::extracted 0
run_hook extract
if {!$::extracted} { extract_parasitics -ext_model_file $::rcx_rules }
puts "Timing on extracted routes, fast corner's wires"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 > $build_dir/droute_hold.rpt
puts "Detailed route written to $build_dir/route.odb"
