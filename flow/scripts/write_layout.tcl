# DATABASE TO DEF
# The place-and-route database cannot be read by other tools, so layouts leave it as DEF, and as a
# Verilog netlist where one is asked for.
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
if {[info exists ::env(LAYOUT_VERILOG)]} {
    write_verilog $::env(LAYOUT_VERILOG)
}
