# Layout flow settings

# Design and folders
set design orthoclase_sed
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$build_dir/synth.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
set thread_count 6

# Kit views
# Take the platform's LEFs where it has them, because sign-off reads those and the kit's technology LEF
# names a via rule that the platform's lacks.
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set slow_lib $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_names {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
set fast_lib $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set macro_lefs {}
set macro_slow_libs {}
set macro_fast_libs {}
foreach name $macro_names {
    set view_dir [expr {[file exists $platform_dir/lef/$name.lef] ? $platform_dir : "$kit_ref/sg13g2_sram"}]
    lappend macro_lefs $view_dir/lef/$name.lef
    lappend macro_slow_libs $view_dir/lib/${name}_slow_1p08V_125C.lib
    lappend macro_fast_libs $view_dir/lib/${name}_fast_1p32V_m55C.lib
}

# Read both corners
# Stages from the clock tree on repair hold at the fast corner as well as the slow one.
proc read_corners {} {
    define_corners slow fast
    read_liberty -corner slow $::slow_lib
    foreach lib $::macro_slow_libs { read_liberty -corner slow $lib }
    read_liberty -corner fast $::fast_lib
    foreach lib $::macro_fast_libs { read_liberty -corner fast $lib }
}

# Floorplan
set target_utilization 0.62
set utilization_tolerance 0.04
# Electrical repair at placement adds buffers for the fanout limit of 8. The core is sized for the area
# at the first legal placement, which was 1.087 times the synthesized area with scan flops.
set placement_growth 1.09
set aspect_ratio 1.33
# Outline fixed at RTL freeze (core width and height in um); an empty list sizes the core from the
# netlist
set core_size {2434.56 1833.30}
set core_margin 5.0
set site CoreSite
set input_zone_min 60.0
set fifo_channel_min 60.0
set fifo_channel_max 80.0
set bank_channel_min 60.0
# A channel mouth may fill this share of the horizontal tracks on Metal3 and Metal5.
set horizontal_pitch 0.42
set channel_track_share 0.5
set zone_density $target_utilization
# Regions are sized at 69.5% and checked at 70% at placement, since repair at placement moves the
# lanes' cell area by about 1% from run to run.
set region_density_limit 0.70
set region_density_target 0.695
set macro_halo 4.0
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set stream_pin_span 300.0
set clock_pin_span 40.0

# Scan flops
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Scan chains
set scan_groups 4
set chains_per_group 4

# Power grid
set rail_width 0.44
set rail_via_columns 4
set strap_m5_width 2.0
set strap_m5_pitch 60.48
# The TopMetal1 straps carry the supply from the five taps on each edge, and the other straps take
# their share through the Metal5 straps and their vias to TopMetal1, so strap width sets most of the
# static drop; TopMetal1 carries no signal, so width costs no routing, while a shorter pitch puts more
# via stacks through Metal2 to Metal5. On the routed layout of f7e22ff with the grid rebuilt
# (functional activity), 6 um straps dropped 1.71% on VDD and 1.90% on VSS, 12 um 1.47% and 0.99%,
# 20 um 1.33% and 0.87%; a pitch of 60 um at 6 um gave 1.10% and 1.32%; 6 um straps widened to 20 um
# after the grid was built, with their narrow vias, gave 1.60% and 1.80%. At 20 um a pair covers 54%
# of TopMetal1 (the kit allows 25 to 70%, and a strap up to 30 um wide needs no slit).
set strap_tm1_width 20.0
set strap_tm1_spacing 3.0
set strap_tm1_pitch 80.0
set strap_tm1_offset 14.0
set macro_strap_width 2.0
set macro_strap_spacing 2.0
set macro_strap_pitch 20.0
set supply_taps_per_edge 5

# Placement
set signal_layers Metal2-Metal5
set place_density 0.66
# A reset net to this many flops or more gets a tree of its own: fanout 8 at the leaves, 4 above.
set reset_tree_min_loads 500
set reset_leaf_fanout 8
set reset_upper_fanout 4
set reset_leaf_buffer sg13g2_buf_4
set reset_upper_buffer sg13g2_buf_8
set reset_root_buffer sg13g2_buf_16
set setup_margin 0.0
set buffer_cells sg13g2_buf_*
set rebuffer_chain_min 4
set anchor_rows 4
set hold_margin 0.1
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# Clock tree
# Liberty's fanout limit of 8 binds the leaves.
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.3
set clock_ndr_levels half
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_trunk_layers Metal4-Metal5
set sram_clock_buffer sg13g2_buf_8
# Slowest output edge of a tree buffer on estimated wires at the slow corner (see the clock tree stage)
set clock_buffer_max_slew 0.15
set sram_repeater_spacing 300.0

# Routing
# Lower layers lose most of their capacity to pin access and rails (see the plan's routing section).
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
# The router stops after iteration 8 (the ninth) at the latest. Since the state store's block moved out
# of the state channel, it ends clean in four to six iterations, about five minutes on eight threads.
# Violations it leaves would stand in the pending list. The stage runs on its own thread count, so
# that its result repeats.
set droute_iterations 8
set droute_thread_count 8

# Repair on the routed database
# Hold is repaired to a smaller margin than before routing, since extracted wires leave less doubt.
# Three rounds left one layout at -0.21 ns with every round gaining; another closed in five.
set eco_rounds 8
set routed_hold_margin 0.05

# Supply relief
# A cell that draws more than relief_power_min in scan shift at the slow corner, about 16 times a mean
# cell, is moved to within relief_reach of the middle of a TopMetal1 strap pair (see the supply
# relief stage). The pair's straps run 23 um apart, so the reach keeps the cell under them.
set relief_power_min 12e-6
set relief_reach 12.0

# Extraction
# Sign-off extracts the routes with the platform's rules, the technology LEF's via resistances (20 ohm
# a cut on Via1 to Via4, 4 on TopVia1) and the capacitance scaled for each corner: its parasitics of
# the slow and the fast corner carry a capacitance unit of 1.12 and 0.88 pF. The platform's wire
# values, which the estimates before routing use, write 2 milliohm into the database for every via, so
# each stage that extracts puts the LEF's values back and reads the routes through rules scaled for
# the corner that it times. Read through the nominal rules with 2 milliohm vias, one routed layout
# gave +0.03 ns of setup at the slow corner where sign-off gave -0.36 ns; with the LEF's vias and
# 1.12 times the capacitance the same layout read -0.41 ns.
set rcx_nominal_rules $platform_dir/IHP_rcx_patterns.rules
set rcx_cap_scale {slow 1.12 typ 1.0 fast 0.88}
set rcx_rules $rcx_nominal_rules

# Via resistance of every cut layer as the technology LEF gives it
proc lef_cut_resistance {} {
    set handle [open $::tech_lef]
    set text [read $handle]
    close $handle
    set found {}
    foreach {all name body} [regexp -all -inline -line -- {^LAYER\s+(\S+)\s*\n((?:(?!^END\s).*\n)*?)^END\s+\1} $text] {
        if {![regexp -line {^\s*TYPE\s+CUT\s*;} $body]} continue
        if {![regexp -line {^\s*RESISTANCE\s+([0-9.]+)\s*;} $body -> ohms]} {
            error "cut layer $name has no resistance in $::tech_lef"
        }
        dict set found $name $ohms
    }
    if {[dict size $found] < 5} { error "only [dict size $found] cut layers with a resistance found in $::tech_lef" }
    return $found
}

# Set up extraction for one corner: the LEF's via resistances and rules with the corner's capacitance
proc extraction_corner {corner} {
    if {![dict exists $::rcx_cap_scale $corner]} { error "no capacitance scale for corner $corner" }
    set tech [[ord::get_db] getTech]
    dict for {name ohms} [lef_cut_resistance] { [$tech findLayer $name] setResistance $ohms }
    # Written under a name of its own and renamed, so that checks that run side by side never read a
    # file that another one is writing
    set rules $::build_dir/rcx_$corner.rules
    exec python3 flow/corner_rules.py $::rcx_nominal_rules $rules.[pid] --res 1.0 --cap [dict get $::rcx_cap_scale $corner]
    file rename -force $rules.[pid] $rules
    set ::rcx_rules $rules
    puts "Extraction for the $corner corner: $rules, LEF via resistances"
}

# Trial settings
# A run may name a file of settings that override the ones above, to try a change in its own build
# folder before it is committed here.
if {[info exists ::env(FLOW_TRIAL)]} { source $::env(FLOW_TRIAL) }
