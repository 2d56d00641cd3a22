# Top's layout with one bank instance removed
# step: check
# expect: FAIL btb_top.gds: 3 instances of btb_bank, expected 4
$python - "$views/btb_top.gds" <<'SCRIPT'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
top = layout.cell("btb_top")
bank = layout.cell("btb_bank").cell_index()
top.erase([instance for instance in top.each_inst() if instance.cell_index == bank][0])
layout.write(sys.argv[1])
SCRIPT
