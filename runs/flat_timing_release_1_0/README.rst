Flat timing reports of release 1.0
===================================

These files are written by ``make flat-timing`` (``scripts/flat_timing.sh`` and ``scripts/flat_timing.tcl``) and
committed as they came out. They time both levels flat in ``sta`` from the final netlists and sign-off's SS and FF
parasitics of the release run (runs/btb_signoff_release.rst: make signoff of e02acd2, the top's ECO variant of 68bd26f),
with each bank's SPEF read for its instance. Each mode and corner has a summary, the worst
setup and hold paths, and a one-line verdict.
