# Power sources case: bump pitch off the strap pitch
# A 45 um bump pitch is no multiple of the M9 strap pitch, so every other pad column sits over one
# strap of its rail instead of two.
# mode: bumps
# input: unchanged
# environment: BUMP_PITCH=45
# result: fail
# expect: covers 1 V[DS]+ straps, needs 2
