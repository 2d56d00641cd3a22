# btb_top flow constraints

source constraints/btb_top.func.sdc

# Release scan_en
# The flow repairs one set of constraints, so scan_en stays free and shift paths get their hold repair too.
unset_case_analysis [get_ports scan_en]


# Bound scan_en by the shift period
# Released, scan_en reaches 7,800 scan enables through a 200 um buffer tree, which can't settle in one
# core period. It changes only while the chains shift at 10 ns, as the shift mode times it, so the
# flow gives it half that period and still repairs its hold.
set_max_delay 5000 -from [get_ports scan_en]
