# Scan chain stitching
# Sourced by the placement stage after the first global placement, with the database loaded.

set stitch_block [ord::get_db_block]
set stitch_dbu [$stitch_block getDbUnitsPerMicron]
set scan_masters [dict values $scan_twins]

# Sort scan flops into shift groups by their clock
# Each group clock is traced forward from its clock mux through the root clock gates. The register
# port clock is test_clk0 in test, so its flops join group 0.
set group_roots {}
for {set g 0} {$g < $scan_groups} {incr g} {
    dict set group_roots $g [list "g_group\[$g\].u_clock_mux.u_cell"]
}
dict lappend group_roots 0 u_reg_clock_mux.u_cell

set flop_group {}
dict for {g roots} $group_roots {
    set pending {}
    foreach root $roots {
        set inst [$stitch_block findInst $root]
        if {$inst eq "NULL"} { error "clock mux $root not found" }
        lappend pending [[$inst findITerm X] getNet]
    }
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$master in $scan_masters} {
                if {$pin ne "CLK"} { error "clock reaches [$inst getName] on pin $pin" }
                if {[dict exists $flop_group [$inst getName]]} { error "[$inst getName] is in two shift groups" }
                dict set flop_group [$inst getName] $g
            } elseif {[string match sg13g2_slgcp_* $master] && $pin eq "CLK"} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } elseif {[[$inst getMaster] isBlock] || [string match sg13g2_slgcp_* $master]} {
                continue
            } else {
                error "clock of group $g reaches $master [$inst getName] pin $pin"
            }
        }
    }
}

set scan_flops_all [lmap inst [$stitch_block getInsts] {
    expr {[[$inst getMaster] getName] in $scan_masters ? $inst : [continue]}
}]
foreach inst $scan_flops_all {
    if {![dict exists $flop_group [$inst getName]]} { error "scan flop [$inst getName] has no shift group clock" }
}

# Order a point on a Hilbert curve of 2^order cells a side
proc hilbert_index {order x y} {
    set index 0
    for {set s [expr {1 << ($order - 1)}]} {$s > 0} {set s [expr {$s >> 1}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$s - 1 - $x}]
                set y [expr {$s - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Split each group into chains along the curve
# Cutting one Hilbert order of the group into equal runs keeps each chain compact, so chain order follows
# the placement and the clock tree's leaf clusters that form over it.
set die [$stitch_block getDieArea]
set die_size [expr {max([$die dx], [$die dy])}]
set curve_order 10
set cells_per_side [expr {1 << $curve_order}]
set chain_report [open $build_dir/scan_chains.rpt w]
set chain_total 0
for {set g 0} {$g < $scan_groups} {incr g} {
    set keyed {}
    foreach inst $scan_flops_all {
        if {[dict get $flop_group [$inst getName]] != $g} continue
        lassign [inst_center $inst] x y
        set cx [expr {min($cells_per_side - 1, int(double($x - [$die xMin]) / $die_size * $cells_per_side))}]
        set cy [expr {min($cells_per_side - 1, int(double($y - [$die yMin]) / $die_size * $cells_per_side))}]
        lappend keyed [list [hilbert_index $curve_order $cx $cy] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
    set count [llength $ordered]
    puts "Shift group $g: $count scan flops"

    for {set k 0} {$k < $chains_per_group} {incr k} {
        set chain [expr {$g * $chains_per_group + $k}]
        set first [expr {$count * $k / $chains_per_group}]
        set last [expr {$count * ($k + 1) / $chains_per_group - 1}]
        set members [lrange $ordered $first $last]
        set scan_in_port [$stitch_block findBTerm "scan_in\[$chain\]"]
        set scan_out_port [$stitch_block findBTerm "scan_out\[$chain\]"]
        if {$scan_in_port eq "NULL" || $scan_out_port eq "NULL"} { error "scan ports of chain $chain not found" }

        # Start each chain at the end nearer its scan input
        set pin [port_center $scan_in_port]
        if {[distance $pin [inst_center [lindex $members end]]] < [distance $pin [inst_center [lindex $members 0]]]} {
            set members [lreverse $members]
        }

        # Keep a synchronizer's first stage off the chain's end
        # Its output would otherwise reach the scan output port, a second fanout that the crossing check fails.
        set tail [llength $members]
        while {[string match *stage1_q* [[lindex $members [expr {$tail - 1}]] getName]]} { incr tail -1 }
        if {$tail < [llength $members]} {
            set members [concat [lrange $members 0 [expr {$tail - 2}]] [lrange $members $tail end] [list [lindex $members [expr {$tail - 1}]]]]
        }
        if {[string match *stage1_q* [[lindex $members end] getName]]} { error "chain $chain ends on a synchronizer" }

        # Connect the scan input port to the first flop
        set in_net [$scan_in_port getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $stitch_block "scan_in\[$chain\]"]
            $scan_in_port connect $in_net
        }
        set previous $in_net
        foreach inst $members {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} { error "scan flop [$inst getName] has no output net" }
        }

        # Move the scan output port from its tie-off to the last flop
        set tie_net [$scan_out_port getNet]
        $scan_out_port disconnect
        if {$tie_net ne "NULL"} {
            foreach iterm [$tie_net getITerms] {
                set driver [$iterm getInst]
                if {[$iterm isOutputSignal] && [llength [$tie_net getITerms]] == 1} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} { odb::dbNet_destroy $tie_net }
        }
        $scan_out_port connect $previous

        puts $chain_report "chain $chain group $g length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
        incr chain_total [llength $members]
    }
}
close $chain_report
if {$chain_total != [llength $scan_flops_all]} { error "stitched $chain_total of [llength $scan_flops_all] scan flops" }
puts "Stitched [llength $scan_flops_all] scan flops into [expr {$scan_groups * $chains_per_group}] chains"
