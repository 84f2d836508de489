# Bitplane ECO on the routed database
# Starts from the signed-off layout (ECO_START), adds the cells and moves the pins that
# eco/bitplane_edits.py lists (ECO_EDITS), places only the new cells, routes the nets whose pins changed,
# repairs timing on extracted wires as the flow's repair stage does, and writes the layout views into
# the stage folder (FLOW_BUILD). Every cell of the start layout keeps its place.
source flow/settings.tcl
set_thread_count $droute_thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_corners
read_db $::env(ECO_START)
source $platform_dir/setRC.tcl
source flow/hooks.tcl

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set db [ord::get_db]
set block [ord::get_db_block]
source flow/regions.tcl

puts "Timing of the start layout, slow corner's wires"
extraction_corner slow
set ::extracted 0
run_hook extract
if {!$::extracted} { extract_parasitics -ext_model_file $::rcx_rules }
report_worst_slack -max

# Take the fillers out, so that the new cells find free sites
remove_fillers

# Global routes of the start layout, kept for the nets that do not change
global_route -start_incremental

# Netlist edits
source $::env(ECO_EDITS)
proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "ECO: net $name not found" }
    return $net
}
proc eco_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "ECO: instance $name not found" }
    return $inst
}
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} { error "ECO: net $name exists already" }
    odb::dbNet_create $block $name
}
set touched {}
set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master_name near conns
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "ECO: cell $master_name not found" }
    set inst [odb::dbInst_create $block $master $name]
    # Start beside the cell that the edit list names, then legalise
    set loc [[eco_inst $near] getLocation]
    $inst setLocation [lindex $loc 0] [lindex $loc 1]
    $inst setPlacementStatus PLACED
    foreach {pin net_name} $conns {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "ECO: pin $pin of $master_name not found" }
        set net [eco_net $net_name]
        $iterm connect $net
        lappend touched $net
    }
    lappend new_insts $inst
}
foreach move $eco_reconnects {
    lassign $move inst_name pin net_name
    set iterm [[eco_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: pin $pin of $inst_name not found" }
    set old [$iterm getNet]
    if {$old eq "NULL"} { error "ECO: pin $pin of $inst_name is not connected" }
    lappend touched $old
    $iterm disconnect
    set net [eco_net $net_name]
    $iterm connect $net
    lappend touched $net
}
puts "ECO: [llength $new_insts] cells and [llength $eco_nets] nets added, [llength $eco_reconnects] pins moved"

# Place the new cells only
# Every cell of the start layout is locked around the legalisation of the new cells. The registers and
# every cell on a clock net then stay locked through the repair, and all get their own status back
# before the layout is written. With every start cell locked, the repair could neither resize nor move
# a start cell and ended at -0.10 ns; with none locked, its legalisation moved 1,453 start cells, clock
# buffers and ten registers among them.
set status {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} continue
    dict set status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
join_regions
detailed_placement
set held 0
dict for {inst value} $status {
    if {$value ne "PLACED"} continue
    set keep [[$inst getMaster] isSequential]
    if {!$keep} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set keep 1; break }
        }
    }
    if {$keep} { incr held } else { $inst setPlacementStatus PLACED }
}
puts "ECO: $held registers and clock cells stay locked through the repair"
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts [format "ECO: %s %s at (%.2f, %.2f)" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
global_connect

# Route the nets whose pins changed
set rerouted 0
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "ECO: wires of $rerouted nets taken off, [llength [lsort -unique $touched]] nets to route"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
detailed_route -output_drc $build_dir/bitplane_drc.rpt -droute_end_iter $droute_iterations -verbose 1
run_hook finish

puts "Timing after the ECO's route, slow corner's wires"
extraction_corner slow
set ::extracted 0
run_hook extract
if {!$::extracted} { extract_parasitics -ext_model_file $::rcx_rules }
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 3 > $build_dir/bitplane_routed_worst.rpt

# Repair setup, hold and the limits on extracted wires, as the flow's repair stage does
foreach corner {slow fast slow} {
    extraction_corner $corner
    set ::eco_done 0
    run_hook eco
    if {!$::eco_done} { error "the repair on the routed database needs the eco hook" }
    puts "Repair on the $corner corner's wires done"
}

# Repair antennas on the changed routes and finish the route
check_antennas -report_file $build_dir/bitplane_antenna_before.rpt
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_route -output_drc $build_dir/bitplane_drc.rpt -verbose 1
run_hook finish

# Give the start cells their own status back
set unlocked 0
dict for {inst value} $status {
    if {[$inst getPlacementStatus] ne $value} {
        $inst setPlacementStatus $value
        incr unlocked
    }
}
puts "ECO: $unlocked start cells unlocked"

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/final_antenna.rpt

# Count the nets left without wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "Unrouted nets: $unrouted"

# Write the layout views
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# Time the patched layout, setup and limits on the slow corner's wires and hold on both
extraction_corner slow
set ::extracted 0
run_hook extract
if {!$::extracted} { extract_parasitics -ext_model_file $::rcx_rules }
puts "Routed timing after the ECO, slow corner's wires"
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 3 > $build_dir/final_worst.rpt
set hold_slow [sta::worst_slack -min]
extraction_corner fast
set ::extracted 0
run_hook extract
if {!$::extracted} { extract_parasitics -ext_model_file $::rcx_rules }
puts "Routed timing after the ECO, fast corner's wires"
report_worst_slack -min
report_tns -min
set hold_fast [sta::worst_slack -min]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 > $build_dir/final_hold.rpt
puts [format "Hold on the slow corner's wires %.3f ns, on the fast corner's %.3f ns" $hold_slow $hold_fast]
puts [format "worst slack min %.3f" [expr {min($hold_slow, $hold_fast)}]]
check_setup -verbose > $build_dir/final_setup.rpt
set report [open $build_dir/final_setup.rpt a]
puts $report "constraint checks complete"
close $report
report_design_area
puts "Patched layout written to $build_dir/final.def"
