# Power sources case: the top as built
# The generator must pass on the top's own database.
# mode: bumps
# input: unchanged
# result: pass
# expect: wrote .* 192 VDD and 192 VSS points
