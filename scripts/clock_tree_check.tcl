# Clock insertion delay, skew and SRAM lead
source scripts/power/read_layout.tcl

set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set out_dir [expr {[info exists ::env(PWR_OUT)] ? $::env(PWR_OUT) : "build/pwr"}]
file mkdir $out_dir

# Set the limits of the specification, in ns
set insertion_limit 3.0
set skew_limit 0.7
set lead_window {1.2 1.3}
# A clock net that still drives more register pins than this has no tree under it.
set tree_fanout_limit 64

# The insertion limit is the core domain's. The shift groups are limited in skew only, and their
# insertion is reported. The capture clock has no limit of its own, and its arrivals are reported for
# the integration notes.
set limited_clocks [dict get {func {core_clk} shift {test_clk0 test_clk1 test_clk2 test_clk3} capture {}} $mode]
set insertion_clocks {core_clk}
set shown_clocks [dict get {func {core_clk reg_clk} shift {test_clk0 test_clk1 test_clk2 test_clk3} capture {test_clk}} $mode]

# Time the propagated tree without derates
# The limits are on the tree itself, so the 5% OCV derates of the constraints are taken off.
set database [read_layout $corner]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
set parasitics [load_parasitics]
puts "Mode $mode at the $corner corner, $parasitics parasitics"

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [string map {\\ {}} [$inst getName]] 1 }
}

# Find the latest rising arrival of each clock at a pin, in ns from the clock's own edge
proc rise_arrivals {pin} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} continue
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
        if {![dict exists $found $clock] || $time > [dict get $found $clock]} { dict set found $clock $time }
    }
    $paths finish
    return $found
}

# Collect every register clock pin by clock
set arrivals {}
set macro_pins {}
set unclocked {}
set net_sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst_name [get_full_name [$pin instance]]
    if {[dict exists $macros $inst_name]} {
        lappend macro_pins $pin
        continue
    }
    set found [rise_arrivals $pin]
    if {![dict size $found]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    dict for {clock time} $found { dict lappend arrivals $clock [list [get_full_name $pin] $time] }
    dict incr net_sinks [get_full_name [get_nets -of_objects $pin]]
}
foreach pin [all_registers -level_sensitive -clock_pins] {
    if {![dict size [rise_arrivals $pin]]} { lappend unclocked [get_full_name $pin] }
}

set failures {}
set report [open $out_dir/clock_${corner}_$mode.rpt w]
puts $report "database $database"
puts $report "corner $corner"
puts $report "mode $mode"
puts $report "parasitics $parasitics"
puts $report [format "%-10s %9s %10s %10s %10s %9s  %s" group registers insertion earliest mean skew verdict]

# Judge each clock
foreach clock $shown_clocks {
    if {![dict exists $arrivals $clock]} {
        lappend failures "$clock reaches no register"
        puts $report [format "%-10s %9d %10s %10s %10s %9s  %s" $clock 0 - - - - "FAIL no register"]
        continue
    }
    set times [lmap entry [dict get $arrivals $clock] { lindex $entry 1 }]
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set skew [expr {$latest - $earliest}]
    dict set means $clock $mean
    set verdict pass
    if {$clock ni $limited_clocks} {
        set verdict "no limit"
    } else {
        if {$clock in $insertion_clocks && $latest > $insertion_limit} {
            set verdict FAIL
            lappend failures [format "%s insertion delay %.3f ns is above %.1f ns" $clock $latest $insertion_limit]
        }
        if {$skew > $skew_limit} {
            set verdict FAIL
            lappend failures [format "%s skew %.3f ns is above %.1f ns" $clock $skew $skew_limit]
        }
    }
    set line [format "%-10s %9d %10.3f %10.3f %10.3f %9.3f  %s" $clock [llength $times] $latest $earliest $mean $skew $verdict]
    puts $line
    puts $report $line

    # Name the earliest and the latest register
    set sorted [lsort -real -index 1 [dict get $arrivals $clock]]
    puts $report [format "  earliest %s %.3f" {*}[lindex $sorted 0]]
    puts $report [format "  latest   %s %.3f" {*}[lindex $sorted end]]
}

# Check that every register is clocked and every clock has a tree
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] register clock pins have no clock, such as [lindex $unclocked 0]"
    foreach pin $unclocked { puts $report "unclocked $pin" }
}
lassign [lsort -integer -stride 2 -index 1 -decreasing $net_sinks] widest_net widest
puts "Widest clock net $widest_net drives $widest register clock pins"
puts $report "widest_clock_net $widest_net $widest"
if {$widest > $tree_fanout_limit} { lappend failures "no clock tree: $widest_net drives $widest register clock pins" }

# Measure the SRAM lead against its own wrapper registers and against the whole domain
# The wrapper's registers launch the macro's inputs, so their lead decides hold at the macro pins.
if {$mode eq "func" && [dict exists $means core_clk]} {
    puts $report [format "%-52s %8s %9s %8s %8s  %s" "SRAM clock pin" arrival registers local domain note]
    set leads {}
    foreach pin $macro_pins {
        set pin_name [get_full_name $pin]
        set found [rise_arrivals $pin]
        if {![dict exists $found core_clk]} {
            lappend failures "SRAM clock pin $pin_name has no core_clk arrival"
            continue
        }
        set arrival [dict get $found core_clk]
        set wrapper [string range $pin_name 0 [string last . [get_full_name [$pin instance]]]]
        set local {}
        foreach entry [dict get $arrivals core_clk] {
            if {[string first $wrapper [lindex $entry 0]] == 0} { lappend local [lindex $entry 1] }
        }
        if {![llength $local]} {
            lappend failures "no register shares the wrapper of $pin_name"
            continue
        }
        set lead [expr {[tcl::mathop::+ {*}$local] / [llength $local] - $arrival}]
        lappend leads $lead
        set note ""
        if {$corner eq "slow" && ($lead < [lindex $lead_window 0] || $lead > [lindex $lead_window 1])} { set note "off the 1.2 to 1.3 ns aim" }
        puts $report [format "%-52s %8.3f %9d %8.3f %8.3f  %s" $pin_name $arrival [llength $local] $lead \
            [expr {[dict get $means core_clk] - $arrival}] $note]
    }
    if {[llength $leads]} {
        set line [format "SRAM lead %.3f to %.3f ns over %d clock pins" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $leads]]
        puts $line
        puts $report $line
    }
}

foreach failure $failures { puts $report "failure $failure" }
close $report
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    puts "Clock tree check FAILED in $mode mode at the $corner corner"
    exit 1
}
puts "Clock tree check passed in $mode mode at the $corner corner"
