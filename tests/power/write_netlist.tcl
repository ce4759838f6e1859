# Verilog netlist of the stage's DEF, for gate-level simulation
source [file dirname [info script]]/layout.tcl
write_verilog $::env(NETLIST)
