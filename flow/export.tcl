# a stage's database as DEF and netlist, for the sign-off command and the
# equivalence check
source flow/common.tcl
set stage $::env(STAGE)
read_physical
read_db $build/$stage.odb
write_def $build/$stage.def
write_verilog $build/$stage.v
