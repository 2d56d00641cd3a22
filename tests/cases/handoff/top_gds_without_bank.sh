# Top's layout without the bank's cell
# step: check
# expect: FAIL btb_top.gds: no cell btb_bank, the banks' layout is not merged
$python - "$views/btb_top.gds" <<'SCRIPT'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
layout.delete_cell_rec(layout.cell("btb_bank").cell_index())
layout.write(sys.argv[1])
SCRIPT
