# Top's layout without its M7 shapes
# step: check
# expect: FAIL btb_top.gds: cell btb_top has no shapes on M7
$python - "$views/btb_top.gds" <<'SCRIPT'
import sys
import klayout.db as kdb
layout = kdb.Layout()
layout.read(sys.argv[1])
layout.clear_layer(layout.find_layer(70, 0))
layout.write(sys.argv[1])
SCRIPT
