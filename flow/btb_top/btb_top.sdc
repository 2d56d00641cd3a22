# btb_top flow constraints

source constraints/btb_top.func.sdc

# Release scan_en
# The flow repairs one set of constraints, so scan_en stays free and shift paths get their hold repair too.
unset_case_analysis [get_ports scan_en]
