# Bank's abstract with a second macro appended
# step: check
# expect: FAIL btb_bank.lef: expected exactly one MACRO btb_bank, found 2: btb_bank, btb_bank_eco
sed -n '/^MACRO btb_bank$/,/^END btb_bank$/p' "$views/btb_bank.lef" | sed 's/btb_bank/btb_bank_eco/' > "$views/eco.lef"
sed -i '/^END LIBRARY/d' "$views/btb_bank.lef"
cat "$views/eco.lef" >> "$views/btb_bank.lef"
echo "END LIBRARY" >> "$views/btb_bank.lef"
rm "$views/eco.lef"
