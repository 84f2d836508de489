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

# Size up the drivers of long clock nets
# The tree builder clusters by distance, so a buffer in one channel of the FIFO column can drive leaf
# buffers in the next, and its net then runs round the macro between them. On mend-route-3 a buf_8
# drove 1,832 um of wire to four leaf buffers, and lane 0's slice FIFO write-port enable register
# came 0.603 ns after the mean arrival of the port registers in capture, over the 0.6 ns limit. Each
# clock buffer that drives more routed wire than long_clock_net becomes the largest clock buffer,
# which in sign-off timing of that layout (its slow corner's parasitics) brought the register 0.06 ns
# earlier. Only the resized cells may move, their nets are routed again, and the repair below then
# mends hold on the changed arrivals.
set long_clock_net 800.0
set dbu [$block getDbUnitsPerMicron]
set largest_buffer [lindex $clock_buffers end]
set resized {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire getLength] < $long_clock_net * $dbu} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {$master_name ni $clock_buffers || $master_name eq $largest_buffer} continue
        lappend resized $inst
        puts [format "Clock buffer %s (%s) drives %.1f um of wire on %s: sized to %s" [$inst getName] \
            $master_name [expr {[$wire getLength] / double($dbu)}] [$net getName] $largest_buffer]
    }
}
puts "Clock buffers sized up: [llength $resized]"
if {[llength $resized]} {
    global_route -start_incremental
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set touched_nets {}
    foreach inst $resized {
        replace_cell [$inst getName] $largest_buffer
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched_nets [$net getName] $net }
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    dict for {name net} $touched_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/eco_clock_drc.rpt -droute_end_iter $droute_iterations -verbose 1
    puts "Nets routed again after the clock buffer sizing: [dict size $touched_nets]"
}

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

# Lay the late nets that go round again, and repair once more
# Where the lanes' wires crowd, the router lays some nets of the code-length loop several times as
# long as their pins' reach: on mend-route-3 one net of lane 2's loop ran 1,584 um for pins 316 um
# apart, which cost its path about 0.5 ns, and the routed repair stopped at -0.13 ns on the loop.
# Each signal net on a path that misses setup, with more than detour_min_length of wire and over
# detour_ratio times its pins' half perimeter, is held to 1.3 times that half perimeter plus 40 um
# (the hook gives the router the limit), its wire is taken out and laid again, and the repair then
# runs once more on each corner's wires. At a ratio of 2.0 (mend-route-5) seven nets were laid again
# and sign-off read -0.012 ns; a second pass (mend-route-6) found nets again but gained nothing in
# sign-off; at 1.6 (mend-route-7) eleven nets went from 234 to 1,585 um down to 145 to 875 um, the
# flow read -0.06 ns (TNS -0.68 ns) and sign-off +0.034 ns.
set detour_min_length 150.0
set detour_ratio 1.6
set detour_passes 1
for {set pass 1} {$pass <= $detour_passes} {incr pass} {
    extraction_corner slow
    set ::extracted 0
    run_hook extract
    if {!$::extracted} { extract_parasitics -ext_model_file $::rcx_rules }
    set late_detours {}
    set ::late_detour_limits {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0.0] {
        foreach pin [[$path_end path] pins] {
            set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
            if {$net eq ""} continue
            set db_net [$block findNet [get_full_name $net]]
            if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [dict exists $late_detours [$db_net getName]]} continue
            set wire [$db_net getWire]
            if {$wire eq "NULL"} continue
            set xs {}
            set ys {}
            foreach iterm [$db_net getITerms] {
                lassign [$iterm getAvgXY] found x y
                if {$found} {
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs] < 2} continue
            set reach [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
            set length [expr {[$wire getLength] / double($dbu)}]
            if {$length <= $detour_min_length || $length <= $detour_ratio * $reach} continue
            set limit [expr {1.3 * $reach + 40.0}]
            dict set late_detours [$db_net getName] $db_net
            lappend ::late_detour_limits [list $net $limit]
            puts [format "Late net %s goes round: %.0f um of wire for pins %.0f um apart, held to %.0f um" \
                [$db_net getName] $length $reach $limit]
        }
    }
    puts "Late nets that go round, pass $pass: [dict size $late_detours]"
    if {![dict size $late_detours]} break
    global_route -start_incremental
    set ::late_detours_done 0
    run_hook late_detours
    if {!$::late_detours_done} { error "laying late nets again needs the late_detours hook" }
    dict for {name db_net} $late_detours { odb::dbWire_destroy [$db_net getWire] }
    global_route -end_incremental
    detailed_route -output_drc $build_dir/eco_detour_${pass}_drc.rpt -droute_end_iter $droute_iterations -verbose 1
    dict for {name db_net} $late_detours {
        set wire [$db_net getWire]
        puts [format "Late net %s now %.0f um" $name [expr {$wire eq "NULL" ? -1 : [$wire getLength] / double($dbu)}]]
    }
    foreach corner {slow fast slow} {
        extraction_corner $corner
        set ::eco_done 0
        run_hook eco
        if {!$::eco_done} { error "the repair on the routed database needs the eco hook" }
        puts "Repair after the late nets of pass $pass on the $corner corner's wires done"
    }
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
