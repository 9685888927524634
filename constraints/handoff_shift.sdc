# Hand-off scan shift mode

set toe_mode shift

# Shift the chains
set_case_analysis 1 [get_ports scan_en]

# Leave test_mode free and cut every path from its port. The tester sets test_mode before the first shift and
# holds it through the last capture, which the scan simulation asserts, so it never changes while clk is timed.
# A case value at 1 would stop OpenSTA's clock at every clock gate, and cases on its loads can land inverted, so
# both legs of each SRAM read-data multiplexer are timed instead.
set_false_path -from [get_ports test_mode]

source [file join [file dirname [info script]] common.tcl]
