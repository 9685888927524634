# Clock gate case, test enable left free
source [file join [file dirname [info script]] common.sdc]
set_input_delay 300 -clock clk [get_ports test_enable]
