# Clock gate case, test enable held at 0
source [file join [file dirname [info script]] common.sdc]
set_case_analysis 0 [get_ports test_enable]
