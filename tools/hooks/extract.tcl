# Extraction of the routed wires for timing
# The router's own extraction refuses a route that still has shorts (RCX-0577) unless it is asked for
# timing only; -for_timing keeps the result and reports each fault as a warning, so that a route with
# violations left still gets its slack measured. -pairs keeps the couplings by pairs of nets, which
# write_spef needs. The route's violations are counted and held to the pending list by the route
# check, not here.
set extract_args [list -for_timing -ext_model_file $::rcx_rules]
if {[info exists ::extract_for_spef] && $::extract_for_spef} { lappend extract_args -pairs }
extract_parasitics {*}$extract_args
set ::extracted 1
