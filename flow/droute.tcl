# Detailed route
source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $slow_lib
foreach lib $macro_slow_libs { read_liberty $lib }
read_db $build_dir/grt.odb
source $platform_dir/setRC.tcl
source flow/hooks.tcl
estimate_parasitics -placement

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells
read_guides $build_dir/grt.guide

detailed_route -output_drc $build_dir/droute_drc.rpt -droute_end_iter $droute_iterations -verbose 1
run_hook droute
check_antennas -report_file $build_dir/droute_antenna.rpt

write_db $build_dir/route.odb
puts "Detailed route written to $build_dir/route.odb"
