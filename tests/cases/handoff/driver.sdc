# generated
create_clock -name clk -period 8.000000 [get_ports {clk}]
set_input_delay 2.400000 -clock [get_clocks {clk}] -max -reference_pin [get_pins {u_a.b[3]$_DFFE_PP_/CLK}] [get_ports {req_valid}]
set_false_path -hold\
    -from [get_clocks {clk}]\
    -to [list [get_pins {u_x/stage1$_DFF_/D}]]
set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_4 -pin {X} [get_ports {clk}]
