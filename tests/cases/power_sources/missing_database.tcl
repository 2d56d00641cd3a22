# Power sources case: missing database
# Points the generator at a database that is not there.
# mode: bumps
# input: missing
# result: fail
# expect: no database
