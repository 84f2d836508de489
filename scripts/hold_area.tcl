# Hold buffer area
source scripts/power/read_layout.tcl

set out_dir [expr {[info exists ::env(PWR_OUT)] ? $::env(PWR_OUT) : "build/pwr"}]
# The layout tool names each cell that hold repair inserts hold<N>.
set hold_pattern {^hold[0-9]+$}
set limit_pct 2.0
file mkdir $out_dir

set database [pick_database]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell areas
# Fill, decap, tap and antenna cells carry no logic, and SRAMs are not standard cells.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL CORE_TIEHIGH_PHYSICAL ENDCAP_PRE ENDCAP_POST}
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_masters {}
set odd {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set master_name [$master getName]
    if {[$master getType] in $physical_types || [string match sg13g2_fill_* $master_name] || [string match sg13g2_decap_* $master_name]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[regexp $hold_pattern [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        dict incr hold_masters $master_name
        if {![string match sg13g2_buf_* $master_name] && ![string match sg13g2_dly* $master_name]} { lappend odd "[$inst getName] $master_name" }
    }
}

set hold_count [tcl::mathop::+ 0 {*}[dict values $hold_masters]]
set report [open $out_dir/hold_area.rpt w]
puts $report "database $database"
puts $report [format "cell_count %d" $cell_count]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "hold_cells %d" $hold_count]
puts $report [format "hold_area_um2 %.1f" $hold_area]
set failures {}
if {$cell_count == 0} { lappend failures "the database holds no standard cell" }
if {$hold_count == 0} {
    lappend failures "no cell is named as a hold repair cell ($hold_pattern), so hold cells cannot be told apart"
} else {
    set percent [expr {100.0 * $hold_area / $cell_area}]
    puts $report [format "hold_pct %.3f" $percent]
    dict for {master count} $hold_masters { puts $report "hold_master $master $count" }
    puts [format "%d hold cells, %.1f um2 of %.1f um2 standard-cell area (%.3f%%, limit under %.1f%%)" \
        $hold_count $hold_area $cell_area $percent $limit_pct]
    dict for {master count} $hold_masters { puts "  $master: $count" }
    if {$percent >= $limit_pct} { lappend failures [format "hold cells take %.3f%% of the cell area" $percent] }
}
foreach entry $odd { lappend failures "hold cell $entry is neither a buffer nor a delay cell" }

foreach failure $failures { puts $report "failure $failure" }
close $report
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    puts "Hold area check FAILED on $database"
    exit 1
}
puts "Hold area check passed on $database"
