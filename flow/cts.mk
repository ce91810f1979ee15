# Clock tree stage settings

# The trunk is built by script, and the tree builder adds only the regional
# trees below it.
export PRE_CTS_TCL = $(PMS_FLOW)/scripts/clock_trunk.tcl
# The clock cells are SLVT. With each channel's registers spread over its
# own region, the gates moved out to the region centres, and in LVT the
# longer spine put clk_syn insertion at 350.7 ps on the tree's estimate,
# against 297.4 ps in SLVT (runs/019).
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL

# Port budgets follow the built tree, so timing repair runs after the SDC
# is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PMS_FLOW)/scripts/post_cts.tcl
# Hold margin over the specification's uncertainty. At 20 ps, hold repair
# found 8,630 endpoints, nearly all of them scan-in pins of the 8,351 scan
# flops, and inserted 9,732 buffers (runs/004).
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
