# Floorplan
source flow/settings.tcl
set_thread_count $thread_count

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_liberty $slow_lib
foreach lib $macro_slow_libs { read_liberty $lib }
read_verilog $netlist
link_design $design
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }
proc plain_name {inst} { string map {\\ {}} [$inst getName] }

# Find macros by master and hierarchical name
proc find_macros {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [plain_name $inst]]} {
            lappend found [plain_name $inst] $inst
        }
    }
    return [lmap {name inst} [lsort -dictionary -stride 2 -index 0 $found] { set inst }]
}
set fifo_master RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set state_master RM_IHPSG13_1P_64x64_c2_bm_bist
set fifos [find_macros $fifo_master {^g_lane\[\d+\]\.u_slice_fifo\.}]
set error_queue [find_macros $fifo_master {^u_error_queue\.}]
set banks [find_macros $bank_master {^g_bank\[\d+\]\.u_map_bank\.}]
set states [find_macros $state_master {^u_state_store\.}]
puts "Macros: [llength $fifos] slice FIFOs, [llength $error_queue] error queue, [llength $banks] damage banks, [llength $states] state macros"

# Take the lane count from the netlist
set lanes [llength $fifos]
if {$lanes < 2 || $lanes % 2 || [llength $banks] != $lanes || [llength $error_queue] != 1 ||
    [llength $states] != ($lanes + 3) / 4 || [llength $states] > 2} {
    error "floorplan needs an even number of lanes, one bank per lane, one error queue and one state macro per four lanes"
}

# Name the unit of a cell
# The state macros' wrappers count apart from the rest of the state store, because only they stand in
# the state channel.
proc unit_of {name} {
    if {[regexp {^u_state_store\.g_ram\[\d+\]\.} $name]} { return u_state_ram }
    regexp {^(g_\w+\[\d+\]\.\w+|\w+)} $name unit
    return $unit
}

# Measure cell area with every flop at its scan size
set scan_area {}
foreach {plain scan} $scan_twins {
    dict set scan_area $plain [expr {[[$db findMaster $scan] getArea] / double($dbu * $dbu)}]
}
set cell_area 0.0
set macro_area 0.0
set unit_area {}
set unit_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getArea] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[dict exists $scan_area [$master getName]]} { set area [dict get $scan_area [$master getName]] }
    set cell_area [expr {$cell_area + $area}]
    set unit [unit_of [plain_name $inst]]
    if {[string index $unit 0] eq "_"} { set unit top }
    if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
    dict incr unit_cells $unit
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}
puts [format "Cell area %.0f um2 with scan flops, macro area %.0f um2" $cell_area $macro_area]

# Allow for the growth at placement
set synthesized_area $cell_area
set cell_area [expr {$cell_area * $placement_growth}]
dict for {unit area} $unit_area { dict set unit_area $unit [expr {$area * $placement_growth}] }
puts [format "Cell area %.0f um2 expected at placement" $cell_area]
foreach unit [lsort -dictionary [dict keys $unit_area]] {
    puts [format "  %-28s %7d cells %10.0f um2" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}

# Size the core
foreach lib [$db getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
set core_area [expr {$cell_area / $target_utilization + $macro_area}]
set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# Keep the frozen outline
# The die is a limit of the integration, so a netlist that has grown since the freeze is placed at a
# higher utilization instead of on a larger die.
if {[llength $core_size] == 2} {
    puts [format "Core sized for the netlist %.2f x %.2f um, held at %.2f x %.2f um" \
        $core_width $core_height {*}$core_size]
    set core_width [expr {round([lindex $core_size 0] / $site_width) * $site_width}]
    set core_height [expr {round([lindex $core_size 1] / $row_height) * $row_height}]
    set core_area [expr {$core_width * $core_height}]
    puts [format "Utilization expected at placement %.1f%%" \
        [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
}
set x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $x0}]
set die_height [expr {$core_height + 2 * $y0}]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f" \
    $core_width $core_height $die_width $die_height [expr {$core_width / $core_height}]]

# Check that the macro stacks fit
proc macro_size {inst} {
    list [microns [[$inst getMaster] getWidth]] [microns [[$inst getMaster] getHeight]]
}
lassign [macro_size [lindex $fifos 0]] fifo_width fifo_height
lassign [macro_size [lindex $banks 0]] bank_width bank_height
lassign [macro_size [lindex $states 0]] state_width state_height
proc row_ceil {height} { expr {ceil($height / $::row_height - 1e-6) * $::row_height} }
set fifo_pairs [expr {$lanes / 2}]
set fifo_channel [expr {($core_height - $lanes * [row_ceil $fifo_height]) / $fifo_pairs}]
if {$fifo_channel < $fifo_channel_min} {
    error [format "FIFO stack does not fit: %.1f um channels in a %.1f um core, at least %.1f needed" \
        $fifo_channel $core_height $fifo_channel_min]
}
set fifo_channel [expr {floor(min($fifo_channel, $fifo_channel_max - $row_height) / $row_height) * $row_height}]

# Order the bank stack from south to north
# Bank pairs face a shared channel. The state macros sit in the middle of the stack, as a facing pair
# when there are two. A single state macro faces down into a channel of its own.
set bank_tiers [lmap {lower upper} $banks { list $lower $upper }]
set bank_tiers [linsert $bank_tiers [expr {[llength $bank_tiers] / 2}] $states]
set bank_channel_count [llength $bank_tiers]

proc units_area {pattern} {
    set total 0.0
    dict for {unit area} $::unit_area { if {[regexp $pattern $unit]} { set total [expr {$total + $area}] } }
    return $total
}

# Name the units that each bank channel holds
# A bank pair's channel holds the logic of both banks, and the lowest one also the report transmitter,
# whose pins lie beside it. The state channel takes the state macros' wrappers.
set tier_patterns {}
foreach tier $bank_tiers {
    if {[lindex $tier 0] in $states} {
        lappend tier_patterns {^u_state_ram$}
        continue
    }
    set indices [lmap bank $tier { regsub {^g_bank\[(\d+)\]\..*} [plain_name $bank] {\1} }]
    set pattern [format {^g_bank\[(%s)\]\.} [join $indices |]]
    if {[llength $tier_patterns] == 0} { append pattern {|^u_report_tx$} }
    lappend tier_patterns $pattern
}

# Count the wires between the state macros' wrappers and the rest
# Every wire from the rest of the state store reaches a wrapper through the west mouth of the state
# channel, on the two horizontal layers. Clock, reset and scan nets, which have the largest fanouts, are
# left out.
set state_wires 0
foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] > 64} continue
    set inside 0
    set outside 0
    foreach iterm $iterms {
        if {[unit_of [plain_name [$iterm getInst]]] eq "u_state_ram"} { set inside 1 } else { set outside 1 }
    }
    if {$inside && $outside} { incr state_wires }
}
set state_mouth [expr {$state_wires * $horizontal_pitch / (2 * $channel_track_share) + 2 * $macro_halo}]
puts [format "State macro wrappers: %d wires to the rest, a mouth of %.1f um" $state_wires $state_mouth]

# Size each channel from its logic
# Every channel gets the height that its logic needs at zone density, the state channel at least
# its mouth, and the height left over is shared in proportion. A channel's logic is cut off from its
# macros' pins by every macro in between, because the macros block the vertical routing layers.
set stack_height [expr {$lanes * [row_ceil $bank_height] + [llength $states] * [row_ceil $state_height]}]
set channel_free [expr {$core_height - $stack_height}]
set channel_needs [lmap pattern $tier_patterns {
    expr {[units_area $pattern] / ($bank_width * $zone_density) + 2 * $macro_halo}
}]
set fixed 0.0
set scaled 0.0
foreach need $channel_needs pattern $tier_patterns {
    if {$pattern eq {^u_state_ram$}} {
        set fixed [expr {$fixed + max($need, $state_mouth)}]
    } else {
        set scaled [expr {$scaled + $need}]
    }
}
set channel_scale [expr {($channel_free - $fixed) / $scaled}]
set channel_heights [lmap need $channel_needs pattern $tier_patterns {
    if {$pattern eq {^u_state_ram$}} { set need [expr {max($need, $state_mouth) / $channel_scale}] }
    expr {floor($need * $channel_scale / $row_height) * $row_height}
}]
foreach height $channel_heights pattern $tier_patterns {
    set density [expr {[units_area $pattern] / ($bank_width * ($height - 2 * $macro_halo))}]
    puts [format "Bank channel %.1f um for %s, %.1f%% dense" $height $pattern [expr {100 * $density}]]
    if {$height < $bank_channel_min || $density > $region_density_limit} {
        error [format "bank stack does not fit: a %.1f um channel at %.1f%% for %s" $height [expr {100 * $density}] $pattern]
    }
}
lassign [macro_size $error_queue] queue_width queue_height

# Size the logic zones from the cells they hold
# FIFO wrapper logic that does not fit its channel spills beside the column, write logic to the input
# side and read logic into a gap east of the column. The FIFO channels and the free rows of the column
# are filled to the lane-pair regions' density, like the input zone, so that the lane zone gets the
# width that a lower density there would take from it.
set fifo_room [expr {$fifo_pairs * $fifo_channel * $fifo_width * $region_density_target}]
set fifo_spill [expr {max(0.0, [units_area {u_slice_fifo$}] - $fifo_room)}]
set input_area [expr {[units_area {^u_(scanner|dispatcher|reg_port|csr|mbist_ctrl)$}] + $fifo_spill / 2}]

# Give the free rows of the FIFO column to the input logic
# Lane cells there would reach the rest of their lane only through the rows between the FIFO macros,
# which block every vertical routing layer below Metal5.
set queue_rows [expr {[row_ceil $queue_height] + ceil([units_area {^u_error_queue$}] / ($queue_width * $zone_density) / $row_height) * $row_height + $macro_halo}]
set column_free [expr {$fifo_width * ($core_height - $queue_rows - $lanes * [row_ceil $fifo_height] - $fifo_pairs * ($fifo_channel + 2 * $macro_halo))}]
set input_rest [expr {max(0.0, $input_area - $column_free * $region_density_target)}]
# The input zone and the read gap are packed like the lane-pair regions, so that the lanes, whose
# density at placement moved by 1% from run to run with repair, keep 1% under the regions' limit.
set input_zone_width [expr {max($input_zone_min, ceil($input_rest / ($core_height * $region_density_target) / $site_width) * $site_width)}]
set read_gap [expr {ceil($fifo_spill / 2 / ($core_height * $region_density_target) / $site_width) * $site_width}]
set queue_band [expr {ceil([units_area {^u_error_queue$}] / ($queue_width * $zone_density) / $row_height) * $row_height}]
set lane_zone_width [expr {$core_width - $input_zone_width - $fifo_width - $bank_width}]

# Leave a strip at the east side of the lane zone
# The strip takes the crossbar, between the lanes and the mouths of the bank channels, so that only
# arbitrated requests enter each channel.
set strip_area [units_area {^u_map_crossbar$}]
set strip_width [expr {ceil($strip_area / ($core_height * $region_density_target) / $site_width) * $site_width}]

# Leave a block at the state channel's mouth
# The block takes the state store's arbiter, write mux and response register, west of the mouth, so that
# only the macro port enters the channel. With the state store in its channel, its 256-bit response and
# the lanes' write words crossed the mouth, over 700 nets in 250 um. The block is twice as tall as the
# mouth; in a strip the length of the core the placer spread the store over 900 um.
set front_area [units_area {^u_state_store$}]
foreach tier $bank_tiers height $channel_heights {
    if {[lindex $tier 0] in $states} { set front_height [expr {2 * $height}] }
}
set front_width [expr {ceil($front_area / ($front_height * $region_density_target) / $site_width) * $site_width}]
puts [format "Input zone %.1f um, FIFO read gap %.1f um, error queue band %.1f um" $input_zone_width $read_gap $queue_band]
puts [format "FIFO channels %.1f um, lane zone %.1f um wide, arbiter strip %.1f um" \
    $fifo_channel $lane_zone_width $strip_width]
puts [format "State store block %.1f x %.1f um" $front_width $front_height]

# Die and rows
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $x0 $y0 [expr {$x0 + $core_width}] [expr {$y0 + $core_height}]]

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

proc snap_row {y} { expr {$::y0 + ceil(($y - $::y0) / $::row_height - 1e-6) * $::row_height} }
proc snap_site {x} { expr {$::x0 + floor(($x - $::x0) / $::site_width + 1e-6) * $::site_width} }

# Place one macro and keep cells off its edges
# The macros have every signal pin on the bottom edge, so MX (FS) turns them to face up.
set placed_macros {}
proc place_one {inst x y orientation} {
    set x [snap_site $x]
    set y [snap_row $y]
    place_macro -macro_name [plain_name $inst] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend ::placed_macros $inst
    return $y
}

# Bank stack at the east edge
set bank_x [expr {$x0 + $core_width - $bank_width}]
set y $y0
set bank_channels {}
foreach tier $bank_tiers channel $channel_heights {
    lassign $tier lower upper
    set height [lindex [macro_size $lower] 1]
    if {$upper eq ""} {
        set upper_y [place_one $lower $bank_x [expr {$y + $channel}] R0]
        lappend bank_channels [list $y $upper_y]
    } else {
        set lower_y [place_one $lower $bank_x $y MX]
        set upper_y [place_one $upper $bank_x [expr {$lower_y + $height + $channel}] R0]
        lappend bank_channels [list [expr {$lower_y + $height}] $upper_y]
    }
    set y [expr {$upper_y + $height}]
}
if {$y > $y0 + $core_height + 0.01} { error [format "bank stack ends at %.1f, above the core" $y] }

# Error queue at the south end of the FIFO column, pins to the north
# The queue is as wide as a slice FIFO and the lane zone is narrower than that, so the queue closes the
# FIFO column. Its records come from the lanes beside it, and its wrapper takes the band above it.
set fifo_x [expr {$x0 + $input_zone_width}]
set queue_y [place_one $error_queue $fifo_x $y0 MX]
set queue_x1 [expr {[snap_site $fifo_x] + $queue_width}]
set queue_band_top [snap_row [expr {$queue_y + $queue_height + $queue_band}]]

# Lane-pair regions
# Each region takes an equal band of the lane zone, and its FIFO pair sits in the middle of the band.
set lane_x0 [expr {$x0 + $input_zone_width + $fifo_width}]
set region_x0 [snap_site [expr {$lane_x0 + $macro_halo + $read_gap}]]
set region_x1 [snap_site [expr {$bank_x - $macro_halo - $strip_width}]]
set region_width [expr {$region_x1 - $region_x0}]

# Place the state store block on the middle of the state channel
foreach tier $bank_tiers channel $bank_channels {
    if {[lindex $tier 0] ni $states} continue
    lassign $channel mouth_bottom mouth_top
}
set front_x0 [snap_site [expr {$region_x1 - $front_width}]]
set front_y0 [snap_row [expr {($mouth_bottom + $mouth_top - $front_height) / 2}]]
set front_y1 [snap_row [expr {$front_y0 + $front_height}]]
set pair_height [expr {2 * [row_ceil $fifo_height] + $fifo_channel}]
set region_tops {}
for {set pair 1} {$pair <= $fifo_pairs} {incr pair} {
    lappend region_tops [expr {$pair == $fifo_pairs ? $y0 + $core_height : [snap_row [expr {$y0 + $core_height * $pair / $fifo_pairs}]]}]
}

# FIFO stack, each pair in the middle of its band
set pair_tops {}
set previous_top [expr {$queue_band_top + $macro_halo}]
for {set pair 0} {$pair < $fifo_pairs} {incr pair} {
    set band_bottom [expr {$pair == 0 ? $queue_band_top : [lindex $region_tops [expr {$pair - 1}]]}]
    set band_top [lindex $region_tops $pair]
    set bottom [expr {max($previous_top, ($band_bottom + $band_top - $pair_height) / 2)}]
    if {$bottom + $pair_height > $band_top - $macro_halo + 0.01} {
        error [format "FIFO pair %d does not fit its band from %.1f to %.1f um" $pair $band_bottom $band_top]
    }
    set lower_y [place_one [lindex $fifos [expr {2 * $pair}]] $fifo_x $bottom MX]
    set upper_y [place_one [lindex $fifos [expr {2 * $pair + 1}]] $fifo_x \
        [expr {$lower_y + $fifo_height + $fifo_channel}] R0]
    lappend pair_tops [list $lower_y [expr {$upper_y + $fifo_height}]]
    set previous_top [expr {$upper_y + $fifo_height + 2 * $macro_halo}]
}

# Lane-pair boundaries
# The pairs take equal areas of the lane zone: the state store block stands in the lower pair's half,
# so an equal split by height left that pair 0.6% of area short (70.0% against 69.5% at placement).
proc lane_area {from to} {
    set area [expr {$::region_width * ($to - $from)}]
    set overlap [expr {max(0.0, min($to, $::front_y1) - max($from, $::front_y0))}]
    expr {$area - ($::region_x1 - $::front_x0) * $overlap}
}
set lane_tops {}
set lane_bottom $y0
for {set pair 1} {$pair < $fifo_pairs} {incr pair} {
    set share [expr {[lane_area $y0 [expr {$y0 + $core_height}]] * $pair / $fifo_pairs}]
    set top [snap_row [expr {$y0 + $core_height * $pair / $fifo_pairs}]]
    while {[lane_area $y0 $top] < $share} { set top [expr {$top + $row_height}] }
    while {[lane_area $y0 [expr {$top - $row_height}]] >= $share} { set top [expr {$top - $row_height}] }
    lappend lane_tops $top
}
lappend lane_tops [expr {$y0 + $core_height}]

proc lane_pair_insts {pair} {
    set pattern [format {^g_lane\[(%d|%d)\]\.u_lane\.} [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    lmap inst [$::block getInsts] { expr {[regexp $pattern [plain_name $inst]] ? $inst : [continue]} }
}
proc um {value} { expr {round($value * $::dbu)} }
set bottom $y0
set region_boxes {}
for {set pair 0} {$pair < $fifo_pairs} {incr pair} {
    set top [lindex $lane_tops $pair]
    set region [odb::dbRegion_create $block lane_pair_$pair]
    $region setRegionType EXCLUSIVE
    set boxes [list [list $region_x0 $bottom $front_x0 $top]]
    if {$front_y0 > $bottom} { lappend boxes [list $front_x0 $bottom $region_x1 [expr {min($top, $front_y0)}]] }
    if {$front_y1 < $top} { lappend boxes [list $front_x0 [expr {max($bottom, $front_y1)}] $region_x1 $top] }
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        odb::dbBox_create $region [um $bx0] [um $by0] [um $bx1] [um $by1]
    }
    set group [odb::dbGroup_create $region lane_pair_$pair]
    set members [lane_pair_insts $pair]
    foreach inst $members { $group addInst $inst }
    set area [tcl::mathop::+ 0.0 {*}[lmap box $boxes { lassign $box bx0 by0 bx1 by1; expr {($bx1 - $bx0) * ($by1 - $by0)} }]]
    set pair_area [dict get $unit_area g_lane\[[expr {2 * $pair}]\].u_lane]
    set pair_area [expr {$pair_area + [dict get $unit_area g_lane\[[expr {2 * $pair + 1}]\].u_lane]}]
    set density [expr {$pair_area / $area}]
    puts [format "Region lane_pair_%d: y %.1f to %.1f, %d boxes, %d cells, %.0f um2 of cells in %.0f um2 (%.1f%%)" \
        $pair $bottom $top [llength $boxes] [llength $members] $pair_area $area [expr {100 * $density}]]
    if {$density > $region_density_target} {
        error [format "lane_pair_%d would run at %.1f%%, above the %.0f%% target" $pair [expr {100 * $density}] \
            [expr {100 * $region_density_target}]]
    }
    lappend region_boxes $boxes
    set bottom $top
}

# Bank channel regions
# Each bank's logic is held to the channel that its macro's pins face. Placed by wire length alone,
# it spread into the next channel and reached its pins across the macros in between. The regions are
# inclusive, because repair buffers join no group and a fence would push them out of the channel.
set bank_x0 [snap_site $bank_x]
set bank_x1 [expr {$x0 + $core_width}]
foreach tier $bank_tiers pattern $tier_patterns channel $bank_channels {
    set name bank_channel_[llength [lsearch -all -regexp [lmap r [$block getRegions] { $r getName }] {^bank_channel_}]]
    lassign $channel bottom top
    set box_bottom [snap_row [expr {$bottom + $macro_halo}]]
    set box_top [expr {$top - $macro_halo}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [um $bank_x0] [um $box_bottom] [um $bank_x1] [um $box_top]
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        if {![regexp $pattern [unit_of [plain_name $inst]]]} continue
        $group addInst $inst
        incr count
    }
    set area [units_area $pattern]
    set density [expr {$area / (($bank_x1 - $bank_x0) * ($box_top - $box_bottom))}]
    puts [format "Region %s: y %.1f to %.1f, %d cells, %.0f um2 of cells (%.1f%%)" $name $box_bottom $box_top $count $area [expr {100 * $density}]]
    if {$density > $region_density_limit} {
        error [format "%s would run at %.1f%%, above the %.0f%% limit" $name [expr {100 * $density}] [expr {100 * $region_density_limit}]]
    }
}

# Strip and state store regions
# Like the bank channels, they hold their units only through global placement.
proc unit_region {name pattern box} {
    lassign $box bx0 by0 bx1 by1
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [um $bx0] [um $by0] [um $bx1] [um $by1]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock] || ![regexp $pattern [unit_of [plain_name $inst]]]} continue
        $group addInst $inst
        incr count
    }
    set area [units_area $pattern]
    set density [expr {$area / (($bx1 - $bx0) * ($by1 - $by0))}]
    puts [format "Region %s: x %.1f to %.1f, y %.1f to %.1f, %d cells, %.0f um2 of cells (%.1f%%)" \
        $name $bx0 $bx1 $by0 $by1 $count $area [expr {100 * $density}]]
    if {$density > $::region_density_limit} {
        error [format "%s would run at %.1f%%, above the %.0f%% limit" $name [expr {100 * $density}] [expr {100 * $::region_density_limit}]]
    }
}
unit_region logic_strip {^u_map_crossbar$} [list $region_x1 $y0 [snap_site [expr {$bank_x - $macro_halo}]] [expr {$y0 + $core_height}]]
unit_region state_front {^u_state_store$} [list $front_x0 $front_y0 $region_x1 $front_y1]

# Cut rows under the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
set mid_y [expr {$die_height / 2}]
set stream_ports [lmap port [$block getBTerms] { expr {[string match in_* [$port getName]] ? [$port getName] : [continue]} }]
set report_ports [lmap port [$block getBTerms] { expr {[string match rpt_* [$port getName]] ? [$port getName] : [continue]} }]
set register_ports [lmap port [$block getBTerms] { expr {[string match reg_* [$port getName]] ? [$port getName] : [continue]} }]
set clock_ports {core_clk test_clk0 test_clk1 test_clk2 test_clk3}
set test_ports [lmap port [$block getBTerms] {
    expr {[regexp {^(core_rst_n|test_mode|scan_en|scan_in|scan_out)} [$port getName]] ? [$port getName] : [continue]}
}]

# Stream input at mid-height of the west edge
set_io_pin_constraint -pin_names $stream_ports \
    -region left:[expr {$mid_y - $stream_pin_span / 2}]-[expr {$mid_y + $stream_pin_span / 2}]

# Report output beside the lowest bank channel
lassign [lindex $bank_channels 0] report_y0 report_y1
set_io_pin_constraint -pin_names $report_ports -region right:[expr {$report_y0 + 2}]-[expr {$report_y1 - 2}]

# Register port over the input zone
set_io_pin_constraint -pin_names $register_ports -region top:[expr {$x0 + 10}]-[expr {$x0 + $input_zone_width + $fifo_width}]

# Clocks near the middle of the south edge, clear of the error queue
set clock_x [expr {max($die_width / 2, $queue_x1 + $macro_halo + $clock_pin_span)}]
set_io_pin_constraint -pin_names $clock_ports -group -order \
    -region bottom:[expr {$clock_x - $clock_pin_span / 2}]-[expr {$clock_x + $clock_pin_span / 2}]

# Test pins along the south edge east of the error queue
set_io_pin_constraint -pin_names $test_ports \
    -region bottom:[expr {$queue_x1 + 2 * $macro_halo}]-[expr {$bank_x - $macro_halo}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks

# Keep-outs around macros
foreach inst $placed_macros {
    set box [$inst getBBox]
    set halo [um $macro_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Close the vertical layers beside the bank macros
# The bank macros end a fraction of a micron short of the east core edge. The few tracks between them
# and the die edge drew vertical wires past the macros, which detailed routing could not fit, so vertical
# routes go through the lane zone instead. The channels stay open to the edge: a closed strip there
# left the channels' own Metal2 wires at the core edge too close to it.
set column_x1 [tcl::mathfunc::max {*}[lmap inst [concat $banks $states] { [$inst getBBox] xMax }]]
set die_box [$block getDieArea]
foreach inst [concat $banks $states] {
    set box [$inst getBBox]
    set bottom [expr {max([$die_box yMin], [$box yMin] - [um $macro_halo])}]
    set top [expr {min([$die_box yMax], [$box yMax] + [um $macro_halo])}]
    foreach layer_name {Metal2 Metal4} {
        odb::dbObstruction_create $block [[$db getTech] findLayer $layer_name] $column_x1 $bottom [$die_box xMax] $top
    }
}

# Floorplan figures
set report [open $build_dir/floorplan.rpt w]
puts $report "synthesized_area_um2 [format %.1f $synthesized_area]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_width_um [format %.2f $core_width]"
puts $report "core_height_um [format %.2f $core_height]"
puts $report "die_width_um [format %.2f $die_width]"
puts $report "die_height_um [format %.2f $die_height]"
puts $report "utilization [format %.4f [expr {$cell_area / ($core_width * $core_height - $macro_area)}]]"
puts $report "fifo_channel_um [format %.2f $fifo_channel]"
puts $report "bank_channels_um [join [lmap height $channel_heights { format %.2f $height }]]"
puts $report "input_zone_um [format %.2f $input_zone_width]"
puts $report "read_gap_um [format %.2f $read_gap]"
puts $report "strip_width_um [format %.2f $strip_width]"
foreach unit [lsort -dictionary [dict keys $unit_area]] {
    puts $report "unit $unit [dict get $unit_cells $unit] [format %.1f [dict get $unit_area $unit]]"
}
close $report

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
puts "Floorplan written to $build_dir/floorplan.odb"
