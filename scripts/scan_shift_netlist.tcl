read_db $::env(DATABASE)

# Fault case edits
if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} {
    source $::env(NETLIST_EDIT)
}

write_verilog $::env(NETLIST)
