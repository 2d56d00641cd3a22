# Power sources case: wrong strap pitch
# A 10 um pitch for the M7 straps puts the landing points beside the top's vias.
# mode: landings
# input: unchanged
# environment: STRAP_PITCH=10.0
# result: fail
# expect: has no V[DS]+ via there
