Release runs
============

Release 1.0 is made by ``make signoff`` from a clean clone of the release
commit with an empty build folder, and ``signoff run
signoff/whittling_chn.toml --release`` on the same build, started as soon as
make's own sign-off run begins (``-j 5``, into ``build/signoff/release``).
Both must pass, with every own check that ``make signoff`` runs after the
sign-off command. Figures rest on the typical-only SRAM views, so the timing
and IR drop figures are estimates.

=========  =========  ======================================================
run        commit     outcome
=========  =========  ======================================================
rebuild_2  a64b1bb    ``slack`` failed in both runs on hold in shift, -46.2
                      ps at FF at ``scan_in[14]``'s first flop; every other
                      group that reported passed; the verdict lines were lost
                      with the machine (``closure_record.rst``)
rebuild_4  3ca427b,   the ECO's routing met DRT-1231 on the same pin in both
           9265895    ECO runs: the first retry misread the pin name, the
                      second started the routing over, which could not end
                      in the session, so the release run did not start
                      (below)
=========  =========  ======================================================

Release run on rebuild_4
------------------------

The build's stages up to routing come from commit 3ca427b; commit 9265895
changes only ``flow/eco.tcl``, so the ECO ran again in the same build, each
stage before it keeping its database because its inputs are the same by
content. The ECO's routing on 14 threads stopped again with DRT-1231 in its
third iteration, and its retry started the routing over, so it could not end
with the final stage and sign-off within the session and was stopped. The
release run, set to start with make's own sign-off run, therefore did not
start: release 1.0 has no verdict from ``rebuild_4``.

The routed database was then signed off without the ECO (run
``rebuild_4_noeco``, ``closure_record.rst``): every group passed, and
``slack`` failed only on the pending row, which is now removed. That run
passed over a stage by hand, so it is not a release run.
