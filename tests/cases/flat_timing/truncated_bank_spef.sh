# Bank parasitics cut short before the 2000th net, as by an interrupted copy
# expect: unannotated nets: [0-9]* drivers with loads in u_bank0
awk '/^\*D_NET/ && ++nets == 2000 { exit } { print }' "$FLAT_TIMING_BANK_SPEF" > "$case_work/SS.spef"
export FLAT_TIMING_BANK_SPEF=$case_work/SS.spef
