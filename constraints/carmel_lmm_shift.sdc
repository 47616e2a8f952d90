set constraints_dir [file dirname [file normalize [info script]]]

# CLOCKS
create_clock -name ck_scan -period 10000 [get_ports ck_scan]

# MODE
# In shift the three clock muxes pass ck_scan to every tree, and scan_mode overrides the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Every flop takes SI and every clock gate is open while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are stopped during shift, and the muxes would block them anyway.
set_case_analysis 0 [get_ports {ck_core ck_link ck_reg}]

source [file join $constraints_dir carmel_lmm_common.sdc]
source /opt/signoff/sdc.tcl

# SCAN PORTS, CK_SCAN
set scan_reference [at_mean_arrival ck_scan]

set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$scan_reference -max 4000 $scan_inputs
set_input_delay {*}$scan_reference -min 0 $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -max 4000 $scan_outputs
set_output_delay {*}$scan_reference -min 0 $scan_outputs

# FUNCTIONAL PORTS, CK_SCAN
# The tester drives and samples the functional pins on the scan clock, with the same budget as the scan pins.
set functional_inputs [get_ports {phy_cs phy_ca[*] phy_wr_data[*] phy_wr_dmi[*] lnk_rx_valid lnk_rx_data[*] lnk_tx_ready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$scan_reference -max 4000 $functional_inputs
set_input_delay {*}$scan_reference -min 0 $functional_inputs

set functional_outputs [get_ports {phy_rd_data[*] phy_rd_dmi[*] phy_rd_valid stall_req lnk_rx_ready lnk_tx_valid lnk_tx_data[*] reg_ack reg_rdata[*]}]
set_output_delay {*}$scan_reference -max 4000 $functional_outputs
set_output_delay {*}$scan_reference -min 0 $functional_outputs

# RESETS
# The raw resets stay asynchronous in shift and reach only the reset synchronizers, whose outputs scan_mode overrides.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n rst_reg_n}]
# Hold on an asynchronous reset is covered by the synchronizer, so only its delay bound stays.
set_false_path -hold -from [get_ports {rst_core_n rst_link_n rst_reg_n}]

# SCAN FLOPS IN SHIFT
# scan_en holds SE high on every scan flop, so D is not sampled while the chains shift. The cells'
# D checks carry the condition that SE is low, which the timer does not apply to a constant, so
# the paths into D are cut here instead. The scan-enable proof (make check-scan-enable) traces SE
# to scan_en through buffers and even inversions at every scan flop of the layout netlist.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == D"]
