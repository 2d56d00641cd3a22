#!/usr/bin/env python3
"""Detailed routing passes of one flow log, as a reStructuredText list-table.

Usage: drt_passes.py LOG [CAPTION]

Reads the log of ORFS's detailed routing step (5_2_route.log) after its last
"Start detail routing." line and prints, for each iteration (optimization or guides tiles), the
violation count and the iteration's elapsed and CPU time (the last DRT-0267
line of the iteration). A pass that has started but not ended is printed as
running. Exits with status 1 on a log without a detailed routing start, on an
iteration without a time line once it has ended, or on a line it cannot parse.
"""
import re
import sys

START = re.compile(r"Start detail routing\.")
ITER = re.compile(r"Start (\d+)(?:st|nd|rd|th) ([a-z ]+?) iteration")
VIOL = re.compile(r"Number of violations = (\d+)\.")
TIME = re.compile(r"cpu time = (\d+):(\d\d):(\d\d), elapsed time = (\d+):(\d\d):(\d\d)")
DONE = re.compile(r"Complete detail routing\.")
SKIP = re.compile(r"Skipping iteration (\d+)")


def fail(msg):
    print(f"drt_passes: {msg}", file=sys.stderr)
    sys.exit(1)


def hms(h, m, s):
    return int(h) * 3600 + int(m) * 60 + int(s)


def elapsed_text(sec):
    h, rem = divmod(sec, 3600)
    m, s = divmod(rem, 60)
    if h:
        return f"{h} h {m} min {s} s"
    return f"{m} min {s} s"


def cpu_text(sec):
    h, rem = divmod(sec, 3600)
    m, s = divmod(rem, 60)
    return f"{h:02d}:{m:02d}:{s:02d}"


def parse(path):
    try:
        lines = open(path, encoding="utf-8", errors="replace").read().splitlines()
    except OSError as err:
        fail(f"cannot read {path}: {err}")
    starts = [i for i, line in enumerate(lines) if START.search(line)]
    if not starts:
        fail(f"{path}: no 'Start detail routing.' line")
    passes = []
    current = None
    complete = False
    for line in lines[starts[-1] + 1:]:
        m = ITER.search(line)
        if m:
            if current is not None and current["viol"] is None:
                fail(f"{path}: pass {current['pass']} has no violation count before the next pass")
            current = {"pass": int(m.group(1)), "kind": m.group(2), "viol": None, "cpu": None, "elapsed": None}
            passes.append(current)
            continue
        m = SKIP.search(line)
        if m:
            if current is not None and current["viol"] is None:
                fail(f"{path}: pass {current['pass']} has no violation count before the next pass")
            passes.append({"pass": int(m.group(1)), "kind": "skipped", "viol": None, "cpu": None, "elapsed": None,
                           "skipped": True})
            current = None
            continue
        m = VIOL.search(line)
        if m:
            if current is None:
                fail(f"{path}: violation count before the first pass: {line.strip()}")
            current["viol"] = int(m.group(1))
            continue
        m = TIME.search(line)
        if m and current is not None:
            current["cpu"] = hms(*m.group(1, 2, 3))
            current["elapsed"] = hms(*m.group(4, 5, 6))
            continue
        if DONE.search(line):
            complete = True
            break
    if not passes:
        fail(f"{path}: no iteration after the last start")
    for p in passes:
        if p.get("skipped"):
            continue
        if p["viol"] is not None and p["elapsed"] is None:
            fail(f"{path}: pass {p['pass']} ended without a time line")
    for i, p in enumerate(passes):
        if p["pass"] != i:
            fail(f"{path}: pass {p['pass']} found where pass {i} was expected")
    return passes, complete


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: drt_passes.py LOG [CAPTION]")
    passes, complete = parse(sys.argv[1])
    caption = sys.argv[2] if len(sys.argv) == 3 else "Detailed routing passes (elapsed time, CPU time)"
    print(f".. list-table:: {caption}")
    print("   :header-rows: 1")
    print("   :widths: 8 22 16 27 27")
    print()
    print("   * - Pass\n     - Kind\n     - Violations\n     - Elapsed\n     - CPU")
    for p in passes:
        if p.get("skipped"):
            print(f"   * - {p['pass']}\n     - skipped by the router\n     -\n     -\n     -")
        elif p["viol"] is None:
            print(f"   * - {p['pass']}\n     - {p['kind']}\n     - running\n     -\n     -")
        else:
            print(f"   * - {p['pass']}\n     - {p['kind']}\n     - {p['viol']:,}\n     - {elapsed_text(p['elapsed'])}"
                  f"\n     - {cpu_text(p['cpu'])}")
    total = sum(p["elapsed"] for p in passes if p["elapsed"] is not None)
    state = "complete" if complete else "not complete"
    print()
    print(f".. Routing {state}; {len(passes)} passes; {elapsed_text(total)} in the passes that ended.")


if __name__ == "__main__":
    main()
