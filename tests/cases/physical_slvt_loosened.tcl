# Physical case: SLVT bar loosened
# Asks for a larger SLVT share than the specification allows; the check must refuse to run.
# level: bank
# input: unchanged
# environment: PHYSICAL_MAX_SLVT=50
# expect: PHYSICAL_MAX_SLVT = 50 would loosen
