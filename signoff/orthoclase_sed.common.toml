# Settings shared by the sign-off configurations of the design: its modes, macros, port budgets,
# inserted scan, bench runs, allowed items and crossings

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

# The register port takes byte addresses of 32-bit registers, and bits 1:0 are ignored (interface
# specification, register port signals), so synthesis leaves them unread
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "byte address of 32-bit registers; bits 1:0 are ignored by the specification"

# Clock-domain crossings between the register port (reg_clk) and the core (core_clk)
# The register port hands each access to the core by a four-phase handshake on two levels (interface
# specification, register port timing; design review DR-4 and DR-5).
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level_q", "u_reg_port.ack_level_q", "u_csr.irq"]
reason = "request and acknowledge levels of the register handshake, and the interrupt level, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_address_q", "u_reg_port.hold_we_q", "u_reg_port.hold_wdata_q"]
reason = "access held in reg_clk registers from before the request level rises until the acknowledge falls; the core takes it only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata_q"]
to = ["u_reg_port.rdata_q"]
reason = "read data captured in the core before the acknowledge level rises and held until the request falls; the port takes it only on the synchronized acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q"]
modes = ["func", "mbist"]
reason = "asynchronous core reset, asserted at once and released through the core reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["capture"]
reason = "in scan capture the reset synchronizers are bypassed and the tester drives core_rst_n in step with test_clk, with the input budget of the capture constraints, so the reset is a timed input there"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.core_ready_q"]
to = ["u_reg_port.u_core_ready_sync.stage1_q"]
reason = "core reset state for the register port, a core_clk register cleared by the core reset and set 16 cycles after its release, so that its low level spans more than two reg_clk cycles; a two-stage synchronizer cleared by the port reset brings it to reg_clk, where it qualifies the start and acknowledge of a transfer on the clock edge"
