# Length limits for late nets that go round
# laypnr's set_net_routing -max_length has the router lay a net first, within the length given in um,
# and give way to others last. The stage lists each net with its limit in ::late_detour_limits.
foreach entry $::late_detour_limits {
    lassign $entry net limit
    set_net_routing -max_length $limit $net
}
set ::late_detours_done 1
