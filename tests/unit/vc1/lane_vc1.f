rtl/sed_pkg.sv
rtl/vc1_ac_table.sv
rtl/vc1_dc_table.sv
rtl/vc1_cbpcy_table.sv
rtl/vc1_cbpcy_inter_table.sv
rtl/vc1_mvdata_table.sv
rtl/vc1_ttmb_table.sv
rtl/vc1_ttblk_table.sv
rtl/vc1_subblkpat_table.sv
rtl/vc1_norm6_table.sv
rtl/vc1_bitplane.sv
rtl/lane_vc1.sv
tests/unit/vc1/lane_vc1_tb.sv
