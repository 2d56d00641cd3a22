# btb_top flow constraints

source constraints/btb_top.func.sdc

# Release scan_en
# The flow repairs one set of constraints, so scan_en stays free and shift paths get their hold repair too.
unset_case_analysis [get_ports scan_en]

# Time scan_en on the core clock alone
# Released, its 4 ns APB budget would meet the one-period bound into the core clock at every scan flop
# and clock gate, and steer repair toward paths that no mode times. The APB flops still see it through
# that bound.
unset_input_delay -clock pclk [get_ports scan_en]
