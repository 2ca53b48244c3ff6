# Verilog netlist of a placed or routed database, for the scan shift simulation
#   SCAN_ODB=in.odb SCAN_VERILOG=out.v openroad -no_splash -exit scripts/scan_netlist.tcl

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_VERILOG)
