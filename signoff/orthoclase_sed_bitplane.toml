# Sign-off of the bitplane ECO: the routed layout of the frozen design with the change of
# eco/vc1_bitplane_reuse.patch made on it (eco/bitplane_layout.tcl), judged against the patched RTL
# and its synthesis, with the design's limits and the same modes, macros and budgets.
include = ["signoff/orthoclase_sed.limits.toml", "signoff/supply_taps.toml", "signoff/orthoclase_sed.common.toml"]
design = "build/eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/layout/final.def"
gds = "build/eco/layout/final.gds"

# The ECO keeps the block's ports, pin shapes and order, outline and clock tree. The repair after it
# resizes and moves logic cells of the start layout, so their placement is not held; the registers
# and the cells on clock nets stay locked (eco/bitplane_layout.tcl).
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a functional ECO on the signed-off layout: new cells in free sites, the repair on the routed layout after it, and the clock tree, the registers, the pins and the outline held"

