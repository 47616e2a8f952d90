set constraints_dir [file dirname [file normalize [info script]]]

# CLOCKS
create_clock -name ck_core -period 833.3 [get_ports ck_core]
create_clock -name ck_link -period 2500 [get_ports ck_link]
create_clock -name ck_reg -period 20000 [get_ports ck_reg]
create_clock -name ck_scan -period 10000 [get_ports ck_scan]

# The layout closes both modes at once, so scan_mode and scan_en stay free and every clock mux passes either clock.
# The muxes never pass ck_scan and a functional clock together.
set_clock_groups -logically_exclusive -group ck_scan -group {ck_core ck_link ck_reg}

source [file join $constraints_dir carmel_lmm_common.sdc]
source [file join $constraints_dir carmel_lmm_interfaces.sdc]

# SCAN PORTS, CK_SCAN
set scan_reference [at_mean_arrival ck_scan]

set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$scan_reference -max 4000 $scan_inputs
set_input_delay {*}$scan_reference -min 0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -max 4000 $scan_outputs
set_output_delay {*}$scan_reference -min 0 $scan_outputs

# The tester sets scan_mode long before the first shift edge, so its paths into the clock muxes and reset overrides are not timed.
set_false_path -from [get_ports scan_mode]
