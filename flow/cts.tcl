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

# Buffer the long SRAM branches
global_connect
join_regions
detailed_placement
estimate_parasitics -placement
repair_clock_nets
run_hook clock_layers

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
proc pin_arrival {iterm} {
    return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}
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
