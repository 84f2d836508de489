# Clock trunks on the upper layers
# laypnr's set_net_routing holds each clock net that drives no register (the trunks above the leaf
# level and the SRAM branches) to the trunk layers, which the routers and later repairs keep.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] && ![string match sg13g2_slgcp_* [$master getName]]} {
            set drives_register 1
            break
        }
    }
    if {!$drives_register} { lappend trunk_nets [get_nets [$net getName]] }
}
puts "Clock trunk nets on $::clock_trunk_layers: [llength $trunk_nets]"
if {[llength $trunk_nets]} { set_net_routing -layers $::clock_trunk_layers $trunk_nets }
