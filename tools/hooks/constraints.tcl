# ----------------------------------------------------------------------
# constraints.tcl
# Router hook after the constraints of every stage
# ----------------------------------------------------------------------
# Placement estimates then follow the extraction rules of sign-off
set_extraction_rules_file $::rcx_rules
