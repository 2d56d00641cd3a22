Flat timing reports of the equalized clock tree
===============================================

These files are written by ``make flat-timing`` and committed as they came out, from the run of the run record "Clock
tree equalized before routing": the top's ECO variant on the layout of f111549 (stages through placement and the bank
kept from the release run by content) and the bank's sign-off exports of the release run. The reports of release 1.0
stay in ``runs/flat_timing_release_1_0``, those of release 1.1 in ``runs/flat_timing``. Each mode and corner has a summary, the worst setup and hold paths, and a one-line verdict.
