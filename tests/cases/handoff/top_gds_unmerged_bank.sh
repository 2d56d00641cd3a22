# Top's layout streamed without the bank's GDS, which leaves the bank's cell empty
# step: check
# expect: FAIL btb_top.gds: cell btb_bank is empty
$python - "$views/btb_top.gds" <<'SCRIPT'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
bank = layout.cell("btb_bank")
for child in list(bank.each_child_cell()):
    layout.delete_cell_rec(child)
bank.clear()
layout.write(sys.argv[1])
SCRIPT
