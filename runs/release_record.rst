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
rebuild_4  3ca427b,   the ECO stopped on a misread pin name before sign-off,
           9265895    so the release run did not start; after the fix the
                      ECO and sign-off ran again in the same build (below)
=========  =========  ======================================================

Release run on rebuild_4
------------------------

The build's stages up to routing come from commit 3ca427b; commit 9265895
changes only ``flow/eco.tcl``, so its ECO, final stage, views and sign-off
ran in the same build, each stage before the ECO keeping its database because
its inputs are the same by content. The ECO's router ran on 14 threads.
