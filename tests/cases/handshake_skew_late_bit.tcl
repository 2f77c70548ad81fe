# A 3 pF load on one command data bit: that bit must reach its capture flop
# later than the request strobe by more than the bound
set late_bit [get_nets -of_objects [get_pins {cfg_side.request_data[5]$_DFFE_PP_/Q}]]
set_load 3.0 $late_bit
