# Placement
source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $slow_lib
foreach lib $macro_slow_libs { read_liberty $lib }
read_db $build_dir/pdn.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
source flow/hooks.tcl

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells

source flow/regions.tcl

# Anchor the SRAM read registers
# An SRAM read takes about 7 ns of the 7.84 ns period at the slow corner, which leaves almost nothing
# for wire. Each flop that an SRAM output drives is therefore fixed in the rows beside the pin edge,
# as near its pin as the row allows.
set dbu [$block getDbUnitsPerMicron]
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base [lindex [lsort -integer [dict keys $row_orient]] 0]
set core_x0 [[$block getCoreArea] xMin]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set scan_flops [dict values $scan_twins]
set anchored 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set pins_up [expr {[$macro getOrient] eq "MX"}]
    set readers {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        foreach sink [[$iterm getNet] getITerms] {
            set flop [$sink getInst]
            if {[[$sink getMTerm] getName] ne "D"} continue
            set group [$flop getGroup]
            if {$group ne "NULL" && ![string match bank_channel_* [$group getName]]} continue
            if {[[$flop getMaster] getName] ni $scan_flops || [$flop getPlacementStatus] eq "FIRM"} continue
            lappend readers [list $pin_x $flop]
        }
    }
    if {$pins_up} {
        set first_row [expr {$row_base + int(ceil(double([$box yMax] + $halo_dbu - $row_base) / $row_step)) * $row_step}]
        set step $row_step
    } else {
        set first_row [expr {$row_base + int(floor(double([$box yMin] - $halo_dbu - $row_base) / $row_step)) * $row_step - $row_step}]
        set step [expr {-$row_step}]
    }

    # Deal the registers to the rows in pin order, then pack each row
    # Each row is packed towards its pins from the left and clamped to the macro's right edge from the
    # right, in whole sites.
    set readers [lsort -integer -index 0 $readers]
    set total 0
    foreach reader $readers { incr total [[[lindex $reader 1] getMaster] getWidth] }
    set rows [expr {min($anchor_rows, $total / ([$box xMax] - [$box xMin]) + 2)}]
    set left [expr {int(ceil(double([$box xMin] - $core_x0) / $site_step))}]
    set right [expr {int(floor(double([$box xMax] - $core_x0) / $site_step))}]
    for {set row 0} {$row < $rows} {incr row} {
        set members {}
        set sites {}
        set spans {}
        set previous_end $left
        for {set index $row} {$index < [llength $readers]} {incr index $rows} {
            lassign [lindex $readers $index] pin_x flop
            set span [expr {[[$flop getMaster] getWidth] / $site_step}]
            set site [expr {max($previous_end, int(round(double($pin_x - $core_x0) / $site_step - $span / 2.0)))}]
            lappend members $flop
            lappend sites $site
            lappend spans $span
            set previous_end [expr {$site + $span}]
        }
        set limit $right
        for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
            set site [expr {min([lindex $sites $index], $limit - [lindex $spans $index])}]
            lset sites $index $site
            set limit $site
        }
        if {[llength $sites] && [lindex $sites 0] < $left} {
            error "read registers of [$macro getName] do not fit $rows rows"
        }
        set y [expr {$first_row + $row * $step}]
        if {![dict exists $row_orient $y]} { error "no row at [expr {double($y) / $dbu}] um beside [$macro getName]" }
        foreach flop $members site $sites {
            $flop setOrient [dict get $row_orient $y]
            $flop setLocation [expr {$core_x0 + $site * $site_step}] $y
            $flop setPlacementStatus FIRM
            incr anchored
        }
    }
}
puts "Anchored $anchored SRAM read registers at their pins"

# Keep the SRAM read nets unbuffered
# The macros' outputs allow 64 fF. Repair put a buffer on most read nets, and the legalizer then moved
# some of those buffers hundreds of microns from the pin edge, past the limit. The anchored register
# stands at its pin, so the net needs no buffer.
set read_nets 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        [$iterm getNet] setDoNotTouch 1
        incr read_nets
    }
}
puts "SRAM read nets kept from repair: $read_nets"

# Global placement
global_placement -timing_driven -density $place_density
join_regions 1

# Release the bank channels
# Their regions only hold each bank's logic to its channel in global placement. Repair buffers and
# legalization then stay free, so that no buffer of a bank net is kept out of the bank's channel.
foreach region [$block getRegions] {
    if {![regexp {^(bank_channel_\d+|logic_strip|state_front)$} [$region getName]]} continue
    foreach group [$region getGroups] { odb::dbGroup_destroy $group }
    odb::dbRegion_destroy $region
}
estimate_parasitics -placement
puts "Global placement"
report_worst_slack -max
report_tns

# Scan chains
source flow/scan_stitch.tcl

# Reset trees
source flow/reset_tree.tcl

# Port buffers
# Every switching port gets a buffer of its own, so that its outside load and slew meet one cell.
buffer_ports -inputs -outputs
run_hook port_buffers

# Keep the test clocks from repair
# The test clocks are plain inputs in the layout constraints, so repair may rebuffer them. One placement
# put an inverter pair on test_clk0 before its clock muxes, which the clock tree stage, which takes out
# every buffer between a test clock pin and its muxes, refuses. Each net from the pin through the port
# buffers to the muxes is kept from repair; the clock tree stage then drives the muxes from its own
# port buffer.
set test_clock_nets 0
foreach name {test_clk0 test_clk1 test_clk2 test_clk3} {
    set pending [list [[$block findBTerm $name] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        $net setDoNotTouch 1
        incr test_clock_nets
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend pending [[$inst findITerm X] getNet] }
        }
    }
}
puts "Test clock nets kept from repair: $test_clock_nets"

# Electrical repair
repair_design
join_regions

# Detailed placement
detailed_placement
estimate_parasitics -placement

# Setup repair
repair_timing -setup -setup_margin $setup_margin
puts "After setup repair"
report_worst_slack -max
report_tns

# Strip rebuffer chains
# Setup repair can string long chains of rebuffer cells on a side path and then fail on it. Where the
# repair leaves a negative slack, those chains are removed and the repair runs again. remove_buffers
# strips every buffer of the design when its list is empty, so it is called only with names.
proc rebuffer_chains {min_length} {
    set next {}
    set fed {}
    foreach inst [$::block getInsts] {
        if {![string match rebuffer* [$inst getName]] || ![string match $::buffer_cells [[$inst getMaster] getName]]} continue
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        if {$output eq "" || [$output getNet] eq "NULL"} continue
        set sinks [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
        if {[llength $sinks] != 1} continue
        set sink [lindex $sinks 0]
        if {[string match rebuffer* [$sink getName]] && [string match $::buffer_cells [[$sink getMaster] getName]]} {
            dict set next [$inst getName] [$sink getName]
            dict set fed [$sink getName] 1
        }
    }
    set names {}
    dict for {first successor} $next {
        if {[dict exists $fed $first]} continue
        set chain [list $first]
        while {[dict exists $next [lindex $chain end]]} { lappend chain [dict get $next [lindex $chain end]] }
        if {[llength $chain] >= $min_length} { lappend names {*}$chain }
    }
    return $names
}
if {[sta::worst_slack -max] < 0} {
    set chained [rebuffer_chains $rebuffer_chain_min]
    puts "Rebuffer cells in chains of $rebuffer_chain_min or more: [llength $chained]"
    if {[llength $chained]} {
        remove_buffers {*}$chained
        estimate_parasitics -placement
        repair_timing -setup -setup_margin $setup_margin
        puts "After removing rebuffer chains"
        report_worst_slack -max
        report_tns
    }
}

join_regions
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v

# Placed timing
puts "Placed timing at the slow corner"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $build_dir/place_worst.rpt

# Constraint gaps, closed by a line of its own so that a cut report is seen
check_setup -verbose > $build_dir/place_setup.rpt
set report [open $build_dir/place_setup.rpt a]
puts $report "constraint checks complete"
close $report

# Code-length loop of every lane
close [open $build_dir/place_loop.rpt w]
set lane 0
while {[llength [set window [get_cells -quiet g_lane\[$lane\].u_lane.u_window.buffer*]]]} {
    report_checks -path_delay max -from $window -to $window -fields {fanout cap slew} -digits 3 >> $build_dir/place_loop.rpt
    incr lane
}
if {$lane == 0} { error "no lane window register found" }
puts "Code-length loop reported for $lane lanes"

report_design_area
puts "Placed design written to $build_dir/place.odb"
