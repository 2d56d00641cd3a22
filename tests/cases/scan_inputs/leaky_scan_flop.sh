# Scan flop whose next state takes SI with SE at 0
# The LVT sequential library is copied with the next state of SDFHx1 changed to (SE ? SI : D & SI).
# expect: scan inputs: FAIL SDFHx1_ASAP7_75t_L \(.*\): the next state .* depends on SI with SE at 0
# expect: scan inputs: FAIL .* reaches .*/SI of SDFHx1_ASAP7_75t_L, a scan flop whose Liberty function failed the proof
library=$(tr ' ' '\n' <<< "$SCAN_INPUTS_LIBERTY" | grep "_SEQ_LVT_") || exit 3
python3 - "$library" "$case_work/$(basename "$library")" <<'PYTHON' || exit 3
import re
import sys
text = open(sys.argv[1]).read()
cell = text.index("cell (SDFHx1_ASAP7_75t_L)")
state = re.compile(r'next_state : "[^"]*";')
match = state.search(text, cell)
text = text[:match.start()] + 'next_state : "(!D * !SE) + (!SI * !SE) + (SE * !SI)";' + text[match.end():]
open(sys.argv[2], "w").write(text)
print(f"edit: next state of SDFHx1_ASAP7_75t_L in {sys.argv[2]}")
PYTHON
export SCAN_INPUTS_DESIGN=btb_bank SCAN_INPUTS_LIBERTY=${SCAN_INPUTS_LIBERTY/$library/$case_work/$(basename "$library")}
