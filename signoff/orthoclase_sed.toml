include = ["signoff/orthoclase_sed.limits.toml", "signoff/supply_taps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

# Scan ports outside scan test
# In the functional and BIST modes scan_en is 0: the chain inputs reach no register and nothing outside
# reads the chain outputs, so they get half the core period outside the block.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

# The committed feed points must match the ones the power grid stage places
[[rebuilt]]
committed = "signoff/supply_taps.toml"
built = "build/flow/supply_taps.toml"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# Memory BIST with read faults in the SRAM models: every macro on its own
# port, and the second port of the two-port macros in two groups
[[extra_bench]]
top = "orthoclase_sed_tb"
files = ["tb/orthoclase_sed_tb.sv"]
plusargs = [
  "+test=bist_fault +sram_fault_a=001",
  "+test=bist_fault +sram_fault_a=002",
  "+test=bist_fault +sram_fault_a=004",
  "+test=bist_fault +sram_fault_a=008",
  "+test=bist_fault +sram_fault_a=010",
  "+test=bist_fault +sram_fault_a=020",
  "+test=bist_fault +sram_fault_a=040",
  "+test=bist_fault +sram_fault_a=080",
  "+test=bist_fault +sram_fault_a=100",
  "+test=bist_fault +sram_fault_a=200",
  "+test=bist_fault +sram_fault_b=005",
  "+test=bist_fault +sram_fault_b=20A",
]
