# Layout reading for the power and clock checks
source flow/settings.tcl
set thread_count 3
set_thread_count $thread_count

# Pick the database
# An explicit CHECK_DB wins. Otherwise the latest stage that exists is taken.
proc pick_database {} {
    if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
        if {![file exists $::env(CHECK_DB)]} { error "database $::env(CHECK_DB) does not exist" }
        return $::env(CHECK_DB)
    }
    foreach stage {final route grt cts place} {
        set path $::build_dir/$stage.odb
        if {[file exists $path]} { return $path }
    }
    error "no layout database in $::build_dir"
}

# List the Liberty files of one corner, cells first because the first file sets the units
proc corner_libs {corner} {
    set cell_names {
        slow sg13g2_stdcell_slow_1p08V_125C
        typ sg13g2_stdcell_typ_1p20V_25C
        fast sg13g2_stdcell_fast_1p32V_m40C
    }
    set macro_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
    if {![dict exists $cell_names $corner]} { error "unknown corner $corner, use slow, typ or fast" }
    set libs [list $::platform_dir/lib/[dict get $cell_names $corner].lib]
    foreach name $::macro_names {
        set file ${name}_[dict get $macro_suffix $corner].lib
        set view $::platform_dir/lib/$file
        if {![file exists $view]} { set view $::kit_ref/sg13g2_sram/lib/$file }
        lappend libs $view
    }
    foreach lib $libs {
        if {![file exists $lib]} { error "Liberty file $lib is missing" }
    }
    return $libs
}

# Read the views of one corner and the database
proc read_layout {corner} {
    set database [pick_database]
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::macro_lefs { read_lef $lef }
    foreach lib [corner_libs $corner] { read_liberty $lib }
    read_db $database
    set ::layout_corner $corner
    puts "Read $database at the $corner corner"
    return $database
}

# Tell whether the signal nets carry routed wires
proc is_routed {} {
    set wired 0
    set signal 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        incr signal
        if {[$net getWire] ne "NULL"} { incr wired }
    }
    expr {$signal > 0 && $wired > 0.9 * $signal}
}

# Give the nets their parasitics
# Routed layouts are extracted with the platform's rules, scaled for the corner that read_layout
# loaded as sign-off scales them, and with the LEF's via resistances (extraction_corner in the flow
# settings), and passed to the timer as SPEF; earlier ones are estimated from placement.
proc load_parasitics {} {
    source $::platform_dir/setRC.tcl
    if {[is_routed]} {
        extraction_corner $::layout_corner
        set out_dir [expr {[info exists ::env(PWR_OUT)] ? $::env(PWR_OUT) : "build/pwr"}]
        set spef $out_dir/extracted_[pid].spef
        # The flow's extraction hook may extract in its own way (a route with violations left has
        # shorts); without it the common extraction runs.
        source flow/hooks.tcl
        set ::extracted 0
        set ::extract_for_spef 1
        run_hook extract
        if {!$::extracted} { extract_parasitics -ext_model_file $::rcx_rules }
        write_spef $spef
        read_spef $spef
        file delete $spef
        puts "Parasitics extracted from the routed wires"
        return extracted
    }
    estimate_parasitics -placement
    puts "Parasitics estimated from placement"
    return estimated
}
