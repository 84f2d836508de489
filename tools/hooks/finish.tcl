# Mend the markers that the router left, then count what is left
set left [finish_route]
puts "Router markers left after finish_route: $left"
detailed_route -check_only -output_drc $::build_dir/eco_drc.rpt
