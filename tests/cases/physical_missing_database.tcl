# Physical case: missing database
# Points the check at a database that is not there; the check must fail.
# level: bank
# input: missing
# expect: no database
