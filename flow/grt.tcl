# Global route
source flow/settings.tcl
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_corners
read_db $build_dir/cts.odb
source $platform_dir/setRC.tcl
source flow/hooks.tcl
estimate_parasitics -placement

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
source flow/regions.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $dont_use_cells

# Reserve lower-layer capacity
# Metal2 carries most pin access, so the router gets less of it to spread wires upward.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route and repair on global routes
run_hook clock_layers
# Accept a route with overflow, so that the stage reports it and the flow goes on; the overflow is
# counted from the congestion report and held to the pending list by the flow checks.
global_route -allow_congestion -congestion_report_file $build_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "Timing on global routes before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup and hold on global routes
# The reset trees and the SRAM read nets are kept from repair, which had rebuilt the reset along
# detours on global routes.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_regions
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_repair.rpt

# Repair antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose

# Fill the rows
# Filler cells go in ahead of detailed routing. Decap cells are left out because they break the
# kit's Metal1 spacing rule beside some cells.
filler_placement $filler_cells
global_connect
check_placement -verbose

estimate_parasitics -global_routing
write_db $build_dir/grt.odb
write_verilog $build_dir/grt.v
write_guides $build_dir/grt.guide

puts "Timing on global routes at the slow corner"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 3 > $build_dir/grt_worst.rpt
report_design_area
puts "Global route written to $build_dir/grt.odb"
