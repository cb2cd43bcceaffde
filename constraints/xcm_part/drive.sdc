# The block's timing views are written without drivers, or each arc would
# carry the delay of the clock port's driver. Set ::writing_views to 1 in that session.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# a repeater of the top sits at each output
set_load 0.020 [all_outputs]
# the response handshake fans out to the four port arbiters of the top's crossbar
set_load 0.080 [get_ports {rsp_valid rsp_port*}]
