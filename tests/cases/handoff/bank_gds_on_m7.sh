# Bank's layout with a wire on the top's M7
# step: check
# expect: FAIL btb_bank.gds: cell btb_bank has shapes on M7, which it must leave clear
$python - "$views/btb_bank.gds" <<'SCRIPT'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
layout.cell("btb_bank").shapes(layout.layer(70, 0)).insert(kdb.DBox(10.0, 10.0, 20.0, 10.08))
layout.write(sys.argv[1])
SCRIPT
