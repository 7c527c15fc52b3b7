Release 1.1 ECO
===============

The files of the release 1.1 ECO, kept as they were at commit 8ee45ac, where
they run. Release 1.2 is a new layout of the sources, which hold the 1.1
function, so no build of the current tree uses them, and neither the Makefile
nor CI names this folder.

At commit 8ee45ac they sit at these paths, and that commit's Makefile
(section "Release 1.1 ECO", targets ``eco1``, ``eco1-signoff`` and
``eco1-checks``) applies the patches to a copy of the 1.0 sources, synthesizes
the copy and patches the rebuilt 1.0 routed database with ``flow/eco/``:

============================  ================================================
file here                     path at 8ee45ac
============================  ================================================
``rtl.patch``                 ``eco/overflow_clear/rtl.patch``
``tb.patch``                  ``eco/overflow_clear/tb.patch``
``bench_runs.txt``            ``eco/overflow_clear/bench_runs.txt``
``faults/clear_wins.patch``   ``eco/overflow_clear/faults/clear_wins.patch``
``eco_design.py``             ``scripts/eco_design.py``
``whittling_chn_eco1.toml``   ``signoff/whittling_chn_eco1.toml``
============================  ================================================

The planted fault lives on in ``tests/faults/clear_wins.patch``, against the
current sources. The run and its figures are in ``runs/eco1_record.rst``.
