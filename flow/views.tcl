# Hand-off views of one corner
# Every corner is written in sessions of its own, because with several corners loaded the fast model
# takes the slow clock-to-output delays. The first session of a corner extracts the routes and writes
# the SPEF, which the later ones read, so that all views of a corner rest on the same parasitics.
source flow/settings.tcl
set thread_count 4
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set task $::env(VIEW_TASK)
set view_dir $build_dir/views
file mkdir $view_dir
set spef_file $view_dir/${design}_$corner.spef

# Read the corner's views
set corner_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {![dict exists $corner_suffix $corner]} { error "unknown corner $corner, use slow, typ or fast" }
set libs [list $platform_dir/lib/sg13g2_stdcell_[dict get $corner_suffix $corner].lib]
foreach lib $macro_slow_libs {
    lappend libs [string map [list slow_1p08V_125C [string map {m40C m55C} [dict get $corner_suffix $corner]]] $lib]
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $libs {
    if {![file exists $lib]} { error "Liberty file $lib is missing" }
    read_liberty $lib
}
read_db $build_dir/final.odb
source $platform_dir/setRC.tcl

# Extract the routes or read the corner's SPEF
# The hook may extract in its own way (a route with violations left has shorts); without it the
# common extraction runs. The SPEF needs the couplings listed by pairs of nets.
if {$task eq "extract"} {
    source flow/hooks.tcl
    extraction_corner $corner
    set ::extracted 0
    set ::extract_for_spef 1
    run_hook extract
    if {!$::extracted} { extract_parasitics -ext_model_file $::rcx_rules }
    write_spef $spef_file
    puts "Wrote $spef_file"
    if {$corner eq "slow"} {
        write_abstract_lef $view_dir/$design.lef
        write_verilog $view_dir/$design.v
        puts "Wrote $view_dir/$design.lef"
        puts "Wrote $view_dir/$design.v"
    }
    exit
}
if {![file exists $spef_file]} { error "$spef_file is missing; the corner's extract task writes it" }
read_spef $spef_file
set ::clock_tree_built 1

# Record the port delays that each command of a constraint file sets
proc record_port_delay {command operation} {
    lappend ::port_delays($::sdc_command) $command
}

# Give the value of an option in a recorded command
proc option_value {words option} {
    set at [lsearch -exact $words $option]
    if {$at < 0} { return "" }
    return [lindex $words [expr {$at + 1}]]
}

# Write a constraint file with the port delays as numbers
# Each top-level command of the mode's file runs in turn while its port delays are recorded. The copy
# leaves out the sourced helper, and each delay that counts from a reference pin, the register nearest
# the clock's mean arrival, is written from the clock port's edge instead. The number adds that pin's
# arrival to an input's budget and takes it from an output's, late where it makes the check tighter
# and early where that does, as the timer applies a reference pin. Input paths then time exactly as
# with the mode's file. Output paths time slightly tighter, because the timer credits an output path
# with the clock path that its register shares with the reference pin, and a number can't. A command
# that sets several delays, such as a loop over the shift groups, is written out one delay at a time.
proc write_standalone_sdc {mode source_file target_file} {
    set handle [open $source_file]
    set lines [split [string trimright [read $handle]] "\n"]
    close $handle
    set title [string trim [string trimleft [lindex $lines 0] "#"]]
    if {[string match "#*" [lindex $lines 0]]} { set lines [lrange $lines 1 end] }

    # Cut the file into top-level commands, each with the comments above it
    set commands {}
    set comments {}
    set body ""
    foreach line $lines {
        if {$body eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} {
            lappend comments $line
            continue
        }
        append body $line "\n"
        if {[info complete $body]} {
            lappend commands [list $comments [string trimright $body]]
            set comments {}
            set body ""
        }
    }

    # Run them, recording the delays
    array unset ::port_delays
    trace add execution set_input_delay enter record_port_delay
    trace add execution set_output_delay enter record_port_delay
    set ::sdc_command 0
    foreach command $commands {
        uplevel #0 [lindex $command 1]
        incr ::sdc_command
    }
    trace remove execution set_input_delay enter record_port_delay
    trace remove execution set_output_delay enter record_port_delay
    set_propagated_clock [all_clocks]

    # Measure each reference pin's early and late arrival of its clock's rising edge
    set arrivals {}
    foreach index [lsort -integer [array names ::port_delays]] {
        foreach call $::port_delays($index) {
            set pin [option_value $call -reference_pin]
            if {$pin eq ""} continue
            if {"-clock_fall" in $call} { error "a delay from the falling edge counts from a reference pin: $call" }
            set clock [option_value $call -clock]
            set label [get_full_name $pin]
            if {[dict exists $arrivals $clock $label]} continue
            set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
            set times {}
            foreach side {min max} {
                set time [get_property $pin arrival_${side}_rise]
                if {![string is double -strict $time]} { error "no arrival of $clock at $label" }
                lappend times [expr {$time - $edge}]
            }
            lappend times [mean_clock_arrival $clock]
            dict set arrivals $clock $label $times
            puts [format "%s mode, %s corner: %s at %s early %.3f ns, late %.3f ns, register mean %.3f ns" \
                $mode $::corner $clock $label {*}$times]
        }
    }

    # Write the copy
    set out [open $target_file.tmp w]
    puts $out "# $title, $::corner corner"
    puts $out "# Written by flow/views.tcl from $source_file, with port delays from $::build_dir/final.odb"
    set noted {}
    set index 0
    foreach command $commands {
        lassign $command comments body
        set calls [expr {[info exists ::port_delays($index)] ? $::port_delays($index) : {}}]
        incr index
        foreach line $comments { puts $out $line }
        if {[regexp {^source\s} $body] || [regexp {^set\s+\S+\s+\[at_mean_arrival\s} $body]} continue
        if {![llength $calls]} {
            puts $out $body
            continue
        }

        # Keep the port list of a single delay command as it was written
        set objects_text ""
        if {[llength $calls] == 1} {
            regexp {^set_(?:input|output)_delay\s.*?\s(\$\w+|\[.*\])$} $body -> objects_text
        }
        foreach call $calls {
            set name [lindex $call 0]
            lassign [lrange $call end-1 end] value objects
            set options [lrange $call 1 end-2]
            set clock [option_value $options -clock]
            set at [lsearch -exact $options -reference_pin]
            if {$at >= 0} {
                set label [get_full_name [lindex $options [expr {$at + 1}]]]
                set options [lreplace $options $at [expr {$at + 1}]]
                lassign [dict get $arrivals $clock $label] early late mean
                set side [expr {"-max" in $options ? "max" : ("-min" in $options ? "min" : "")}]
                if {$side eq ""} { error "a delay with a reference pin sets neither -max nor -min: $call" }
                set input [expr {$name eq "set_input_delay"}]
                set arrival [expr {($side eq "max") == $input ? $late : $early}]
                set value [expr {$name eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
                if {"$clock,$label" ni $noted} {
                    puts $out [format "# Delays on %s include its arrival at %s, the register nearest its" $clock $label]
                    puts $out [format "# mean arrival of %.3f ns: %.3f ns late for input -max and output -min, %.3f ns early for" $mean $late $early]
                    puts $out "# input -min and output -max."
                    lappend noted "$clock,$label"
                }
            }
            set objects_text_now $objects_text
            if {$objects_text_now eq ""} {
                set objects_text_now "\[get_ports {[join [lsort -dictionary [lmap object $objects { get_full_name $object }]]]}\]"
            }
            puts $out "$name [join $options] [format %.3f $value] $objects_text_now"
        }
    }
    puts $out ""
    puts $out "# Propagated clocks"
    puts $out "# The port delays above rest on the clock tree of this layout."
    puts $out "set_propagated_clock \[all_clocks\]"
    close $out

    # Refuse a copy that still leans on the helper
    set handle [open $target_file.tmp]
    set written [read $handle]
    close $handle
    foreach word {source at_mean_arrival mean_clock_arrival reference_pin} {
        if {[regexp -line "^\[^#\]*$word" $written]} { error "$target_file.tmp still holds $word" }
    }
    file rename -force $target_file.tmp $target_file
    puts "Wrote $target_file"
}

# Write one mode's constraints
if {$task eq "sdc"} {
    set mode $::env(VIEW_MODE)
    write_standalone_sdc $mode constraints/$mode.sdc $view_dir/${design}_${mode}_$corner.sdc
    exit
}

# Write the timing model
# The model is written from the corner's functional constraints without the driving cells, which
# would be counted into every arc.
if {$task eq "model"} {
    set source_file $view_dir/${design}_func_$corner.sdc
    if {![file exists $source_file]} { error "$source_file is missing; the corner's func task writes it" }
    set handle [open $source_file]
    set model_sdc $build_dir/model_func_$corner.sdc
    set copy [open $model_sdc w]
    while {[gets $handle line] >= 0} {
        if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
    }
    close $handle
    close $copy
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
    puts "Wrote $view_dir/${design}_$corner.lib"
    exit
}
error "unknown task $task, use extract, sdc or model"
