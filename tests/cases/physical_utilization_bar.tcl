# Physical case: utilization bar
# Tightens the utilization bar below the bank's logic, so the utilization of the rows must miss it.
# level: bank
# input: unchanged
# environment: PHYSICAL_MAX_UTILIZATION=15
# expect: utilization of the rows, logic
