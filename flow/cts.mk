# TREE
# The tree is built from SLVT buffers, whose insertion delay fits the core's 300 to 380 ps window.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list "$(CTS_BUF_LIST)" -root_buf BUFx16f_ASAP7_75t_SL
export CTS_CLOCK_GATE = ICGx4_ASAP7_75t_SL
export PRE_CTS_TCL = $(HOOKS)/cts_setup.tcl
export POST_CTS_TCL = $(HOOKS)/cts_schedule.tcl

# SCHEDULED OFFSETS
# Registers at 340 ps, SRAM clock pins 20 ps earlier, and the registers that launch SRAM inputs
# one small buffer later.
export CLOCK_REGISTER_TARGET = 340
export CLOCK_MACRO_OFFSET = 20
export CTS_SCHEDULE_BUFFER = BUFx4_ASAP7_75t_SL
export CTS_LAUNCH_BUFFER = BUFx2_ASAP7_75t_SL

# REPAIR AFTER THE TREE
# Port budgets follow the built tree, so timing is repaired in the hook after the constraints are
# read again, and not by the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
