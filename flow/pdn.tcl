# Power grid
source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_db $build_dir/scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
# The SRAM periphery (VDD!) and array (VDDARRAY!) share the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails rise to TopMetal1 where they cross its straps, through via stacks a few cuts wide, so that
# Metal2 and Metal4 keep most of their tracks under the straps. The Metal5 straps are added after the
# grid is built (below), because the grid builder joins a rail to a Metal5 strap laid along it through
# one via array as long as the strap, a wall across every vertical routing track.
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -spacing $strap_tm1_spacing \
    -pitch $strap_tm1_pitch -offset $strap_tm1_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# SRAM grid
# The stock grid does not reach the SRAMs, whose supply pins run upright on Metal4 under the macro.
# Metal5 straps cross each macro at a short pitch so that every one of those pins is met.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -starts_with POWER -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -spacing $macro_strap_spacing \
    -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins -failed_via_report $build_dir/pdn_failed_vias.rpt

# Check that every supply pin of every cell and SRAM is on a supply net
set missed 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            if {$missed < 10} { puts "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net" }
            incr missed
        }
    }
}
if {$missed} { error "$missed supply pins are not connected" }
puts "Every supply pin is connected"

# Find the TopMetal1 straps of one net
proc top_straps {net_name} {
    set tech [[ord::get_db] getTech]
    set layer [$tech findLayer TopMetal1]
    set found {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer || [$box isVia]} continue
            if {[$box getDY] < [$box getDX]} continue
            lappend found [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    lsort -integer -index 0 -unique $found
}

# Metal5 straps
# VDD and VSS straps run one row apart between the macros' keep-outs and meet each TopMetal1 strap of
# their net through the same via as the SRAM grid's Metal5 straps. A piece that no TopMetal1 strap of
# its net crosses is left out. Each strap runs along the middle of a row: on a rail, its via to
# TopMetal1 would overlap the cuts of the rail's own via stack (TopVia1 cut shorts with 20 um straps).
set tech [[ord::get_db] getTech]
set metal5 [$tech findLayer Metal5]
set strap_via ""
foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] eq "Metal5" && [[$via getTopLayer] getName] eq "TopMetal1" \
        && [[$via getBBox] dy] == round($strap_m5_width * $dbu)} { set strap_via $via }
}
if {$strap_via eq ""} { error "no Metal5 to TopMetal1 via of the strap width was made by the grid" }
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set core [$block getCoreArea]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
# The grid builder runs an SRAM grid's Metal5 straps past the macro's halo to the edge of a TopMetal1
# strap that reaches over the halo. Those straps, with a spacing of 1 um, are kept out too.
set m5_space [expr {round(1.0 * $dbu)}]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $metal5} continue
            lappend keepouts [list [expr {[$box xMin] - $m5_space}] [expr {[$box yMin] - $m5_space}] \
                [expr {[$box xMax] + $m5_space}] [expr {[$box yMax] + $m5_space}]]
        }
    }
}
set half_width [expr {round($strap_m5_width * $dbu / 2)}]
set m5_pieces 0
foreach net_name {VDD VSS} shift {0 1} {
    set net [$block findNet $net_name]
    set crossings [lmap strap [top_straps $net_name] { expr {([lindex $strap 0] + [lindex $strap 1]) / 2} }]
    set y [expr {[$core yMin] + round((7.5 + $shift) * $row_height * $dbu)}]
    while {$y + $half_width < [$core yMax]} {
        set pieces [list [list [$core xMin] [$core xMax]]]
        foreach box $keepouts {
            lassign $box kx0 ky0 kx1 ky1
            if {$y + $half_width <= $ky0 || $y - $half_width >= $ky1} continue
            set cut {}
            foreach piece $pieces {
                lassign $piece px0 px1
                if {$kx1 <= $px0 || $kx0 >= $px1} { lappend cut $piece; continue }
                if {$kx0 > $px0} { lappend cut [list $px0 $kx0] }
                if {$kx1 < $px1} { lappend cut [list $kx1 $px1] }
            }
            set pieces $cut
        }
        foreach piece $pieces {
            lassign $piece px0 px1
            set inside [lmap x $crossings { expr {$x > $px0 + $half_width && $x < $px1 - $half_width ? $x : [continue]} }]
            if {![llength $inside]} continue
            set swire [odb::dbSWire_create $net ROUTED]
            odb::dbSBox_create $swire $metal5 $px0 [expr {$y - $half_width}] $px1 [expr {$y + $half_width}] STRIPE
            foreach x $inside { odb::dbSBox_create $swire $strap_via $x $y STRIPE }
            incr m5_pieces
        }
        incr y [expr {round($strap_m5_pitch * $dbu)}]
    }
}
puts "Metal5 straps: $m5_pieces pieces"

# Overlapping vias to TopMetal1
# Where an SRAM grid's Metal5 strap runs along a rail under a TopMetal1 strap, the grid builder puts the
# strap's via and the rail's via stack on the same spot, and their TopVia1 cuts overlap. The smaller
# via of each overlapping pair is taken out: the rail's stack still meets the strap on Metal5.
set removed_vias 0
foreach net_name {VDD VSS} {
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            if {[[$via getBottomLayer] getName] ne "Metal5" || [[$via getTopLayer] getName] ne "TopMetal1"} continue
            lappend vias [list [expr {double([$box getDX]) * [$box getDY]}] $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set kept {}
    foreach entry [lsort -real -decreasing -index 0 $vias] {
        lassign $entry area box x0 y0 x1 y1
        set overlaps 0
        foreach other $kept {
            lassign $other kx0 ky0 kx1 ky1
            if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} { set overlaps 1; break }
        }
        if {$overlaps} {
            odb::dbSBox_destroy $box
            incr removed_vias
        } else {
            lappend kept [list $x0 $y0 $x1 $y1]
        }
    }
}
puts "Overlapping vias to TopMetal1 taken out: $removed_vias"

# Notches on Metal5
# Where an SRAM grid's Metal5 strap passes a rail's via stack closer than the spacing rule allows, the
# gap between the stack's Metal5 pad and the strap is filled, so that the two shapes of one net join.
set m5_spacing [expr {round(0.42 * $dbu)}]
set filled 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set wires {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $metal5} { lappend wires [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL" || [[$via getTopLayer] getName] ne "Metal5"} continue
            # The via's box also holds its Metal4 enclosure, so the patch runs from the strap's edge to
            # the via's centre, over its Metal5 pad.
            set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
            set cy [expr {($y0 + $y1) / 2}]
            set reach [expr {$m5_spacing + ($y1 - $y0) / 2}]
            foreach wire $wires {
                lassign $wire wx0 wy0 wx1 wy1
                if {$x0 < $wx0 || $x1 > $wx1} continue
                if {$wy0 > $cy && $wy0 - $cy < $reach} {
                    odb::dbSBox_create $swire $metal5 $x0 $cy $x1 $wy0 STRIPE
                    incr filled
                } elseif {$wy1 < $cy && $cy - $wy1 < $reach} {
                    odb::dbSBox_create $swire $metal5 $x0 $wy1 $x1 $cy STRIPE
                    incr filled
                }
            }
        }
    }
}
puts "Metal5 notches filled: $filled"

# Supply taps
# Five straps of each net, spread evenly, carry the taps at both the north and the south edge.
# Each tap becomes a pin of the block, and its centre is written for the IR drop analysis.
set die [$block getDieArea]
set tap_length [expr {round(10.0 * $dbu)}]
set taps [open $build_dir/supply_taps.toml w]
puts $taps "# Supply feed points, generated by flow/pdn.tcl; signoff/supply_taps.toml is a committed copy"
puts $taps "\[power\]"
foreach net_name {VDD VSS} {
    set straps [top_straps $net_name]
    set count [llength $straps]
    if {$count < $supply_taps_per_edge} { error "$net_name has only $count TopMetal1 straps" }
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
    set points {}
    for {set tap 0} {$tap < $supply_taps_per_edge} {incr tap} {
        set index [expr {int(($tap + 0.5) * $count / $supply_taps_per_edge)}]
        lassign [lindex $straps $index] x_min x_max y_min y_max
        if {$y_min > [$die yMin] || $y_max < [$die yMax]} { error "$net_name strap at $x_min does not reach both edges" }
        foreach {low high} [list [$die yMin] [expr {[$die yMin] + $tap_length}] [expr {[$die yMax] - $tap_length}] [$die yMax]] {
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer TopMetal1] $x_min $low $x_max $high
            $bpin setPlacementStatus FIRM
            lappend points [format {["TopMetal1", %.3f, %.3f]} \
                [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {($low + $high) / 2.0 / $dbu}]]
        }
    }
    puts $taps "sources.$net_name = \[[join $points {, }]\]"
    puts "$net_name: $count TopMetal1 straps, [llength $points] taps"
}
close $taps

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
puts "Power grid written to $build_dir/pdn.odb"
