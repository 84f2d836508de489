# Clock tree
source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_corners
read_db $build_dir/place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
source flow/hooks.tcl

set block [ord::get_db_block]
source flow/regions.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells

# Lift the region fences while the tree is built
# The tree builder keeps its cells out of every region, so with the lane regions standing the buffers
# for the lane zone could only stand at its edges, and the trunks zigzagged between them. The regions
# are taken down here and set up again once the tree stands, and its cells then join the region they
# stand in.
set fences {}
foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set groups [$region getGroups]
    foreach group $groups { $region removeGroup $group }
    lappend fences [list [$region getName] [$region getRegionType] $boxes $groups]
    odb::dbRegion_destroy $region
}

# Place the clock muxes at the clock pins
# Every mux on a clock pin stands in the lowest row beside the pins and is held there, so that each long
# clock wire is part of a tree and the test clocks reach their muxes on short wires.
set clock_ports {core_clk test_clk0 test_clk1 test_clk2 test_clk3}

# Find the loads of a clock input
# The test clocks are plain inputs in the functional constraints, so placement may have put a port
# buffer or repair buffers and inverter pairs on them; the loads are found through those.
proc port_loads {name} {
    set loads {}
    set pending [list [[$::block findBTerm $name] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match $::buffer_cells $master]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}
set clock_muxes {}
set port_xs {}
foreach name $clock_ports {
    set port [$block findBTerm $name]
    lappend port_xs [[$port getBBox] xMin]
    foreach iterm [port_loads $name] {
        set inst [$iterm getInst]
        if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} { dict set clock_muxes [$inst getName] $inst }
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set bottom_row [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] 0]
set width 0
dict for {name inst} $clock_muxes { incr width [[$inst getMaster] getWidth] }
set x [expr {([tcl::mathop::+ {*}$port_xs] / [llength $port_xs] - $width / 2) / $site_width * $site_width}]
foreach name [lsort [dict keys $clock_muxes]] {
    set inst [dict get $clock_muxes $name]
    $inst setLocation $x [[$bottom_row getBBox] yMin]
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
}
detailed_placement
dict for {name inst} $clock_muxes { $inst setPlacementStatus FIRM }
puts "Clock muxes placed at the clock pins: [dict size $clock_muxes]"

# Drive each test clock from one port buffer
# The test clocks are plain inputs in the layout constraints, so placement gives them a sg13g2_buf_1
# port buffer and repair may buffer them further. One layout had test_clk0 reach the register port's
# mux through a repair buffer 500 um away, 2.4 ns late. Every buffer between a test clock pin and its
# muxes is taken out, one port buffer beside the pin drives the muxes, sized by their number, and the
# nets and buffer are kept from every later repair.
set test_clock_ports {test_clk0 test_clk1 test_clk2 test_clk3}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach name $test_clock_ports {
    set port_net [[$block findBTerm $name] getNet]
    set loads [port_loads $name]

    # Take out the buffers on the way
    set old_buffers {}
    set pending [list $port_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        # Placement kept these nets from repair; they are rebuilt here
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_inv_* $master]} { error "$name passes an inverter ([$inst getName]) on its way to the clock muxes" }
            if {[string match $buffer_cells $master]} {
                lappend pending [[$inst findITerm X] getNet]
                lappend old_buffers $inst
            }
        }
    }
    foreach iterm $loads { $iterm disconnect }
    foreach inst $old_buffers {
        set output_net [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {[llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} { odb::dbNet_destroy $output_net }
    }

    # Place the new port buffer beside the pin
    set master [expr {[llength $loads] > 2 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_port_buffer]
    set branch [odb::dbNet_create $block ${name}_port]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $branch
    foreach iterm $loads { $iterm connect $branch }
    set pin_x [[[$block findBTerm $name] getBBox] xMin]
    $buffer setLocation [expr {$pin_x / $site_width * $site_width}] [expr {[[$bottom_row getBBox] yMin] + 2 * $row_height}]
    $buffer setPlacementStatus PLACED
    foreach net [list $port_net $branch] { $net setDoNotTouch 1 }
    $buffer setDoNotTouch 1
    puts "Test clock $name: [llength $old_buffers] buffers taken out, $master drives [llength $loads] loads"
}
global_connect
detailed_placement

# Take the SRAM clock pins off the register tree
# The macros are clocked ahead of their registers (see the plan's clocking section), so each macro's
# clock pin is hung on an upper level of the finished tree instead of being balanced with the flops.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} continue
        lappend sram_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "SRAM clock pins set aside: [llength $sram_clocks]"

# Build the trees
# The fanout limit of 8 binds the leaves. Trunk nets take the non-default rule of double width and
# spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -apply_ndr $clock_ndr_levels -buf_list $clock_buffers -root_buf $clock_root_buffer

# Give each SRAM clock pin a gate of its own
# A copy of the unit's root clock gate, with the same clock, enable and test enable, stands at the
# macro's clock pin and drives it alone. The macro's edge then follows the gate's input, not the tree
# below the gate, which puts it about 1 ns ahead of the unit's registers. The wire to the copy hangs
# on the net that feeds the unit's gate, one level above the registers' tree.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc upstream {net masters} {
    set driver [driver_of $net]
    while {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $masters} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    return $driver
}

set gate_copies {}
foreach entry $sram_clocks {
    lassign $entry iterm root
    set driver [upstream $root $clock_buffers]
    if {$driver eq "NULL" || ![string match sg13g2_slgcp_* [[[$driver getInst] getMaster] getName]]} {
        error "the clock of [[$iterm getInst] getName] [[$iterm getMTerm] getName] does not come from a clock gate"
    }
    set gate [$driver getInst]
    lset sram_clocks [lsearch -exact $sram_clocks $entry] 1 [$driver getNet]
    set key "[$gate getName] [[$iterm getInst] getName]"
    if {![dict exists $gate_copies $key]} {
        set count [expr {[dict size $gate_copies] + 1}]
        set copy [odb::dbInst_create $block [$gate getMaster] sram_clock_gate_$count]
        foreach pin {CLK GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set branch [odb::dbNet_create $block sram_clock_$count]
        $branch setSigType CLOCK
        [$copy findITerm GCLK] connect $branch
        set pin_box [$iterm getBBox]
        set macro_box [[$iterm getInst] getBBox]
        set y [expr {[$pin_box yMin] <= [$macro_box yMin] + 1000 ? [$macro_box yMin] - 20000 : [$macro_box yMax] + 10000}]
        $copy setLocation [$pin_box xMin] $y
        $copy setPlacementStatus PLACED
        dict set gate_copies $key $branch
    }
    $iterm connect [dict get $gate_copies $key]
}
puts "SRAM clock gate copies: [dict size $gate_copies]"

# Set the regions up again
foreach fence $fences {
    lassign $fence name type boxes groups
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes { odb::dbBox_create $region {*}$box }
    foreach group $groups { $region addGroup $group }
}

# Buffer the long SRAM branches
global_connect
join_regions
detailed_placement
estimate_parasitics -placement
repair_clock_nets
run_hook clock_layers

# Strengthen weak tree buffers on long wires
# The tree builder sizes a buffer by the sinks it drives, so a buffer that feeds two clock gates far
# away can be a sg13g2_buf_2 on 190 fF. Its edge read 0.27 ns here and 0.61 ns on the routed wires
# as sign-off reads them, and it made one lane's registers 0.6 ns late (core insertion 3.15 ns, skew
# 0.95 ns). Every tree buffer whose output edge is slower than clock_buffer_max_slew takes the next
# larger size of the clock buffer list, until none is or it has the largest.
set resized 0
for {set pass 0} {$pass < [llength $clock_buffers]} {incr pass} {
    set slow_buffers {}
    foreach cell [get_cells clkbuf_*] {
        set size [lsearch -exact $clock_buffers [get_property $cell ref_name]]
        if {$size < 0 || $size == [llength $clock_buffers] - 1} continue
        set pin [get_pins -of_objects $cell -filter "direction == output"]
        if {[get_property $pin slew_max] > $clock_buffer_max_slew} {
            lappend slow_buffers [list [get_full_name $cell] [lindex $clock_buffers [expr {$size + 1}]]]
        }
    }
    if {![llength $slow_buffers]} break
    foreach entry $slow_buffers {
        lassign $entry name master
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
        puts "Clock buffer $name to $master"
        incr resized
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "Clock buffers strengthened: $resized"

# Balance the register port tree against group 0
# In the test modes test_clk0 drives the register port's tree and group 0's tree from muxes side by
# side, and the register port's tree is the shorter. Buffers go in after its mux, one at a time, until
# its registers' mean arrival behind the mux is within half a buffer of group 0's. reg_clk is
# asynchronous to core_clk, so in the functional mode the chain only adds latency.
proc source_port {iterm} {
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

proc register_clock_pins {net} {
    set pins {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach sink [$net getITerms] {
            if {[$sink isOutputSignal]} continue
            set inst [$sink getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[string match sg13g2_buf_* [$master getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_slgcp_* [$master getName]]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[[$sink getMTerm] getName] eq "CLK"} {
                lappend pins $sink
            }
        }
    }
    return $pins
}

proc mean_delay {pins start} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [pin_arrival $pin]}] }
    expr {$total / [llength $pins] - [pin_arrival $start]}
}

proc pin_arrival {iterm} {
    return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

foreach iterm [port_loads test_clk0] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A1"} continue
    dict set test_muxes [source_port [$inst findITerm A0]] $inst
}
set core_mux [dict get $test_muxes core_clk]
set port_mux [dict get $test_muxes reg_clk]
set core_pins [register_clock_pins [[$core_mux findITerm X] getNet]]
set port_pins [register_clock_pins [[$port_mux findITerm X] getNet]]
set delay_buffer [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set chain {}
set step 0.0
while {1} {
    set core_delay [mean_delay $core_pins [$core_mux findITerm A0]]
    set port_delay [mean_delay $port_pins [$port_mux findITerm A0]]
    set gap [expr {$core_delay - $port_delay}]
    puts [format "Register port tree %.3f ns behind its mux, group 0 %.3f ns, %d buffers" $port_delay $core_delay [llength $chain]]
    if {$gap <= $step / 2} break
    if {[llength $chain] >= 16} { error "the register port tree is still [format %.3f $gap] ns short after 16 buffers" }
    set head [[$port_mux findITerm X] getNet]
    set buffer [odb::dbInst_create $block $delay_buffer port_clock_delay_[llength $chain]]
    set net [odb::dbNet_create $block port_clock_delay_net_[llength $chain]]
    $net setSigType CLOCK
    set sinks {}
    foreach iterm [$head getITerms] {
        if {![$iterm isOutputSignal]} { lappend sinks $iterm }
    }
    foreach sink $sinks {
        $sink disconnect
        $sink connect $net
    }
    [$buffer findITerm A] connect $head
    [$buffer findITerm X] connect $net
    $buffer setLocation [[$port_mux getBBox] xMin] [[$port_mux getBBox] yMax]
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
    detailed_placement
    estimate_parasitics -placement
    set step [expr {$gap - ([mean_delay $core_pins [$core_mux findITerm A0]] - [mean_delay $port_pins [$port_mux findITerm A0]])}]
}
foreach buffer $chain { set_dont_touch [get_cells [$buffer getName]] }

# Time against the built tree
# The port budgets count from the mean register arrival, which the constraints find once the tree
# is built, so they are read again here.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold behind the tree
report_clock_skew
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
write_sdc $build_dir/cts.sdc

puts "Timing after the clock tree at the slow corner"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $build_dir/cts_worst.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -digits 3 > $build_dir/cts_hold.rpt
report_design_area

# Report the SRAM clock lead
# The lead is the mean clock arrival at the registers behind the unit's gate less the arrival at the
# macro's clock pin.
set lead_report [open $build_dir/cts_sram_lead.rpt w]
foreach entry $sram_clocks {
    lassign $entry iterm root
    set arrivals {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal] && [$sink getIoType] ne "INPUT"} continue
            set inst [$sink getInst]
            if {[[$inst getMaster] isBlock]} continue
            if {[[$sink getMTerm] getName] eq "CLK" && ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend arrivals [pin_arrival $sink]
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set arrival [pin_arrival $iterm]
    puts $lead_report [format "%-45s %-5s registers %5d mean %.3f ns, macro %.3f ns, lead %.3f ns" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [llength $arrivals] $mean $arrival [expr {$mean - $arrival}]]
}
close $lead_report
puts "Clock tree written to $build_dir/cts.odb"
