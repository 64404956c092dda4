# ============================================================================
# budget.sed : handed-off constraints with a wider lsu_ input budget
# ============================================================================
/get_ports {lsu_/s/^set_input_delay 560\.000 /set_input_delay 900.000 /
