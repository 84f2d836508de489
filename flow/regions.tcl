# Region membership of new cells
# Buffers and resized copies that repair adds join no group, and the legalizer keeps them out of the
# regions. Before each legalization, a new cell joins the region that it stands in. Right after global
# placement, which buffers as it goes, a buffer or inverter whose other cells all belong to one group,
# apart from other free buffers, also joins that group and moves to the middle of their pins, if that
# lies in the group's region. That rule repeats until no cell changes, so that buffer trees follow.

proc region_of_point {x y} {
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return NULL
}

proc buffer_group {inst} {
    set group ""
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[llength [$net getBTerms]]} { return "" }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            set master [$neighbour getMaster]
            set box [$other getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$master isBlock]} continue
            set neighbour_group [$neighbour getGroup]
            if {$neighbour_group eq "NULL"} {
                if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} continue
                return ""
            }
            if {$group eq ""} {
                set group $neighbour_group
            } elseif {$neighbour_group ne $group} {
                return ""
            }
        }
    }
    if {$group eq "" || [llength $xs] == 0} { return "" }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    return [list $group [lindex $xs $middle] [lindex $ys $middle]]
}

proc join_regions {{pull_buffers 0}} {
    if {[llength [$::block getRegions]] == 0} return

    # Join the region a new cell stands in
    set joined 0
    foreach inst [$::block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set group [region_of_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$group ne "NULL"} {
            $group addInst $inst
            incr joined
        }
    }

    # Bring buffers back to the group they serve
    set moved 0
    set changed $pull_buffers
    while {$changed} {
        set changed 0
        foreach inst [$::block getInsts] {
            if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} continue
            if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
            set target [buffer_group $inst]
            if {$target eq ""} continue
            lassign $target group x y
            if {[region_of_point $x $y] ne $group} continue
            $group addInst $inst
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr moved
            set changed 1
        }
    }
    puts "Joined $joined new cells to the regions they stand in, and $moved buffers to the groups they serve"
}
