# ----------------------------------------------------------------------------
# func.sdc    Sign-off constraints, functional mode
# ----------------------------------------------------------------------------

# Scan enable held low, so the control clock runs on the divider's enable
set_case_analysis 0 [get_ports scan_en]

source constraints/dedup_engine.sdc
