# Idle and full-load standard-cell power
source scripts/power/read_layout.tcl
source scripts/power/bench_activity.tcl

set out_dir [expr {[info exists ::env(PWR_OUT)] ? $::env(PWR_OUT) : "build/pwr"}]
set limit_pct 15.0
set annotation_floor 0.90

set database [read_layout typ]
set block [ord::get_db_block]
if {[file tail $database] ne "place.odb"} { set ::clock_tree_built 1 }
read_sdc constraints/func.sdc
if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
set parasitics [load_parasitics]

set tests {idle workload}
foreach test $tests { set activity($test) [read_bench_activity $out_dir/activity_$test.txt] }
lassign [pair_bench_activity $activity(workload)] targets ports flops unpaired
set paired [expr {$flops - [llength $unpaired]}]
set cells [llength [lsearch -all -glob $targets {* *.u_cell.* 0}]]

set fraction [expr {$flops ? double($paired) / $flops : 0.0}]
puts [format "Activity pairs %d of %d flops (%.1f%%), %d clock gate and mux outputs, %d input ports" \
    $paired $flops [expr {100.0 * $fraction}] $cells [llength $ports]]

# Price each test
set report [open $out_dir/idle_power.rpt w]
puts $report "database $database"
puts $report "parasitics $parasitics"
puts $report [format "flops_paired %d of %d (%.2f%%)" $paired $flops [expr {100.0 * $fraction}]]
foreach name [lrange $unpaired 0 49] { puts $report "unpaired $name" }
foreach test $tests {
    apply_bench_activity $activity($test) $targets $ports
    report_power > $out_dir/idle_power_$test.rpt
    set groups [sta::design_power [sta::cmd_scene]]
    set total [lindex $groups 3]
    set macro [lindex $groups 19]
    set pad [lindex $groups 23]
    set cell_power($test) [expr {$total - $macro - $pad}]
    set line [format "Standard-cell power, test=%s: %.3f mW (clock %.3f, sequential %.3f, combinational %.3f); SRAMs %.3f mW" \
        $test [expr {$cell_power($test) * 1e3}] [expr {[lindex $groups 15] * 1e3}] [expr {[lindex $groups 7] * 1e3}] \
        [expr {[lindex $groups 11] * 1e3}] [expr {$macro * 1e3}]]
    puts $line
    puts $report $line
}

set failures {}
if {$cell_power(workload) <= 0.0} {
    lappend failures "the workload gives no standard-cell power"
    set ratio 100.0
} else {
    set ratio [expr {100.0 * $cell_power(idle) / $cell_power(workload)}]
}
set line [format "Idle over full load: %.2f%% (limit %.0f%%)" $ratio $limit_pct]
puts $line
puts $report $line
if {$ratio > $limit_pct} { lappend failures [format "idle power is %.2f%% of full load" $ratio] }
if {$fraction < $annotation_floor} {
    lappend failures [format "only %.1f%% of the flops have activity from the bench, %.0f%% needed" [expr {100.0 * $fraction}] [expr {100.0 * $annotation_floor}]]
}

foreach failure $failures { puts $report "failure $failure" }
close $report
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    puts "Idle power check FAILED on $database"
    exit 1
}
puts "Idle power check passed on $database"
