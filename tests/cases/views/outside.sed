# ============================================================================
# outside.sed : handed-off constraints that read a file outside them
# ============================================================================
1i\
source /opt/signoff/sdc.tcl
