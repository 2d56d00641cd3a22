#!/usr/bin/env python3
"""Flow stage dates by content"""

import glob
import hashlib
import json
import os
import re
import sys
import time

# ORFS rebuilds a stage when an input is newer than its database, and never when a hook that it sources
# changes. A fresh checkout makes every input newer. This script compares each stage's inputs by content
# with the last build's: a stage whose inputs are unchanged gets its results dated in stage order, and
# the first stage whose inputs changed loses its results and every later stage's.

RTL_BANK = ["rtl/btb_pkg.sv", "rtl/btb_bank*.sv", "rtl/btb_ram_*.sv", "rtl/btb_clock_gate.sv",
            "rtl/btb_sync2.sv"]
RTL_TOP = ["rtl/btb_pkg.sv", "rtl/btb_top.sv", "rtl/btb_reset.sv", "rtl/btb_apb.sv",
           "rtl/btb_counters.sv", "rtl/btb_lookup.sv", "rtl/btb_result_*.sv", "rtl/btb_fill_stage.sv",
           "rtl/btb_allocat*.sv", "rtl/btb_coalesce.sv", "rtl/btb_tracker.sv", "rtl/btb_level1.sv",
           "rtl/btb_regfile_64x64.sv", "rtl/btb_clock_gate.sv", "rtl/btb_sync2.sv"]
COMMON_PLACE = ["flow/common/connect_supplies.tcl", "flow/common/wire_rc.tcl"]
COMMON_CTS = ["flow/common/macro_clock_detach.tcl", "flow/common/post_cts.tcl",
              "flow/common/scan_reorder.tcl"]

# Settings by the stage that first reads them; the rest count for synthesis
SETTING_STAGES = {
    "floorplan": ["DIE_AREA", "CORE_AREA", "MACRO_PLACEMENT_TCL", "MACRO_ROWS_HALO_*", "PDN_TCL",
                  "POST_FLOORPLAN_TCL", "POST_PDN_TCL", "PRE_FLOORPLAN_TCL", "BANK_NETLIST",
                  "LAYER_PARASITICS_FILE", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"],
    "place": ["PLACE_DENSITY", "POST_GLOBAL_PLACE_TCL", "PRE_RESIZE_TCL", "POST_DETAIL_PLACE_TCL",
              "SLEW_MARGIN", "CAP_MARGIN"],
    "cts": ["CTS_*", "CLOCK_*", "SKIP_CTS_REPAIR_TIMING", "PRE_CTS_TCL", "POST_CTS_TCL", "*_SLACK_MARGIN",
            "REPAIR_FREED_CELLS", "MEMORY_CLOCK_LEAD", "FLOW_SDC"],
    "grt": ["FASTROUTE_TCL", "PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL", "GLOBAL_ROUTE_ARGS",
            "SKIP_INCREMENTAL_REPAIR", "SKIP_ANTENNA_REPAIR"],
    "route": ["DETAILED_ROUTE_*", "SKIP_ANTENNA_REPAIR_POST_DRT", "MAX_REPAIR_ANTENNAS_ITER_DRT"],
    "finish": ["ADDITIONAL_GDS", "GDS_ALLOW_EMPTY", "PRE_FINAL_REPORT_TCL"],
}

# stage, inputs, results (globs in the results folder)
# A stage counts as built only when its last result (DONE) exists: a stage that stopped part way leaves
# earlier results, and its logs, which the flow would otherwise take as a finished stage.
DONE = {"synth": "1_synth.odb", "floorplan": "2_floorplan.odb", "place": "3_place.odb", "cts": "4_cts.odb",
        "grt": "5_1_grt.odb", "route": "5_route.odb", "finish": "6_final.gds", "views": "btb_bank.lef"}
LEVELS = {
    "bank": {
        "work": "build/btb_bank",
        "offset": 0,
        "config": "flow/btb_bank/config.mk",
        "design": "btb_bank",
        "stages": [
            ("synth", RTL_BANK + ["flow/btb_bank/btb_bank.sdc",
                                  "constraints/btb_bank.func.sdc"],
             ["1_*", "mem*.json", "clock_period.txt"]),
            ("floorplan", ["flow/btb_bank/floorplan.tcl", "flow/btb_bank/pdn.tcl", "flow/btb_bank/pins.tcl",
                           "flow/btb_bank/scan_swap.tcl", "flow/common/scan.tcl"], ["2_*"]),
            ("place", ["flow/btb_bank/scan_stitch.tcl"] + COMMON_PLACE, ["3_*"]),
            ("cts", ["flow/btb_bank/clock_tree.tcl"] + COMMON_CTS, ["4_*"]),
            ("grt", ["flow/common/scan_hold.tcl"], ["5_1_*", "route.guide"]),
            ("route", [], ["5_2_*", "5_3_*", "5_route*", "updated_clks.sdc", "output_guide.mod"]),
            ("finish", [], ["6_*"]),
            ("views", ["flow/btb_bank/views.tcl"], ["btb_bank.lef", "btb_bank_*.lib", "btb_bank_*.txt",
                                                    "btb_bank_views_*.sdc"]),
        ],
    },
    "top": {
        "work": "build/btb_top",
        "offset": 100,
        "config": "flow/btb_top/config.mk",
        "design": "btb_top",
        "stages": [
            ("synth", RTL_TOP + ["flow/btb_top/btb_top.sdc",
                                 "constraints/btb_top.func.sdc"],
             ["1_*", "mem*.json", "clock_period.txt"]),
            ("floorplan", ["flow/btb_top/die.tcl", "flow/btb_top/floorplan.tcl", "flow/btb_top/pdn.tcl",
                           "flow/btb_top/pins.tcl", "flow/btb_top/scan_swap.tcl", "flow/common/scan.tcl",
                           "$BANK_VIEWS/btb_bank.lef"], ["2_*"]),
            ("place", ["flow/btb_top/scan_stitch.tcl", "flow/btb_top/port_buffers.tcl"] + COMMON_PLACE,
             ["3_*"]),
            ("cts", ["flow/btb_top/clock_prepare.tcl", "flow/btb_top/clock_finish.tcl",
                     "flow/btb_top/clock_tree.tcl", "$BANK_VIEWS/btb_bank_slow.lib", "$BANK_VIEWS/btb_bank_fast.lib",
                     "$BANK_VIEWS/btb_bank_clock_slow.txt"] + COMMON_CTS, ["4_*"]),
            ("grt", ["flow/btb_top/fastroute.tcl", "flow/btb_top/global_route_layers.tcl",
                     "flow/common/scan_hold.tcl"], ["5_1_*", "route.guide"]),
            ("route", [], ["5_2_*", "5_3_*", "5_route*", "updated_clks.sdc", "output_guide.mod"]),
            ("finish", ["flow/btb_top/layer_rc.tcl", "build/btb_bank/results/asap7/btb_bank/base/6_final.gds"],
             ["6_*"]),
        ],
    },
}


def expand(pattern, bank_views):
    pattern = pattern.replace("$BANK_VIEWS", bank_views)
    return sorted(glob.glob(pattern))


def settings_by_stage(config):
    with open(config) as handle:
        text = handle.read().replace("\\\n", " ")
    found = {}
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=(.*)$", line)
        if not match:
            continue
        name, value = match.group(1), " ".join(match.group(2).split())
        stage = "synth"
        for candidate, patterns in SETTING_STAGES.items():
            if any(re.fullmatch(p.replace("*", ".*"), name) for p in patterns):
                stage = candidate
        found.setdefault(stage, []).append(f"{name}={value}")
    return found


def stage_hash(previous, inputs, settings, bank_views):
    digest = hashlib.sha1(previous.encode())
    for setting in settings:
        digest.update(setting.encode())
    for pattern in inputs:
        paths = expand(pattern, bank_views)
        if not paths:
            digest.update(f"missing {pattern}".encode())
        # Name the bank's views by pattern, so that the placed and the routed bank's equal views match
        for path in paths:
            digest.update((pattern if "$BANK_VIEWS" in pattern else path).encode())
            with open(path, "rb") as handle:
                digest.update(hashlib.sha1(handle.read()).digest())
    return digest.hexdigest()


def main():
    # Adopt an existing build's results up to a stage, without a record of their inputs
    adopt = None
    if len(sys.argv) == 4 and sys.argv[2] == "--adopt":
        adopt = sys.argv[3]
    elif len(sys.argv) != 2:
        sys.exit("usage: stage_sync.py bank|top [--adopt STAGE]")
    if sys.argv[1] not in LEVELS:
        sys.exit(f"stage_sync: no level {sys.argv[1]}")
    level = LEVELS[sys.argv[1]]
    if adopt is not None and adopt not in [stage[0] for stage in level["stages"]]:
        sys.exit(f"stage_sync: no stage {adopt}")
    bank_views = os.environ.get("BANK_VIEWS", "build/btb_bank/results/asap7/btb_bank/base")
    work = level["work"]
    results = os.path.join(work, "results/asap7", level["design"], "base")
    stamp_file = os.path.join(work, "stage_stamps.json")
    stamps = {}
    if os.path.exists(stamp_file):
        with open(stamp_file) as handle:
            stamps = json.load(handle)

    # Date the unchanged stages in order
    # Both levels share one base, two hours before the current hour, and the top's results come after
    # the bank's. Inputs are set back to the base, never forward, except the bank's results, which its
    # own stages date.
    base = (int(time.time()) // 3600) * 3600 - 7200 + level["offset"]
    for stage, inputs, outputs in level["stages"]:
        for pattern in inputs:
            for path in expand(pattern, bank_views):
                if not path.startswith("build/btb_bank/") and os.path.getmtime(path) > base:
                    os.utime(path, (base, base))
    for path in glob.glob(os.path.join(work, "objects/**/*"), recursive=True):
        os.utime(path, (base + 5, base + 5))
    settings = settings_by_stage(level["config"])
    previous = ""
    new_stamps = {}
    changed = None
    for index, (stage, inputs, outputs) in enumerate(level["stages"]):
        digest = stage_hash(previous, inputs, settings.get(stage, []), bank_views)
        new_stamps[stage] = digest
        previous = digest
        if changed is not None:
            continue
        paths = [p for pattern in outputs for p in glob.glob(os.path.join(results, pattern))]
        if adopt is not None:
            stamps[stage] = digest
        done = os.path.exists(os.path.join(results, DONE[stage]))
        if stamps.get(stage) == digest and paths and done:
            when = base + 10 * (index + 1)
            for path in paths:
                os.utime(path, (when, when))
            print(f"stage_sync: {sys.argv[1]} {stage} unchanged, {len(paths)} results kept")
            if stage == adopt:
                adopt = None
        else:
            changed = index
            state = "changed" if stamps.get(stage) != digest else "unfinished" if paths else "not built"
            print(f"stage_sync: {sys.argv[1]} {stage} {state if stamps.get(stage) else 'new'}")

    # Date the reports and logs after every result
    # The flow's report targets depend on the results, so a report older than its dated result would
    # run the final report again and write the GDS and the views anew, with fresh dates that the other
    # level's flow then takes for changes.
    after = base + 10 * (len(level["stages"]) + 1)
    for folder in ("reports", "logs"):
        for path in glob.glob(os.path.join(work, folder, "**/*"), recursive=True):
            if os.path.isfile(path):
                os.utime(path, (after, after))

    # Remove the results, logs and reports from the first changed or unfinished stage on
    if changed is not None:
        removed = 0
        folders = [results] + [os.path.join(work, folder, "asap7", level["design"], "base")
                               for folder in ("logs", "reports")]
        for stage, inputs, outputs in level["stages"][changed:]:
            for pattern in outputs:
                for folder in folders:
                    for path in glob.glob(os.path.join(folder, pattern)):
                        if os.path.isfile(path):
                            os.remove(path)
                            removed += 1
        print(f"stage_sync: {sys.argv[1]} {removed} results removed from {level['stages'][changed][0]} on")

    os.makedirs(work, exist_ok=True)
    with open(stamp_file, "w") as handle:
        json.dump(new_stamps, handle, indent=1)


if __name__ == "__main__":
    main()
