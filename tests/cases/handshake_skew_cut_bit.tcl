# One command data register disconnected from its net: the check must find
# no capture flop for it
set field_output [get_pins {cfg_side.request_data[5]$_DFFE_PP_/Q}]
disconnect_pin [get_nets -of_objects $field_output] $field_output
