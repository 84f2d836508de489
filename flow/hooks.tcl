# Tool hooks
# A stage calls run_hook at fixed points. The tool's own commands live in the hook folder named by
# FLOW_HOOKS, so the stages keep to common commands.
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set file [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $file]} {
        puts "Hook $name"
        uplevel #0 [list source $file]
    }
}
