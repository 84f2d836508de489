# Flat port timing for the timing model check
source scripts/power/read_layout.tcl
set thread_count 4
set_thread_count $thread_count
set corner $::env(MODEL_CORNER)
set view_dir $build_dir/views
set spef_file $view_dir/${design}_$corner.spef
set model_sdc $build_dir/model_func_$corner.sdc
set out_file [expr {[info exists ::env(MODEL_FLAT)] ? $::env(MODEL_FLAT) : "$build_dir/model_check_$corner.csv"}]

# Ports by interface
set ports {
    stream {core_clk {in_tdata[0] in_tdata[63] in_tkeep[7] in_tid[0] in_tlast in_tvalid} {in_tready}}
    report {core_clk {rpt_tready} {rpt_tdata[0] rpt_tdata[63] rpt_tlast rpt_tvalid}}
    register {reg_clk {reg_req reg_we reg_addr[2] reg_wdata[31] reg_rst_n} {reg_ack reg_rdata[0] reg_irq}}
    test {core_clk {scan_in[0]} {scan_out[0] scan_out[15]}}
}

# Read the layout with the model's own parasitics and constraints
foreach file [list $build_dir/final.odb $spef_file $model_sdc] {
    if {![file exists $file]} { error "$file is missing; make views writes it" }
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db $build_dir/final.odb
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $model_sdc
puts "Flat timing of $build_dir/final.odb at the $corner corner, $spef_file, $model_sdc"

# Zero the uncertainty
# The model's arcs hold none, since the top adds its own.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# Count every port delay from its clock's port edge
dict for {interface entry} $ports {
    lassign $entry clock inputs outputs
    foreach name $inputs { set_input_delay 0 -clock $clock [get_ports $name] }
    foreach name $outputs { set_output_delay 0 -clock $clock [get_ports $name] }
}

# Give a slack, or an empty string where no path is timed
proc port_slack {port side} {
    set slack [get_property $port slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} { return "" }
    return $slack
}

# Measure the margins with the constraints' derates, and the output delays without them
# The model's setup and hold arcs carry the derates of the constraints it was written with, while
# its clock-to-output arcs carry none, because the top's own derates will scale them. Each is read
# with ideal port slews, as the constraints give them, and again with 0.15 ns at every input, so that
# the model's tables are read off their first row too.
set out [open $out_file.tmp w]
puts $out "interface,port,direction,clock,arc,flat_ns,clock_slew_ns,data_slew_ns,load_pf"
foreach {pass ramp} {derated 0.0 derated 0.15 plain 0.0 plain 0.15} {
    if {$pass eq "plain"} {
        foreach side {-early -late} {
            foreach kind {-cell_delay -net_delay} { set_timing_derate $side 1.0 $kind }
        }
    }
    set_input_transition $ramp [all_inputs]
    dict for {interface entry} $ports {
        lassign $entry clock inputs outputs
        set period [get_property [get_clocks $clock] period]
        set clock_slew [get_property [get_ports $clock] slew_max]
        foreach name [concat $inputs $outputs] {
            set port [get_ports $name]
            set direction [expr {$name in $inputs ? "input" : "output"}]
            set load [expr {$direction eq "output" ? 1e12 * [sta::port_ext_pin_cap $port max] : 0.0}]
            set late [port_slack $port max]
            set early [port_slack $port min]
            if {$direction eq "input" && $pass eq "derated"} {
                set rows [list setup [expr {$late eq "" ? "" : $period - $late}] hold [expr {$early eq "" ? "" : -$early}]]
            } elseif {$direction eq "output" && $pass eq "plain"} {
                set rows [list delay_max [expr {$late eq "" ? "" : $period - $late}] delay_min $early]
            } else {
                continue
            }
            foreach {arc value} $rows {
                if {$value ne ""} { set value [format %.4f $value] }
                puts $out [format "%s,%s,%s,%s,%s,%s,%.4f,%.4f,%.4f" $interface $name $direction $clock $arc $value $clock_slew [get_property $port slew_max] $load]
                puts [format "  %-8s %-14s %-9s %-7s slew %.2f  %s" $interface $name $arc $pass $ramp [expr {$value eq "" ? "no path" : "$value ns"}]]
            }
        }
    }
}
close $out
file rename -force $out_file.tmp $out_file
puts "Wrote $out_file"
