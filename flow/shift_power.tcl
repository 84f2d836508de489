# Cell power in scan shift
# The shift activity is that of the IR drop check: every flop output and scan input toggles at 0.5 a
# test clock cycle and every clock gate is open. The SRAMs are left out, because only core cells move.
source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_corners
read_db $build_dir/eco.odb
source $platform_dir/setRC.tcl
source flow/hooks.tcl
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
extraction_corner slow
set ::extracted 0
run_hook extract
if {!$::extracted} { extract_parasitics -ext_model_file $::rcx_rules }

# Set the shift activity
set flop_outputs {}
foreach pin [all_registers -edge_triggered -output_pins] {
    if {![[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} { lappend flop_outputs $pin }
}
set_power_activity -input -activity 0.0
set_power_activity -input_ports [get_ports {scan_in[*]}] -activity 0.5 -clock test_clk0
set_power_activity -pins $flop_outputs -activity 0.5 -clock test_clk0
set_power_activity -pins [get_pins -hierarchical */GCLK] -activity 2.0 -duty 0.5 -clock test_clk0

# Write each core cell's power
set corner [sta::cmd_corner]
set handle [open $build_dir/shift_power.txt.[pid] w]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isCore]} continue
    puts $handle [list [$inst getName] [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 3]]
    incr count
}
close $handle
file rename -force $build_dir/shift_power.txt.[pid] $build_dir/shift_power.txt
puts "Shift power of $count cells written to $build_dir/shift_power.txt"
