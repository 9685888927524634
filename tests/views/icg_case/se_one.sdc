# Clock gate case, test enable held at 1
source [file join [file dirname [info script]] common.sdc]
set_case_analysis 1 [get_ports test_enable]
