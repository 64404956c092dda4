# ============================================================================
# tiny_func.sdc : constraints of the small model's func mode
# ============================================================================
create_clock -name core_clk -period 1250.000 [get_ports {clk}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_in[1]}]
