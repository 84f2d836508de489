# Mend the markers that the router left, then count what is left
set left [finish_route]
puts "Router markers left after finish_route: $left"
set report [expr {[info exists ::drc_report] ? $::drc_report : "$::build_dir/eco_drc.rpt"}]
detailed_route -check_only -output_drc $report
