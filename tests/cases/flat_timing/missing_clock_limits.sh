# Clock limits file missing, so the clock cannot be judged
# expect: missing input: clock limits
export FLAT_TIMING_CLOCK_LIMITS=$case_work/flat_timing.limits
