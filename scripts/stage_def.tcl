# Stage database as DEF
source flow/settings.tcl
set stage $::env(STAGE)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_db $build_dir/$stage.odb

# Write beside the database
write_def $build_dir/$stage.def
write_verilog $build_dir/$stage.v
