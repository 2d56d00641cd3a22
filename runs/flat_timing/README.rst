Flat timing reports of the port repairs run
============================================

These files are written by ``make flat-timing`` (``scripts/flat_timing.sh`` and ``scripts/flat_timing.tcl``) and
committed as they came out. They time both levels flat in ``sta`` from the final netlists and sign-off's SS and FF
parasitics of the port repairs run (run record "Port repairs: new layout and make signoff": one ``make signoff`` of
7dedaa0 from a fresh clone, the top's ECO variant), with each bank's SPEF read for its instance. Each mode and corner
has a summary, the worst setup and hold paths, and a one-line verdict. The reports of release 1.1 are in
``runs/flat_timing_release_1_1`` and those of release 1.0 in ``runs/flat_timing_release_1_0``.
