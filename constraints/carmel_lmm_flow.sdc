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

# FUNCTIONAL PORTS, CK_SCAN
# The shift SDC times the functional pins against the scan clock as well. The same budgets are added
# here, so that the layout pads those paths too, such as lnk_tx_ready into the link FIFO's macro.
set functional_inputs [get_ports {phy_cs phy_ca[*] phy_wr_data[*] phy_wr_dmi[*] lnk_rx_valid lnk_rx_data[*] lnk_tx_ready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$scan_reference -max 4000 -add_delay $functional_inputs
set_input_delay {*}$scan_reference -min 0 -add_delay $functional_inputs

set functional_outputs [get_ports {phy_rd_data[*] phy_rd_dmi[*] phy_rd_valid stall_req lnk_rx_ready lnk_tx_valid lnk_tx_data[*] reg_ack reg_rdata[*]}]
set_output_delay {*}$scan_reference -max 4000 -add_delay $functional_outputs
set_output_delay {*}$scan_reference -min 0 -add_delay $functional_outputs

# The tester sets scan_mode long before the first shift edge, so its paths into the clock muxes and reset overrides are not timed.
set_false_path -from [get_ports scan_mode]

# MODES IN ONE SDC
# A scan flop samples D only with SE low and SI only with SE high. With scan_en free, the layout
# would time both pins under every clock and pad each chain link and each functional crossing
# for skews that no mode has, so each pin is held to the clocks of its own mode, as in the
# sign-off SDCs of the two modes.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
set_false_path -from [get_clocks {ck_core ck_link ck_reg}] -to [get_pins -of_objects $scan_flops -filter "name == SI"]
set_false_path -from [get_clocks ck_scan] -to [get_pins -of_objects $scan_flops -filter "name == D"]
# scan_en changes only while the scan clock is stopped, so it keeps its setup bound and no hold.
set_false_path -hold -from [get_ports scan_en]

# CLOCK SLEW
# Sign-off holds register clock pins to 60 ps at the typical corner. The tree aims at 50 ps at
# the slow corner, which leaves the typical slews well inside.
set_max_transition 50 -clock_path [all_clocks]
