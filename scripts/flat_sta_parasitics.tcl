foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_db $::env(DATABASE)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
