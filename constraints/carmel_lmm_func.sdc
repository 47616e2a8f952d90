set constraints_dir [file dirname [file normalize [info script]]]

# CLOCKS
create_clock -name ck_core -period 833.3 [get_ports ck_core]
create_clock -name ck_link -period 2500 [get_ports ck_link]
create_clock -name ck_reg -period 20000 [get_ports ck_reg]

# MODE
# In functional mode every clock mux passes its functional clock and scan is idle.
set_case_analysis 0 [get_ports scan_mode]
# The scan enable is low in functional mode, so every flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The tester holds the scan inputs low outside shift, where they reach only idle scan pins.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The scan clock is stopped in functional mode, and the muxes would block it anyway.
set_case_analysis 0 [get_ports ck_scan]

source [file join $constraints_dir carmel_lmm_common.sdc]
source [file join $constraints_dir carmel_lmm_interfaces.sdc]
