# Hand-off views of one corner
# Each corner's timing model is written in a session of its own, because with both corners loaded the
# fast model takes the slow clock-to-output delays. The model's constraints leave out the driving
# cells, which would be counted into every arc.
source flow/settings.tcl
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
if {$corner eq "slow"} {
    read_liberty $slow_lib
    foreach lib $macro_slow_libs { read_liberty $lib }
} elseif {$corner eq "fast"} {
    read_liberty $fast_lib
    foreach lib $macro_fast_libs { read_liberty $lib }
} else {
    error "unknown corner $corner"
}
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl

# Read the functional constraints without the driving cells
set source [open constraints/func.sdc]
set copy [open $view_dir/func_model.sdc w]
while {[gets $source line] >= 0} {
    if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $view_dir/func_model.sdc
set_propagated_clock [all_clocks]

# Extract and write the views
# The hook may extract in its own way (a route with violations left has shorts); without it the
# common extraction runs. The SPEF needs the couplings listed by pairs of nets.
source flow/hooks.tcl
extraction_corner $corner
set ::extracted 0
set ::extract_for_spef 1
run_hook extract
if {!$::extracted} { extract_parasitics -ext_model_file $::rcx_rules }
write_spef $view_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $view_dir/$design.lef
    write_verilog $view_dir/$design.v
    write_sdc $view_dir/$design.sdc
}
puts "Views of the $corner corner written to $view_dir"
