# Bank's layout with an orphan cell beside the bank
# step: check
# expect: FAIL btb_bank.gds: top cells are btb_bank, orphan, expected btb_bank alone
$python - "$views/btb_bank.gds" <<'SCRIPT'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
layout.create_cell("orphan").shapes(layout.layer(19, 0)).insert(kdb.DBox(0, 0, 1, 1))
layout.write(sys.argv[1])
SCRIPT
