# Static IR drop of one mode
source scripts/power/read_layout.tcl
source scripts/power/bench_activity.tcl

set mode [expr {[info exists ::env(IR_MODE)] ? $::env(IR_MODE) : "shift"}]
set out_dir [expr {[info exists ::env(PWR_OUT)] ? $::env(PWR_OUT) : "build/pwr"}]
set taps_file [expr {[info exists ::env(IR_TAPS)] ? $::env(IR_TAPS) : "$build_dir/supply_taps.toml"}]
set corner typ
set supply 1.20
file mkdir $out_dir
set failures {}

# Read the drop limit from the sign-off configuration and the file it includes
set limit_pct ""
set config_files [list signoff/orthoclase_sed.toml]
while {[llength $config_files]} {
    set config_files [lassign $config_files config]
    set handle [open $config]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*include\s*=\s*(.*)$} $line -> included]} {
            foreach {quoted name} [regexp -all -inline {"([^"]+)"} $included] { lappend config_files $name }
        }
        if {[regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> value]} { set limit_pct $value }
    }
    close $handle
}
if {$limit_pct eq ""} { error "ir_drop_pct is set in no sign-off configuration file" }
puts "Mode $mode, limit $limit_pct% of $supply V per rail"

set database [read_layout $corner]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[file tail $database] ne "place.odb"} { set ::clock_tree_built 1 }
read_sdc constraints/$mode.sdc
if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
set parasitics [load_parasitics]

# Read the supply taps
# Each rail must have exactly five taps on the north edge and five on the south edge, on its own
# TopMetal1 wires, because these are the feed points that sign-off is given.
if {![file exists $taps_file]} { error "supply tap file $taps_file is missing" }
set taps {}
foreach line [split [read [set handle [open $taps_file]]] "\n"] {
    if {![regexp {^\s*sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net_name body]} continue
    dict set taps $net_name {}
    foreach {all layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body] {
        dict lappend taps $net_name [list $layer $x $y]
    }
}
close $handle

set die [$block getDieArea]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set edge_band 20.0
set tech [[ord::get_db] getTech]

# Tell whether a point lies on a wire or pin of a net on one layer
proc on_net {net_name layer_name x y} {
    set net [$::block findNet $net_name]
    set layer [$::tech findLayer $layer_name]
    set px [expr {round($x * $::dbu)}]
    set py [expr {round($y * $::dbu)}]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer && $px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} { return 1 }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} { return 1 }
        }
    }
    return 0
}

foreach net_name {VDD VSS} {
    if {![dict exists $taps $net_name]} {
        lappend failures "$net_name has no taps in $taps_file"
        dict set taps $net_name {}
        continue
    }
    set north 0
    set south 0
    foreach tap [dict get $taps $net_name] {
        lassign $tap layer x y
        if {$layer ne "TopMetal1"} { lappend failures "$net_name tap at $x $y is on $layer, not TopMetal1" }
        if {![on_net $net_name $layer $x $y]} { lappend failures "$net_name tap at $x $y is not on a $layer wire of $net_name" }
        if {$y >= $die_top - $edge_band} {
            incr north
        } elseif {$y <= $die_bottom + $edge_band} {
            incr south
        } else {
            lappend failures "$net_name tap at $x $y is on neither the north nor the south edge"
        }
    }
    puts "$net_name taps: $north north, $south south"
    if {$north != $supply_taps_per_edge || $south != $supply_taps_per_edge} {
        lappend failures "$net_name has $north north and $south south taps, $supply_taps_per_edge on each edge needed"
    }
}

# Set the activity of the mode
if {$mode eq "shift"} {
    # Every scan flop toggles on half of the shift cycles, and its fanout follows by propagation.
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { dict set macros [string map {\\ {}} [$inst getName]] 1 }
    }
    set flop_outputs {}
    foreach pin [all_registers -edge_triggered -output_pins] {
        if {![dict exists $macros [get_full_name [$pin instance]]]} { lappend flop_outputs $pin }
    }
    set_power_activity -input -activity 0.0
    set_power_activity -input_ports [get_ports {scan_in[*]}] -activity 0.5 -clock test_clk0
    set_power_activity -pins $flop_outputs -activity 0.5 -clock test_clk0

    # scan_en holds every clock gate open, which the gate's own enable pin does not show.
    set gated [get_pins -hierarchical */GCLK]
    if {[llength $gated]} { set_power_activity -pins $gated -activity 2.0 -duty 0.5 -clock test_clk0 }

    # scan_en holds every SRAM's enables low in the wrappers, so no macro is accessed while the chains
    # shift. Set the enables still here, because activity propagation ignores the case setting of
    # scan_en. The address, data and mask pins follow the wrapper's scan flops and keep their propagated
    # activity.
    set macro_enables {}
    foreach name [dict keys $macros] {
        foreach pin [get_pins -of_objects [sta::find_instance $name] -filter "direction == input"] {
            if {[regexp {_(MEN|WEN|REN)$} [get_property $pin lib_pin_name]]} { lappend macro_enables $pin }
        }
    }
    set_power_activity -pins $macro_enables -activity 0.0 -duty 0.0
    puts "Shift activity: [llength $flop_outputs] flop outputs at 0.5 a cycle, [llength $gated] clock gates open, [llength $macro_enables] SRAM enables held low"
} else {
    # The testbench's workload gives the functional activity where it has been traced.
    set activity_file [expr {[info exists ::env(IR_ACTIVITY)] ? $::env(IR_ACTIVITY) : "$out_dir/activity_workload.txt"}]
    if {[file exists $activity_file]} {
        set activity [read_bench_activity $activity_file]
        lassign [pair_bench_activity $activity] targets ports flops unpaired
        apply_bench_activity $activity $targets $ports
        puts "Functional activity from $activity_file, [expr {$flops - [llength $unpaired]}] of $flops flops paired"
    } elseif {[info exists ::env(IR_ACTIVITY)]} {
        error "activity file $activity_file is missing"
    } else {
        puts "Functional activity: the timer's default, 0.1 a cycle at the inputs, propagated"
    }
}

# Report the power
report_power > $out_dir/ir_${mode}_power.rpt
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
puts [format "Power in %s mode: %.2f mW (internal %.2f, switching %.2f, leakage %.3f)" \
    $mode [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]

# Solve each rail from its taps
set summary [open $out_dir/ir_$mode.rpt w]
puts $summary "mode $mode"
puts $summary "database $database"
puts $summary "parasitics $parasitics"
puts $summary "limit_pct $limit_pct"
puts $summary [format "power_mw %.3f" [expr {$total * 1e3}]]
foreach net_name {VDD VSS} {
    set level [expr {$net_name eq "VDD" ? $supply : 0.0}]
    set source_file $out_dir/ir_${mode}_$net_name.src
    set handle [open $source_file w]
    foreach tap [dict get $taps $net_name] {
        lassign $tap layer x y
        puts $handle "$x, $y, 6.0, $level"
    }
    close $handle
    if {![llength [dict get $taps $net_name]]} continue

    set_pdnsim_net_voltage -net $net_name -voltage $level
    set voltage_file $out_dir/ir_${mode}_$net_name.csv
    file delete -force $voltage_file
    analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $voltage_file

    # Find the worst pin voltage
    if {![file exists $voltage_file]} { error "no voltage file for $net_name" }
    set handle [open $voltage_file]
    gets $handle header
    set pins 0
    set worst 0.0
    set worst_at {}
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields end]
        set drop [expr {$net_name eq "VDD" ? $level - $volts : $volts - $level}]
        if {$drop > $worst} {
            set worst $drop
            set worst_at [list [lindex $fields 0] [lindex $fields 3] [lindex $fields 4]]
        }
        incr pins
    }
    close $handle
    if {$pins == 0} { error "the voltage file of $net_name holds no pin" }
    set percent [expr {100.0 * $worst / $supply}]
    set line [format "%s worst drop %.2f mV, %.3f%% of %.2f V, at %s (%s um, %s um), %d pins" \
        $net_name [expr {$worst * 1e3}] $percent $supply {*}$worst_at $pins]
    puts $line
    puts $summary [format "%s_drop_pct %.3f" $net_name $percent]
    puts $summary [format "%s_drop_mv %.2f" $net_name [expr {$worst * 1e3}]]
    if {$percent > $limit_pct} { lappend failures [format "%s drop %.3f%% is above %s%%" $net_name $percent $limit_pct] }
}

foreach failure $failures { puts $summary "failure $failure" }
close $summary
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    puts "IR drop check FAILED in $mode mode"
    exit 1
}
puts "IR drop check passed in $mode mode"
