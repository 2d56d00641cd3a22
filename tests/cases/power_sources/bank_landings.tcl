# Power sources case: the bank as built
# The generator must pass on the bank's own database and the top's.
# mode: landings
# input: unchanged
# result: pass
# expect: wrote .* VDD and .* VSS points
