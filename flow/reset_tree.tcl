# Reset trees
# Repair left the synchronized core reset to about 10,000 flops as a chain of up to 38 buffers
# through the die, and its release then missed recovery by 0.86 ns. Each reset net with many loads
# gets a balanced buffer tree here, built by cutting its loads in halves by place, and its nets are
# kept from later buffering. Repair may still resize the tree's buffers.

proc load_position {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cut a list of {iterm x y} in halves along the wider side until no part has more than size loads
proc split_loads {loads size} {
    if {[llength $loads] <= $size} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] [split_loads [lrange $sorted $half end] $size]
}

proc build_reset_tree {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads [list $iterm {*}[load_position $iterm]]
    }
    set base [string map {\\ {} [ _ ] _ . _} [$net getName]]
    set level 0
    set size $::reset_leaf_fanout
    set master [$::db findMaster $::reset_leaf_buffer]
    set created 0
    while {[llength $loads] > $::reset_upper_fanout || $level == 0} {
        set next {}
        foreach part [split_loads $loads $size] {
            set xs [lmap load $part { lindex $load 1 }]
            set ys [lmap load $part { lindex $load 2 }]
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            incr created
            set buffer [odb::dbInst_create $::block $master reset_tree_${base}_$created]
            set branch [odb::dbNet_create $::block reset_tree_net_${base}_$created]
            $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            foreach load $part {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm X] connect $branch
            [$buffer findITerm A] connect $net
            $branch setDoNotTouch 1
            lappend next [list [$buffer findITerm A] $x $y]
        }
        set loads $next
        incr level
        set size $::reset_upper_fanout
        set master [$::db findMaster $::reset_upper_buffer]
    }

    # Drive the top level from one strong buffer beside the driver
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set master [$::db findMaster $::reset_root_buffer]
    lassign [load_position $driver] x y
    set root [odb::dbInst_create $::block $master reset_tree_${base}_root]
    set trunk [odb::dbNet_create $::block reset_tree_net_${base}_root]
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    foreach load $loads {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $trunk
    }
    [$root findITerm X] connect $trunk
    [$root findITerm A] connect $net
    $trunk setDoNotTouch 1
    puts "Reset tree for [$net getName]: [expr {$created + 1}] buffers in [expr {$level + 1}] levels"
}

set ::db [ord::get_db]

# Find the reset nets
# Global placement has already buffered them. A reset net is the net of a driver other than a buffer
# that reaches, through buffers alone, the asynchronous reset or set pins of many flops. Its buffers are
# removed before the tree is built.
proc buffer_input_net {inst} {
    if {![string match $::buffer_cells [[$inst getMaster] getName]]} { return NULL }
    [$inst findITerm A] getNet
}
set root_loads {}
set root_buffers {}
foreach inst [$block getInsts] {
    foreach name {RESET_B SET_B} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        set buffers {}
        while {1} {
            set driver [lindex [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
            if {$driver eq ""} break
            set upper [buffer_input_net [$driver getInst]]
            if {$upper eq "NULL"} break
            lappend buffers [[$driver getInst] getName]
            set net $upper
        }
        dict incr root_loads [$net getName]
        foreach buffer $buffers { dict set root_buffers [$net getName] $buffer 1 }
    }
}
set reset_nets {}
dict for {name count} $root_loads {
    if {$count < $reset_tree_min_loads} continue
    set buffers [expr {[dict exists $root_buffers $name] ? [dict keys [dict get $root_buffers $name]] : {}}]
    puts "Reset net $name: $count flops, [llength $buffers] buffers taken out"
    if {[llength $buffers]} { remove_buffers {*}$buffers }
    lappend reset_nets [$block findNet $name]
}
if {[llength $reset_nets] == 0} { error "no reset net with $reset_tree_min_loads or more flops" }
foreach net $reset_nets { build_reset_tree $net }
