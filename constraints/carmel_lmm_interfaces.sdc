source /opt/signoff/sdc.tcl

# Each clock's reference is found once, because the search visits every register of the clock.
set core_reference [at_mean_arrival ck_core]
set link_reference [at_mean_arrival ck_link]
set register_reference [at_mean_arrival ck_reg]

# PHY INTERFACE, CK_CORE
set phy_inputs [get_ports {phy_cs phy_ca[*] phy_wr_data[*] phy_wr_dmi[*]}]
set_input_delay {*}$core_reference -max 330 $phy_inputs
set_input_delay {*}$core_reference -min 0 $phy_inputs

set phy_outputs [get_ports {phy_rd_data[*] phy_rd_dmi[*] phy_rd_valid}]
set_output_delay {*}$core_reference -max 375 $phy_outputs
set_output_delay {*}$core_reference -min 0 $phy_outputs

set_output_delay {*}$core_reference -max 450 [get_ports stall_req]
set_output_delay {*}$core_reference -min 0 [get_ports stall_req]

# EMULATOR LINK, CK_LINK
set link_inputs [get_ports {lnk_rx_valid lnk_rx_data[*] lnk_tx_ready}]
set_input_delay {*}$link_reference -max 1100 $link_inputs
set_input_delay {*}$link_reference -min 0 $link_inputs

set link_outputs [get_ports {lnk_rx_ready lnk_tx_valid lnk_tx_data[*]}]
set_output_delay {*}$link_reference -max 1100 $link_outputs
set_output_delay {*}$link_reference -min 0 $link_outputs

# REGISTER PORT, CK_REG
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_reference -max 9000 $register_inputs
set_input_delay {*}$register_reference -min 0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_reference -max 9000 $register_outputs
set_output_delay {*}$register_reference -min 0 $register_outputs

# RESETS
# The raw resets are asynchronous and reach only the reset synchronizers, whose release is bounded instead of timed.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_core_n rst_link_n rst_reg_n}]
# Hold on an asynchronous reset is covered by the synchronizer, so only its delay bound stays.
set_false_path -hold -from [get_ports {rst_core_n rst_link_n rst_reg_n}]

# CROSSINGS
# Link to core carries Gray FIFO pointers and descriptor words that the pointers qualify, so the delay is bounded to under one core cycle.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ck_link] -to [get_clocks ck_core]
set_false_path -hold -from [get_clocks ck_link] -to [get_clocks ck_core]

# Core to link carries the reverse Gray pointers, the queue descriptors and the core_up level.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ck_core] -to [get_clocks ck_link]
set_false_path -hold -from [get_clocks ck_core] -to [get_clocks ck_link]

# Register to core carries the request toggle and the address and data that it holds steady until acknowledged.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ck_reg] -to [get_clocks ck_core]
set_false_path -hold -from [get_clocks ck_reg] -to [get_clocks ck_core]

# Core to register carries the acknowledge toggle and the read data that it holds steady.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ck_core] -to [get_clocks ck_reg]
set_false_path -hold -from [get_clocks ck_core] -to [get_clocks ck_reg]
