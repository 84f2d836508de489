# Supply relief on the routed database
# The rails are fed only where they cross a TopMetal1 strap pair, so a rail's own drop grows with the
# current drawn halfway between two pairs. In scan shift every flop toggles, and a few cells in wide
# exclusive-or cones draw 30 to 50 times a mean cell's power. On l4-route-17 five of them stood on one
# rail 30 to 40 um from the nearest pair and took it to 1.77% of static drop, against 1.6%. Each cell
# that draws more than relief_power_min in shift and stands farther than relief_reach from the middle
# of a strap pair is moved next to the nearest pair in its own rows, its nets are routed again, and
# the routed repair then runs on both corners' wires as in the repair stage. Clock tree cells and
# registers stay, so that the trees keep their balance. Only a pair whose two straps both stand over
# the cell's row piece feeds its rails: where a row piece begins beside a macro, the pair over the
# macro's edge reaches one rail at most, and the end of the row up to the next pair is fed from one
# side only. On mend-route-3 a 32.6 uW buffer moved to such a row end (755 um, beside the FIFO
# column) took the VDD rail there to 1.625% in shift, the worst point of the layout.
source flow/settings.tcl
set_thread_count $droute_thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_corners
read_db $build_dir/eco.odb
source $platform_dir/setRC.tcl
source flow/hooks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells

# Read the cells' power in scan shift, which the pricing session wrote
set power_of {}
set handle [open $build_dir/shift_power.txt]
while {[gets $handle line] >= 0} {
    if {[llength $line] != 2} { error "unparsed line in $build_dir/shift_power.txt: $line" }
    dict set power_of [lindex $line 0] [lindex $line 1]
}
close $handle
if {![dict size $power_of]} { error "$build_dir/shift_power.txt lists no cell" }

# Find the middle of each TopMetal1 strap pair
set top_layer [[[ord::get_db] getTech] findLayer TopMetal1]
set strap_centers {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_layer || [$box getDY] < [$box getDX]} continue
            dict set strap_centers $net_name [expr {([$box xMin] + [$box xMax]) / 2}] 1
        }
    }
}
proc nearest {value candidates} {
    set best ""
    foreach candidate $candidates {
        if {$best eq "" || abs($candidate - $value) < abs($best - $value)} { set best $candidate }
    }
    return $best
}
set pairs {}
foreach x [lsort -integer [dict keys [dict get $strap_centers VDD]]] {
    set vss_x [nearest $x [dict keys [dict get $strap_centers VSS]]]
    lappend pairs [list [expr {($x + $vss_x) / 2}] [expr {min($x, $vss_x)}] [expr {max($x, $vss_x)}]]
}
if {[llength $pairs] < 2} { error "no TopMetal1 strap pairs found" }
puts "TopMetal1 strap pairs: [llength $pairs]"

# Find the pairs that feed each row piece
# A pair feeds a row piece when the centre lines of both its straps cross the piece, so that each
# strap's via stack lands on its rail there.
set row_pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set feeding {}
    foreach pair $pairs {
        lassign $pair middle low high
        if {$low >= [$box xMin] && $high <= [$box xMax]} { lappend feeding $middle }
    }
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] $feeding]
}
proc feeding_pairs {x y} {
    if {![dict exists $::row_pieces $y]} { error "no row at y $y" }
    foreach piece [dict get $::row_pieces $y] {
        lassign $piece low high feeding
        if {$x >= $low && $x < $high} { return $feeding }
    }
    error "no row piece under x $x at y $y"
}

# Pick the hot cells far from a pair
set reach [expr {round($relief_reach * $dbu)}]
set moves {}
set priced 0
set unfed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isCore] || [$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set on_clock 1 }
    }
    if {$on_clock} continue
    incr priced
    if {![dict exists $power_of [$inst getName]]} { error "no shift power for [$inst getName]" }
    set power [dict get $power_of [$inst getName]]
    if {$power < $relief_power_min} continue
    lassign [$inst getLocation] x y
    set middle [expr {$x + [$master getWidth] / 2}]
    set feeding [feeding_pairs $middle $y]
    if {![llength $feeding]} {
        incr unfed
        puts [format "No strap pair feeds the row of %s at (%.2f, %.2f) um" [$inst getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        continue
    }
    set center [nearest $middle $feeding]
    if {abs($middle - $center) <= $reach} continue
    set side [expr {$middle < $center ? -1 : 1}]
    lappend moves [list $inst [expr {$center + $side * $reach / 2 - [$master getWidth] / 2}] $y $power]
}
puts "Cells priced in shift: $priced, hot cells to move: [llength $moves], hot cells on rows that no pair feeds: $unfed"

# Move them beside the pairs
# Every other cell is held, so that the legalizer places only the moved cells, on the free sites
# nearest to where they are asked to stand.
remove_fillers
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set touched_nets {}
foreach move $moves {
    lassign $move inst x y power
    lassign [$inst getLocation] old_x old_y
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched_nets [$net getName] $net }
    }
    puts [format "Move %s (%s, %.1f uW) from %.2f to %.2f um" [$inst getName] [[$inst getMaster] getName] \
        [expr {$power * 1e6}] [expr {$old_x / double($dbu)}] [expr {$x / double($dbu)}]]
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach move $moves {
    lassign $move inst x y power
    lassign [$inst getLocation] new_x new_y
    if {$new_y != $y} { puts [format "  %s went to row %.2f um" [$inst getName] [expr {$new_y / double($dbu)}]] }
}

# Route the moved cells' nets again
dict for {name net} $touched_nets { odb::dbWire_destroy [$net getWire] }
global_route -end_incremental
detailed_route -output_drc $build_dir/supply_relief_drc.rpt -droute_end_iter $droute_iterations -verbose 1
puts "Nets routed again: [dict size $touched_nets]"

# Repair timing on both corners' wires, as the repair stage does
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set ::drc_report $build_dir/supply_relief_drc.rpt
foreach corner_name {slow fast slow} {
    extraction_corner $corner_name
    set ::eco_done 0
    run_hook eco
    if {!$::eco_done} { error "the supply relief needs the eco hook" }
    puts "Repair on the $corner_name corner's wires done"
}

# Repair antennas and finish the route
# The router stops after as many iterations as the detailed route stage, as in the repair stage.
check_antennas -report_file $build_dir/supply_relief_antenna_before.rpt
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_route -output_drc $build_dir/supply_relief_drc.rpt -droute_end_iter $droute_iterations -verbose 1
run_hook finish

filler_placement $filler_cells
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/supply_relief_antenna.rpt

write_db $build_dir/supply_relief.odb
write_verilog $build_dir/supply_relief.v

# Count the nets left without wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "Unrouted nets: $unrouted"

# Time the result, setup on the slow corner's wires and hold on both
extraction_corner slow
set ::extracted 0
run_hook extract
if {!$::extracted} { extract_parasitics -ext_model_file $::rcx_rules }
puts "Timing after the supply relief, slow corner's wires"
report_worst_slack -max
report_tns
set hold_slow [sta::worst_slack -min]
extraction_corner fast
set ::extracted 0
run_hook extract
if {!$::extracted} { extract_parasitics -ext_model_file $::rcx_rules }
puts "Timing after the supply relief, fast corner's wires"
report_worst_slack -min
set hold_fast [sta::worst_slack -min]

# Hold on both corners' wires, the lower of the two read last by the route check
puts [format "Hold on the slow corner's wires %.3f ns, on the fast corner's %.3f ns" $hold_slow $hold_fast]
puts [format "worst slack min %.3f" [expr {min($hold_slow, $hold_fast)}]]
puts "Relieved route written to $build_dir/supply_relief.odb"
