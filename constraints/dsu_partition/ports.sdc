# DRIVERS AND LOADS
# The timing views are written without the driver, because write_timing_model
# would count its delay into every arc of the clock port.
if {!([info exists ::abstract_view] && $::abstract_view)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# CORE INTERFACE
# Every port is registered at the pin here and on the spine, so each side gets
# a register and a wire. 500 ps outside, from the mean clock arrival at the
# registers, leaves about 380 ps inside after the 27 ps setup uncertainty.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set data_inputs [all_inputs -no_clocks]

set_input_delay {*}$outside -max 500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
