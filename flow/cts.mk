# TREE
# The trees are built in the hook before the stock step, from SLVT buffers, which reached the
# registers about 90 ps sooner than LVT ones. The stock step keeps them (CTS_ARGS in tools/).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_CLOCK_GATE = ICGx4_ASAP7_75t_SL
export PRE_CTS_TCL = $(HOOKS)/cts_setup.tcl
export POST_CTS_TCL = $(HOOKS)/cts_schedule.tcl

# SCHEDULED OFFSETS
# Registers at 340 ps, SRAM clock pins 20 ps earlier, and the registers that launch SRAM inputs
# one small buffer later.
export CLOCK_REGISTER_TARGET = 340
export CLOCK_MACRO_OFFSET = 20
export CTS_SCHEDULE_BUFFER = BUFx4_ASAP7_75t_SL
export CTS_LAUNCH_BUFFER = BUFx4_ASAP7_75t_SL
export CTS_MACRO_BUFFER = BUFx8_ASAP7_75t_SL

# SCAN ORDER
# Chains are ordered again by clock arrival in steps of 10 ps, so that shift needs few hold buffers.
export SCAN_ORDER_TCL = $(HOOKS)/scan_reorder.tcl
export SCAN_ORDER_BUCKET = 10

# REPAIR AFTER THE TREE
# Port budgets follow the built tree, so timing is repaired in the hook after the constraints are
# read again, and not by the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
