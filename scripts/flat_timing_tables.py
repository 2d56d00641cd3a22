#!/usr/bin/env python3
"""Write the flat timing tables of the documents from the reports of make flat-timing.

Usage: flat_timing_tables.py REPORTS_DIR RUN_LABEL OUTPUT

REPORTS_DIR holds func_SS, func_FF, shift_SS and shift_FF .summary.txt and .verdict.txt as make flat-timing
writes them (runs/flat_timing). RUN_LABEL names the run that made them, as the tables' captions give it.
OUTPUT is a reStructuredText fragment file. Each table in it lies between '.. table-begin: NAME' and
'.. table-end: NAME' comments, so that a document includes one table with the include directive's
start-after and end-before options.

The script stops with an error on a missing file or section, on a row it cannot read and on a group,
bank or clock that a table needs and the reports lack. It never writes a table with a gap in it.
"""

import os
import re
import sys

RUNS = ("func_SS", "func_FF", "shift_SS", "shift_FF")
BANKS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3")
# Port groups, the bank ports they stand for and the mode whose reports time them
GROUPS = (
    ("lookup", "``lookup_*``", "func"),
    ("demote", "``demote_*``", "func"),
    ("invalidate", "``invalidate_*``", "func"),
    ("rst_n", "``rst_n``", "func"),
    ("result", "``result_*``", "func"),
    ("event", "``event_*``", "func"),
    ("scan_in", "``scan_in`` in ``shift``", "shift"),
    ("scan_out", "``scan_out`` in ``shift``", "shift"),
)


class ReportError(Exception):
    pass


def section(text, title, name):
    """Lines of the section that starts with title, up to the next blank line, without its two header lines."""
    start = text.find("\n" + title)
    if start < 0:
        raise ReportError(f"{name}: section '{title}' missing")
    body = text[start + 1:].split("\n\n", 1)[0].splitlines()
    if len(body) < 3:
        raise ReportError(f"{name}: section '{title}' has no rows")
    return body[2:]


def number(field, name, line):
    try:
        return float(field)
    except ValueError:
        raise ReportError(f"{name}: cannot read '{field}' in: {line.strip()}") from None


def read_groups(text, name):
    rows = {}
    for line in section(text, "Worst slack through each group of bank pins", name):
        fields = line.split()
        if len(fields) != 9:
            raise ReportError(f"{name}: unreadable group row: {line.strip()}")
        rows[(fields[0], fields[1])] = {
            "setup": number(fields[3], name, line), "setup_view": number(fields[4], name, line),
            "hold": number(fields[6], name, line), "hold_view": number(fields[7], name, line)}
    return rows


def read_arrivals(text, name):
    rows = {}
    for line in section(text, "Clock arrival at clock pins (ps)", name):
        fields = line.split()
        if len(fields) != 7:
            raise ReportError(f"{name}: unreadable arrival row: {line.strip()}")
        rows[(fields[0], fields[1], fields[2])] = {
            "pins": int(number(fields[3], name, line)), "early": number(fields[4], name, line),
            "late": number(fields[5], name, line), "spread": number(fields[6], name, line)}
    return rows


def read_limits(text, name):
    rows = {}
    for line in section(text, "Clock limits (ps)", name):
        match = re.match(r"\s+(.*?)\s+(-?[\d.]+)\s+([\d.]+)\s+(within|over)$", line)
        if not match:
            raise ReportError(f"{name}: unreadable limit row: {line.strip()}")
        rows[match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4))
    return rows


def read_slack(text, name):
    lines = section(text, "Slack (ps)", name)
    slack = {}
    for line in lines:
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("setup", "hold"):
            raise ReportError(f"{name}: unreadable slack row: {line.strip()}")
        slack[fields[0]] = number(fields[1], name, line)
    for check in ("setup", "hold"):
        if check not in slack:
            raise ReportError(f"{name}: no {check} slack")
    return slack


def need(table, key, name):
    if key not in table:
        raise ReportError(f"{name}: no row for {' '.join(key) if isinstance(key, tuple) else key}")
    return table[key]


def fmt(value):
    return f"{value:,.1f}"


def list_table(title, widths, header, rows):
    out = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    return out


def block(name, lines):
    return [f".. table-begin: {name}", ""] + lines + ["", f".. table-end: {name}", ""]


def main(argv):
    if len(argv) != 4:
        raise ReportError("usage: flat_timing_tables.py REPORTS_DIR RUN_LABEL OUTPUT")
    reports, label, output = argv[1], argv[2], argv[3]
    data = {}
    for run in RUNS:
        path = os.path.join(reports, run + ".summary.txt")
        verdict_path = os.path.join(reports, run + ".verdict.txt")
        for required in (path, verdict_path):
            if not os.path.isfile(required) or os.path.getsize(required) == 0:
                raise ReportError(f"{required}: missing or empty")
        text = open(path).read()
        verdict = open(verdict_path).read().strip().splitlines()[0]
        if not re.match(r"(PASS|FAIL) ", verdict):
            raise ReportError(f"{verdict_path}: unreadable verdict: {verdict}")
        data[run] = {"groups": read_groups(text, run), "arrivals": read_arrivals(text, run),
                     "limits": read_limits(text, run), "slack": read_slack(text, run),
                     "verdict": verdict.split()[0]}

    out = [f".. Generated by scripts/flat_timing_tables.py from the reports of make flat-timing, {label}.",
           "   Do not edit: run make flat-timing-tables again.", ""]

    # Each port group's worst flat slack in each placement: setup at SS and hold at FF
    rows = []
    for group, ports, mode in GROUPS:
        slow, fast = data[mode + "_SS"]["groups"], data[mode + "_FF"]["groups"]
        rows.append([ports] + [f"{fmt(need(slow, (group, b), mode + '_SS')['setup'])} / "
                               f"{fmt(need(fast, (group, b), mode + '_FF')['hold'])}" for b in BANKS])
    out += block("placements", list_table(
        f"Worst flat slack of each port group in each placement, setup at SS / hold at FF, ps (``make flat-timing``, {label})",
        (28, 18, 18, 18, 18), ["Bank ports"] + [f"``{b}``" for b in BANKS], rows))

    # The worst over the four banks, flat and through the bank's view
    rows = []
    for group, ports, mode in GROUPS:
        slow, fast = data[mode + "_SS"]["groups"], data[mode + "_FF"]["groups"]
        rows.append([ports,
                     fmt(min(need(slow, (group, b), mode + "_SS")["setup"] for b in BANKS)),
                     fmt(min(need(slow, (group, b), mode + "_SS")["setup_view"] for b in BANKS)),
                     fmt(min(need(fast, (group, b), mode + "_FF")["hold"] for b in BANKS)),
                     fmt(min(need(fast, (group, b), mode + "_FF")["hold_view"] for b in BANKS))])
    out += block("bank-ports", list_table(
        f"Worst slack at the bank ports over the four banks, ps (``make flat-timing``, {label})", (28, 18, 18, 18, 18),
        ["Bank ports", "Setup, SS, flat", "Setup, SS, view", "Hold, FF, flat", "Hold, FF, view"], rows))

    # Clock arrival at SS and FF in func
    slow, fast = data["func_SS"]["arrivals"], data["func_FF"]["arrivals"]
    rows = []
    for clock, levels, kind, title in (
            ("clk", ("top",), "registers", "Top's registers"),
            ("clk", BANKS, "registers", "Each bank's registers, over the four banks"),
            ("clk", ("top",), "macros", "Top's register files"),
            ("clk", BANKS, "macros", "Each bank's memories, over the four banks"),
            ("pclk", ("top",), "registers", "``pclk`` registers")):
        keys = [(clock, level, kind) for level in levels]
        pins = {need(slow, k, "func_SS")["pins"] for k in keys}
        if len(pins) != 1:
            raise ReportError(f"func_SS: {clock} {kind} pin counts differ between levels: {sorted(pins)}")
        rows.append([f"{title} ({pins.pop():,} clock pins{' each' if len(keys) > 1 else ''})",
                     fmt(min(need(slow, k, "func_SS")["early"] for k in keys)),
                     fmt(max(need(slow, k, "func_SS")["late"] for k in keys)),
                     fmt(min(need(fast, k, "func_FF")["early"] for k in keys)),
                     fmt(max(need(fast, k, "func_FF")["late"] for k in keys))])
    out += block("arrival", list_table(
        f"Clock arrival in ``func``, ps (``make flat-timing``, {label})", (36, 16, 16, 16, 16),
        ["Clock pins", "SS, earliest", "SS, latest", "FF, earliest", "FF, latest"], rows))

    # Clock limits in func at SS and FF
    slow, fast = data["func_SS"]["limits"], data["func_FF"]["limits"]

    def spread(table, names, run):
        values = [need(table, n, run) for n in names]
        low, high = min(v[0] for v in values), max(v[0] for v in values)
        state = "over" if any(v[2] == "over" for v in values) else "within"
        text = fmt(high) if low == high else f"{fmt(low)} to {fmt(high)}"
        return text + (" (over)" if state == "over" else "")

    rows = []
    insertion = need(slow, "insertion delay, clk", "func_SS")
    rows.append(["Insertion delay, SS", fmt(insertion[1]), "late arrival at any register of either level",
                 fmt(insertion[0]) + (" (over)" if insertion[2] == "over" else ""), ""])
    for title, names, measured in (
            ("Skew within the top", ["skew within top, clk"], "spread of late arrival over the top's registers"),
            ("Skew within each bank", [f"skew within {b}, clk" for b in BANKS],
             "spread of late arrival over the bank's registers"),
            ("Skew across levels", [f"skew top to {b}, clk" for b in BANKS],
             "the larger of the top's latest arrival less a bank's earliest, and the reverse")):
        limit = {need(slow, n, "func_SS")[1] for n in names}
        if len(limit) != 1:
            raise ReportError(f"func_SS: limits of {title} differ: {sorted(limit)}")
        rows.append([title, fmt(limit.pop()), measured, spread(slow, names, "func_SS"),
                     spread(fast, names, "func_FF")])
    out += block("limits", list_table(
        f"Clock limits and measured values in ``func``, ps (``make flat-timing``, {label})", (26, 8, 36, 15, 15),
        ["Limit", "ps", "Measured as", "SS", "FF"], rows))

    # Verdict and slack of each run
    rows = [[f"``{run.split('_')[0]}`` at {run.split('_')[1]}", data[run]["verdict"],
             fmt(data[run]["slack"]["setup"]), fmt(data[run]["slack"]["hold"])] for run in RUNS]
    out += block("verdicts", list_table(
        f"Flat timing of both levels (``make flat-timing``, {label})", (34, 22, 22, 22),
        ["Mode and corner", "Verdict", "Worst setup slack, ps", "Worst hold slack, ps"], rows))

    with open(output, "w") as handle:
        handle.write("\n".join(out))
    print(f"flat_timing_tables: wrote {output} from {reports}")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except (ReportError, OSError) as error:
        print(f"flat_timing_tables: ERROR: {error}", file=sys.stderr)
        sys.exit(1)
