# Testbench activity on the layout

# Read a test's activity: name, transitions per ns, share of time high
proc read_bench_activity {path} {
    if {![file exists $path]} { error "activity file $path is missing" }
    set handle [open $path]
    gets $handle header
    set found {}
    while {[gets $handle line] >= 0} {
        lassign $line name density duty
        dict set found $name [list $density $duty]
    }
    close $handle
    if {![dict size $found]} { error "activity file $path holds no signal" }
    return $found
}

# Pair layout pins with source signals
# Synthesis keeps each register's name and polarity and adds a suffix of its kind ($_DFF_PN0_), and the
# kit cells that the source instantiates (clock gates, clock muxes) keep their instance names.
# Returns the pin targets, the input port targets, the flop count and the names of unpaired flops.
proc pair_bench_activity {activity} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { dict set macros [string map {\\ {}} [$inst getName]] 1 }
    }

    set targets {}
    set flops 0
    set unpaired {}
    foreach inst [all_registers -edge_triggered -cells] {
        set name [get_full_name $inst]
        if {[dict exists $macros $name]} continue
        incr flops
        regsub {\$_[A-Za-z0-9_]+_$} $name {} source
        if {![dict exists $activity $source]} {
            lappend unpaired $name
            continue
        }
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            set inverted [expr {[get_property $pin lib_pin_name] eq "Q_N"}]
            lappend targets [list $pin $source $inverted]
        }
    }

    foreach inst [get_cells -hierarchical *u_cell] {
        set name [get_full_name $inst]
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            set source $name.[get_property $pin lib_pin_name]
            if {[dict exists $activity $source]} { lappend targets [list $pin $source 0] }
        }
    }

    # Leave the clock ports to the clocks of the constraints
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] 1 }
    }
    set ports {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {![dict exists $activity $name] || [dict exists $clock_ports $name]} continue
        lappend ports [list $port $name]
    }
    return [list $targets $ports $flops $unpaired]
}

# Give the paired pins and ports one test's activity
proc apply_bench_activity {activity targets ports} {
    foreach target $targets {
        lassign $target pin source inverted
        lassign [dict get $activity $source] density duty
        if {$inverted} { set duty [expr {1.0 - $duty}] }
        set_power_activity -pins $pin -density $density -duty $duty
    }
    foreach entry $ports {
        lassign $entry port source
        lassign [dict get $activity $source] density duty
        set_power_activity -input_ports $port -density $density -duty $duty
    }
}
