# Repair on the routed database
source flow/settings.tcl
set_thread_count $droute_thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_corners
read_db $build_dir/route.odb
source $platform_dir/setRC.tcl
source flow/hooks.tcl

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Take the fillers out
# Repair cells need the free sites; the rows are filled again at the end.
remove_fillers

# Repair setup, hold and the electrical limits on extracted wires
# The hook extracts, repairs, routes the changed nets and extracts again, and ends by mending the
# router's markers. Without it the stage cannot repair. One extraction serves both corners of the
# timer, so the repair runs on each corner's wires in turn, as sign-off reads them: the slow corner's
# for setup and hold, the fast corner's for hold, and the slow corner's again to take back any setup
# that the fast pass spent.
foreach corner {slow fast slow} {
    extraction_corner $corner
    set ::eco_done 0
    run_hook eco
    if {!$::eco_done} { error "the repair on the routed database needs the eco hook" }
    puts "Repair on the $corner corner's wires done"
}

# Repair antennas on the detailed routes
# Wires that the router moved or added after global routing can break the antenna ratio again.
# The jumpers of a few hundred nets route in seconds; the router stops after as many iterations as the
# detailed route stage, so that a crowded layout cannot hold the flow for hours. The finish hook mends
# what it leaves and counts the rest in eco_drc.rpt.
check_antennas -report_file $build_dir/eco_antenna_before.rpt
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter $droute_iterations -verbose 1
run_hook finish

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/eco_antenna.rpt

write_db $build_dir/eco.odb
write_verilog $build_dir/eco.v

# Count the nets left without wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "Unrouted nets: $unrouted"

# Time the repaired route, setup and limits on the slow corner's wires and hold on the fast corner's
set ::extracted 0
run_hook extract
if {!$::extracted} { extract_parasitics -ext_model_file $::rcx_rules }
puts "Timing on extracted routes after repair, slow corner's wires"
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 3 > $build_dir/eco_worst.rpt
set hold_slow [sta::worst_slack -min]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 > $build_dir/eco_hold_slow.rpt
extraction_corner fast
set ::extracted 0
run_hook extract
if {!$::extracted} { extract_parasitics -ext_model_file $::rcx_rules }
puts "Timing on extracted routes after repair, fast corner's wires"
report_worst_slack -min
report_tns -min
set hold_fast [sta::worst_slack -min]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 > $build_dir/eco_hold.rpt

# Hold on both corners' wires, the lower of the two read last by the route check
puts [format "Hold on the slow corner's wires %.3f ns, on the fast corner's %.3f ns" $hold_slow $hold_fast]
puts [format "worst slack min %.3f" [expr {min($hold_slow, $hold_fast)}]]
puts "Repaired route written to $build_dir/eco.odb"
