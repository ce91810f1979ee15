# Clock tree stage settings

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PMS_FLOW)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
