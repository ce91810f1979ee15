# Fill and final stage settings

# The grid's M8 straps need a resistance for the final report's grid analysis.
export PRE_FINAL_REPORT_TCL = $(PMS_FLOW)/scripts/final_report.tcl
