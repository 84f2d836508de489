# Routed timing, flow extraction against sign-off parasitics
source scripts/power/read_layout.tcl
source flow/hooks.tcl

set mode [expr {[info exists ::env(COMPARE_MODE)] ? $::env(COMPARE_MODE) : "func"}]
set spef $::env(COMPARE_SPEF)
set out_dir $::env(COMPARE_OUT)
set path_count [expr {[info exists ::env(COMPARE_PATHS)] ? $::env(COMPARE_PATHS) : 10}]
if {![file exists $spef]} { error "sign-off parasitics $spef do not exist" }
file mkdir $out_dir

# Read the layout at the slow corner with the mode's constraints
read_layout slow
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Find an endpoint, a register pin or an output port
proc endpoint_object {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} { return $pin }
    set port [get_ports -quiet $name]
    if {$port ne ""} { return $port }
    error "endpoint $name is neither a pin nor a port"
}

# Time on the flow's extraction
extraction_corner slow
set ::extracted 0
run_hook extract
if {!$::extracted} { extract_parasitics -ext_model_file $::rcx_rules }
puts "Flow extraction: worst setup slack [format %.3f [sta::worst_slack -max]] ns"
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    lappend endpoints [get_full_name [$path pin]]
}
if {![llength $endpoints]} { error "no setup path found" }

# List the nets of each reported path's pins, for the paths' layout
set pin_nets [open $out_dir/path_pins.txt w]
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { puts $pin_nets "[get_full_name $pin] [get_full_name $net]" }
    }
}
close $pin_nets
set fields {-format full_clock_expanded -fields {cap slew} -digits 4}
set report [open $out_dir/flow.rpt w]
close $report
foreach endpoint $endpoints {
    report_checks -path_delay max -to [endpoint_object $endpoint] {*}$fields >> $out_dir/flow.rpt
}

# Time on sign-off's parasitics, the same endpoints
read_spef $spef
puts "Sign-off parasitics: worst setup slack [format %.3f [sta::worst_slack -max]] ns"
set report [open $out_dir/signoff.rpt w]
close $report
foreach endpoint $endpoints {
    report_checks -path_delay max -to [endpoint_object $endpoint] {*}$fields >> $out_dir/signoff.rpt
}
puts "Reports of [llength $endpoints] endpoints written to $out_dir"
