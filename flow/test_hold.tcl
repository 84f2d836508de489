# Hold repair in scan capture on the routed database
# In capture every register runs on test_clk, and the port budgets count from that clock's mean arrival
# over all registers. The register port's registers and a few short paths between groups, whose trees
# were balanced only on estimates, can miss hold at either corner. The layout constraints time the functional
# clocks and cannot show it, so this stage reads the capture constraints and repairs hold at both
# corners. Setup in capture has a 20 ns period and is left to the repair's own check.
source flow/settings.tcl
set_thread_count $droute_thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_corners
read_db $build_dir/supply_relief.odb
source $platform_dir/setRC.tcl
source flow/hooks.tcl

set ::clock_tree_built 1
read_sdc constraints/capture.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

remove_fillers

# Repair hold in capture on each corner's wires, routing the changed nets and mending the router's markers
# One extraction serves both corners of the timer, so the repair runs once on the slow corner's wires
# and once on the fast corner's. On the fast corner's wires alone, one layout met hold here and missed
# it by 0.012 ns at the slow corner in sign-off.
set ::drc_report $build_dir/test_hold_drc.rpt
foreach corner {slow fast} {
    extraction_corner $corner
    set ::eco_done 0
    run_hook eco
    if {!$::eco_done} { error "the hold repair in capture needs the eco hook" }
    puts "Capture repair on the $corner corner's wires done"
}

# Repair antennas on the changed routes and finish the route
# The router stops after as many iterations as the detailed route stage, as in the repair stage.
check_antennas -report_file $build_dir/test_hold_antenna_before.rpt
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_route -output_drc $build_dir/test_hold_drc.rpt -droute_end_iter $droute_iterations -verbose 1
run_hook finish

filler_placement $filler_cells
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/test_hold_antenna.rpt

write_db $build_dir/test_hold.odb
write_verilog $build_dir/test_hold.v

# Count the nets left without wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "Unrouted nets: $unrouted"

# Time capture on the repaired route: setup on the slow corner's wires, hold on the fast corner's
extraction_corner slow
set ::extracted 0
run_hook extract
if {!$::extracted} { extract_parasitics -ext_model_file $::rcx_rules }
puts "Capture timing after repair, slow corner's wires"
report_worst_slack -max
report_tns
set hold_slow [sta::worst_slack -min]
extraction_corner fast
set ::extracted 0
run_hook extract
if {!$::extracted} { extract_parasitics -ext_model_file $::rcx_rules }
puts "Capture timing after repair, fast corner's wires"
report_worst_slack -min
report_tns -min
set hold_fast [sta::worst_slack -min]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 > $build_dir/test_hold_hold.rpt

# Hold on both corners' wires, the lower of the two read last by the route check
puts [format "Hold on the slow corner's wires %.3f ns, on the fast corner's %.3f ns" $hold_slow $hold_fast]
puts [format "worst slack min %.3f" [expr {min($hold_slow, $hold_fast)}]]
puts "Repaired route written to $build_dir/test_hold.odb"
