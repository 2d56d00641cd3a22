# Bank skew limit below the 31.5 ps spread of late clock arrival over each bank's registers
# expect: clock limit: skew within u_bank0, clk [0-9.]* ps over the 10.0 ps limit
sed 's/^bank_skew .*/bank_skew 10/' scripts/flat_timing.limits > "$case_work/flat_timing.limits"
export FLAT_TIMING_CLOCK_LIMITS=$case_work/flat_timing.limits
