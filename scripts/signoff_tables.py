#!/usr/bin/env python3
"""Write the sign-off tables of the documents from the report.json of each level's signoff run.

Usage: signoff_tables.py BANK_REPORT TOP_REPORT RUN_LABEL OUTPUT

BANK_REPORT and TOP_REPORT are the report.json files that 'signoff run' writes into its --out folder
(build/signoff/btb_bank and build/signoff/btb_top in make signoff). RUN_LABEL names the run that made
them, as the tables' captions give it. OUTPUT is a reStructuredText fragment. Each table in it lies
between '.. table-begin: NAME' and '.. table-end: NAME' comments, so that a document includes one table
with the include directive's start-after and end-before options.

Tables: 'verdicts' (each level's verdict and its checks by status), 'checks' (every check of both
levels with its status, and the items that did not pass) and 'figures' (the figures listed in FIGURES,
from the report's figures and each check's).

The script stops with an error on a file it cannot read, on a report without a verdict or checks, on a
partial report (a run with --only or --early), and on a figure of FIGURES that neither level reports.
It never writes a table with a gap in it.
"""

import json
import sys

LEVELS = ("btb_bank", "btb_top")
# Figures of the 'figures' table: report key, row title, scale to the printed unit, format
FIGURES = (
    ("setup_slack_ns", "Setup slack at SS, ps", 1000.0, "{:+.1f}"),
    ("hold_slack_ns", "Hold slack at FF, ps", 1000.0, "{:+.1f}"),
    ("ir_drop_pct", "Static drop, worst rail, %", 1.0, "{:.2f}"),
    ("power_mw", "Power at TT, workload activity, mW", 1.0, "{:.1f}"),
    ("clock_latency_ns", "Mean clock arrival at the registers, SS, ps", 1000.0, "{:.1f}"),
    ("clock_skew_ns", "Clock skew as sign-off reports it, ps", 1000.0, "{:.1f}"),
    ("port_skew_ns", "Port registers from the mean arrival, worst corner, ps", 1000.0, "{:.1f}"),
    ("clock_slew_ps", "Clock slew at TT, ps", 1.0, "{:.1f}"),
    ("drc_violations", "DRC markers judged", 1.0, "{:,.0f}"),
    ("router_violations", "Routing violations", 1.0, "{:,.0f}"),
    ("synth_cells", "Cells at synthesis", 1.0, "{:,.0f}"),
    ("cell_area_um2", "Cell area, um2", 1.0, "{:,.1f}"),
    ("die_area_um2", "Die area, um2", 1.0, "{:,.1f}"),
    ("wire_length_um", "Wire length, um", 1.0, "{:,.0f}"),
    ("lines_percent", "Line coverage, %", 1.0, "{:.0f}"),
    ("branches_percent", "Branch coverage, %", 1.0, "{:.0f}"),
    ("mutants_percent", "Mutants caught, all, %", 1.0, "{:.0f}"),
    ("control_mutants_percent", "Mutants caught, control, %", 1.0, "{:.0f}"),
)


class ReportError(Exception):
    pass


def load(path, level):
    try:
        with open(path, encoding="utf-8") as handle:
            report = json.load(handle)
    except (OSError, ValueError) as err:
        raise ReportError(f"cannot read {path}: {err}")
    for key in ("verdict", "checks", "figures"):
        if key not in report:
            raise ReportError(f"{path}: no '{key}'")
    if report.get("name") != level:
        raise ReportError(f"{path}: report of '{report.get('name')}', expected '{level}'")
    if report["verdict"] == "PARTIAL" or report.get("not_run"):
        raise ReportError(f"{path}: a partial run ({report['verdict']}), which leaves checks out")
    if not isinstance(report["checks"], dict) or not report["checks"]:
        raise ReportError(f"{path}: no checks")
    for name, check in report["checks"].items():
        if "status" not in check or "items" not in check:
            raise ReportError(f"{path}: check '{name}' has no status or items")
    figures = dict(report["figures"])
    for name, check in report["checks"].items():
        for key, entry in check.get("figures", {}).items():
            value = entry.get("value") if isinstance(entry, dict) else entry
            if key in figures and figures[key] != value:
                raise ReportError(f"{path}: figure {key} is {figures[key]} in the report and {value} in check {name}")
            figures[key] = value
    report["all_figures"] = figures
    return report


def table(name, caption, widths, header, rows):
    out = [f".. table-begin: {name}", "", f".. list-table:: {caption}", "   :header-rows: 1",
           "   :widths: " + " ".join(str(w) for w in widths), ""]
    for row in [header] + rows:
        for i, cell in enumerate(row):
            if "\n" in cell:
                raise ReportError(f"table {name}: a cell spans lines: {cell!r}")
            out.append(("   * - " if i == 0 else "     - ") + cell if cell else ("   * -" if i == 0 else "     -"))
    out += ["", f".. table-end: {name}", ""]
    return out


def status_counts(report):
    counts = {}
    for check in report["checks"].values():
        counts[check["status"]] = counts.get(check["status"], 0) + 1
    return counts


def rst_text(text):
    return text.replace("\\", "\\\\").replace("*", "\\*").replace("`", "\\`").replace("|", "\\|")


def main(argv):
    if len(argv) != 5:
        raise ReportError("usage: signoff_tables.py BANK_REPORT TOP_REPORT RUN_LABEL OUTPUT")
    reports = {level: load(path, level) for level, path in zip(LEVELS, argv[1:3])}
    label, output = argv[3], argv[4]
    out = [f".. Generated by scripts/signoff_tables.py from the report.json of each level's signoff run, {label}.",
           "   Do not edit: run make signoff-tables again.", ""]

    rows = []
    for level in LEVELS:
        report = reports[level]
        counts = status_counts(report)
        verdict = report["verdict"]
        if not verdict.startswith("SIGNOFF"):
            verdict = "SIGNOFF " + verdict
        rows.append([f"``{level}``", verdict, str(len(report["checks"])),
                     ", ".join(f"{n} {s}" for s, n in sorted(counts.items()))])
    out += table("verdicts", f"Sign-off verdicts (``signoff run``, {label})", (20, 24, 12, 44),
                 ["Level", "Verdict", "Checks", "By status"], rows)

    names = []
    for level in LEVELS:
        for name in reports[level]["checks"]:
            if name not in names:
                names.append(name)
    rows = []
    for name in names:
        row = [name]
        notes = []
        for level in LEVELS:
            check = reports[level]["checks"].get(name)
            if check is None:
                row.append("not in the configuration")
                continue
            row.append(check["status"])
            for item in check["items"]:
                if item.get("status") not in ("pass", "n/a"):
                    notes.append(f"{level}: {item.get('name', '?')}: {rst_text(item.get('text', '').strip())}")
        row.append("; ".join(notes))
        rows.append(row)
    out += table("checks", f"Sign-off checks (``signoff run``, {label})", (14, 12, 12, 62),
                 ["Check", "``btb_bank``", "``btb_top``", "Items that did not pass"], rows)

    rows = []
    for key, title, scale, fmt in FIGURES:
        row = [title]
        found = False
        for level in LEVELS:
            value = reports[level]["all_figures"].get(key)
            if value is None:
                row.append("not reported")
            else:
                if not isinstance(value, (int, float)):
                    raise ReportError(f"{level}: figure {key} is not a number: {value!r}")
                row.append(fmt.format(value * scale))
                found = True
        if not found:
            raise ReportError(f"neither report gives the figure '{key}'")
        rows.append(row)
    out += table("figures", f"Sign-off figures (``signoff run``, {label})", (40, 30, 30),
                 ["Figure", "``btb_bank``", "``btb_top``"], rows)

    with open(output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(out))
    print(f"signoff_tables: wrote {output}")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except ReportError as error:
        print(f"signoff_tables: ERROR: {error}", file=sys.stderr)
        sys.exit(1)
