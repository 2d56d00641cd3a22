# Bank's layout with an M1 shape past its east edge
# step: check
# expect: FAIL btb_bank.gds: cell btb_bank spans (0.000, 0.000) to (80.000, 181.440), the outline is 72.036 by 181.44
$python - "$views/btb_bank.gds" <<'SCRIPT'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
layout.cell("btb_bank").shapes(layout.layer(19, 0)).insert(kdb.DBox(70.0, 1.0, 80.0, 2.0))
layout.write(sys.argv[1])
SCRIPT
