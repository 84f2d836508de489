# Idle and full-load power from the routed netlist's simulation
source scripts/power/read_layout.tcl

set out_dir [expr {[info exists ::env(PWR_OUT)] ? $::env(PWR_OUT) : "build/pwr_gate"}]
set limit_pct 15.0
set annotation_floor 0.90
set saif_scope power_trace/bench/dut

set database [read_layout typ]
if {[file tail $database] ne "place.odb"} { set ::clock_tree_built 1 }
read_sdc constraints/func.sdc
if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
set parasitics [load_parasitics]

set report [open $out_dir/idle_power_gate.rpt w]
puts $report "database $database"
puts $report "parasitics $parasitics"
set failures {}
set all_pins [get_pins -hierarchical *]

# Price each test
foreach test {idle workload} {
    set saif $out_dir/window_$test.saif
    if {![file exists $saif] || [file size $saif] == 0} {
        lappend failures "activity file $saif is missing or empty"
        continue
    }

    # Drop the last test's activity, then read this one
    unset_power_activity -pins $all_pins
    unset_power_activity -input_ports [all_inputs]
    puts "Reading $saif"
    read_saif -scope $saif_scope $saif

    # Count the pins that the simulation annotated
    sta::redirect_string_begin
    report_activity_annotation
    set counts [sta::redirect_string_end]
    set total 0
    set annotated 0
    foreach line [split [string trim $counts] "\n"] {
        if {[llength $line] != 2 || ![string is integer -strict [lindex $line 1]]} {
            lappend failures "annotation report line not understood: $line"
            continue
        }
        lassign $line source count
        incr total $count
        if {$source eq "saif"} { set annotated $count }
    }
    set fraction [expr {$total ? double($annotated) / $total : 0.0}]
    set line [format "Annotation, test=%s: %d of %d pins from the simulation (%.1f%%)" \
        $test $annotated $total [expr {100.0 * $fraction}]]
    puts $line
    puts $report $line
    if {$fraction < $annotation_floor} {
        lappend failures [format "test=%s: only %.1f%% of the pins have activity from the simulation, %.0f%% needed" \
            $test [expr {100.0 * $fraction}] [expr {100.0 * $annotation_floor}]]
    }

    report_power > $out_dir/idle_power_gate_$test.rpt
    set groups [sta::design_power [sta::cmd_scene]]
    set total_power [lindex $groups 3]
    set macro [lindex $groups 19]
    set pad [lindex $groups 23]
    set cell_power($test) [expr {$total_power - $macro - $pad}]
    set line [format "Standard-cell power, test=%s: %.3f mW (clock %.3f, sequential %.3f, combinational %.3f); SRAMs %.3f mW" \
        $test [expr {$cell_power($test) * 1e3}] [expr {[lindex $groups 15] * 1e3}] [expr {[lindex $groups 7] * 1e3}] \
        [expr {[lindex $groups 11] * 1e3}] [expr {$macro * 1e3}]]
    puts $line
    puts $report $line
}

# Compare idle with full load
if {![info exists cell_power(idle)] || ![info exists cell_power(workload)]} {
    lappend failures "a test was not priced"
} elseif {$cell_power(workload) <= 0.0} {
    lappend failures "the workload gives no standard-cell power"
} else {
    set ratio [expr {100.0 * $cell_power(idle) / $cell_power(workload)}]
    set line [format "Idle over full load: %.2f%% (limit %.0f%%)" $ratio $limit_pct]
    puts $line
    puts $report $line
    if {$ratio > $limit_pct} { lappend failures [format "idle power is %.2f%% of full load" $ratio] }
}

foreach failure $failures { puts $report "failure $failure" }
close $report
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    puts "Idle power check FAILED on $database"
    exit 1
}
puts "Idle power check passed on $database"
