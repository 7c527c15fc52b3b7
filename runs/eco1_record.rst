Release 1.1 ECO: FIFO_OVERFLOW cleared by a write
=================================================

Release 1.1 makes DSP_STATUS bit 6, FIFO_OVERFLOW, write-1-to-clear, with an
overflow in the same dsp cycle winning over the clear (``doc/interface.rst``,
``doc/plan.rst``, section Overflow). It is made as an ECO on the frozen 1.0
design. The RTL and bench changes are patches in ``eco/overflow_clear/``, which
make applies to a copy of the sources in ``build/whittling_chn_eco1/src``. The
layout change is a script on the rebuilt 1.0 routed database, and the ECO has
its own sign-off configuration, ``signoff/whittling_chn_eco1.toml``. Figures
rest on the typical-only SRAM views, so the timing figures are estimates.

How the ECO is made
-------------------

``make eco1`` runs these steps from the rebuilt 1.0 database:

=========================  ====================================================
step                       what it does
=========================  ====================================================
``eco-synth``              synthesizes the patched copy with ``flow/synth.tcl``
``flow/eco/cones.py``      cuts both synthesized netlists at their registers,
                           macros and clock gates, builds a miter with one
                           comparison for each register input and output
                           port, sweeps it with ABC's ``fraig -C 100000`` and
                           takes the cones of every comparison left unproved
``flow/eco/logic.tcl``     copies those cones into ``6_final.odb`` by register
                           name, moves each changed register input to its new
                           cone, removes the old gates left driving nothing,
                           legalizes the new cells with every other cell
                           locked, and routes only the changed nets
``flow/eco.tcl``           the flow's own ECO stage on the patched database
                           (hold margin, clock slew), unchanged
``flow/final.tcl``         fill, DEF, netlist and GDS, unchanged
=========================  ====================================================

The patch
---------

The comparison found 41 of 12,318 register inputs and output ports changed,
each as the RTL change predicts:

======================================  =======  ==========================================
register (netlist name)                 inputs   why it changed
======================================  =======  ==========================================
``fifo_overflow``                       1        the clear
``dsp_tgt_err``                         1        a write to DSP_STATUS is no longer refused
``coef_wdata[63:32]`` (``upper_word``)  32       an accepted DSP_STATUS write now loads
                                                 the memory word's upper half, as every
                                                 accepted write does
``coef_waddr[6:0]``                     7        the same for the memory address
                                                 (``memory_address``)
======================================  =======  ==========================================

Their cones in the patched netlist hold 200 cells (55 inverters, 43 AO21, 40
NOR2, 20 buffers and 42 others). No register is added, so the scan chains and
clock trees stay as they are. The old cones left 85 gates driving nothing,
which the script removes.

The comparison took four tries. Yosys's ``equiv_simple`` on the flattened
netlists first failed points that are plainly equal, because flattening names
every cell's pins after the cell, and same-named cells with different
functions were matched. With those names hidden, a point behind a register
was not shared between the two netlists, so nothing behind a register could be
proved. Cut at the registers, the netlists became combinational, but
``equiv_simple`` had proved only about 5,200 points in some 15 minutes, held
up in the multiplier trees, and was stopped. ABC's fraig on the same cut
netlists proved 12,277 of the 12,318 comparisons in 4 seconds. At fraig's default conflict limit four unrelated
packetizer registers stayed undecided, and at 100,000 none did. A comparison
that fraig leaves is taken as changed, so an undecided one can only cost a
cone copied without need, and sign-off's ``equiv`` judges the result.

Routing the changed nets
------------------------

The script routes as the flow's ECO stage does: the clock nets' non-default
rule is held off the routed nets, and the router runs step by step in its
incremental mode, which routes only nets without wires. On the first trial
seven incremental steps ended on two M2 shorts between new nets and routed
neighbours, and the stage stopped as it must::

   eco: routing step {7 -5 8 8 32 16 0.95 3 0}, 2 violations
   Error: logic.tcl, 342 eco: detailed routing left 2 violations after 7 incremental steps

Three steps that rip up the nets named in markers now follow the incremental
ones (``flow/eco/route.tcl``). The second trial ended clean::

   eco: routing step {7 0 3 8 0 8 0.95 3 1}, 890 violations
   eco: routing step {7 -2 3 8 8 8 0.95 3 1}, 33 violations
   eco: routing step {7 -5 3 8 8 8 0.95 3 1}, 4 violations
   eco: routing step {7 0 8 8 32 16 0.95 3 0}, 8 violations
   eco: routing step {7 -1 8 8 32 16 0.95 3 0}, 8 violations
   eco: routing step {7 -3 8 8 32 16 0.95 3 0}, 6 violations
   eco: routing step {7 -5 8 8 32 16 0.95 3 0}, 2 violations
   eco: routing step {7 0 8 8 32 16 0.95 0 0}, 0 violations

The new cells sit within 4.92 um of the mean of their neighbours. The new paths
have at least 90 ps of setup slack at SS in the flow's extraction
(``fifo_overflow``), and the worst slacks of the block did not move.

The flow's ECO stage then found shift hold at 1.7 ps, under its 5 ps margin,
at ``u_dsp_bridge.t_rdata[23]``'s scan enable in its own extraction.
``repair_timing`` changed nothing there, and the stage passed the database
through. Sign-off reads hold in shift at FF as +6.4 ps, as in 1.0.

Stage times in the trial, on this machine: synthesis of the copy 38 s, the
comparison 90 s, the logic patch 830 s (its routing on 14 threads), the flow's
ECO stage 278 s and the final stage 32 s.

Trial sign-off
--------------

``signoff run signoff/whittling_chn_eco1.toml`` on the trial's database
(run ``eco1_trial``, 1,312 s) passed every group but two. ``frozen`` failed on
the 85 removed gates, which its ``placement`` item counts as changes, and
``record`` had no row yet. The removed gates are now listed under the frozen
table's ``except`` with their reason, and ``make signoff`` records the row.

=================  ======  ==========================================
frozen figure      value   goal, from the patch's 200 cells
=================  ======  ==========================================
cells_added        200     at most 250
cells_removed      85      at most 200
cells_resized      0
cells_moved        0       at most 0
nets_rerouted      456     at most 500
=================  ======  ==========================================

``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` kept 0
changes. ``equiv`` proved the patched layout equal to the patched synthesis,
and ``rtl`` to the patched RTL. ``drc`` and ``lvs`` passed. The bench's fault
(``eco/overflow_clear/faults/clear_wins.patch``) was caught. Mutants were
96.7% and 100% on control, and line and branch coverage 99.8% and 99.7%.

Slack in ps, sign-off's extraction, before (1.0, ``rebuild_7``) and after
(``eco1_trial``):

=======  ======  ================  ==============
mode     corner  setup             hold
=======  ======  ================  ==============
func     SS      +7.4 / +7.4       +19.9 / +19.9
func     TT      +161.9 / +162.2   +11.1 / +11.1
func     FF      +219.9 / +219.9   +6.4 / +6.4
shift    SS      +128.7 / +129.8   +19.9 / +19.9
shift    TT      +248.4 / +248.3   +11.1 / +11.1
shift    FF      +314.1 / +314.2   +6.4 / +6.4
capture  SS      +7.4 / +7.4       +19.9 / +19.9
capture  TT      +158.2 / +158.1   +11.1 / +11.1
capture  FF      +216.8 / +216.8   +6.4 / +6.4
=======  ======  ================  ==============

TNS is 0 in every mode and corner before and after.

Release run
-----------

In ``rebuild_9`` (``make signoff`` from a clean clone of 8ee45ac,
``release_record.rst``) the ECO repeated the trial on the rebuilt 1.0
database: the same 41 changed inputs and 200 cells, the same routing steps
(890 violations down to 0), the same frozen figures and the same slacks as in
the table above. ``signoff run signoff/whittling_chn_eco1.toml`` ended
``SIGNOFF PASS whittling_chn_eco1: 30 passed``, and the 1.1 views' read-back
and the ECO's own checks passed. Clock skew and insertion moved by up to 0.5
ps against 1.0 (pkt_clk insertion in capture at SS 329.1 ps against 328.9),
from nets that the marker steps rerouted. Stage times, beside 1.0's sign-off
on the same machine: the comparison 2 min, the logic patch 1,334 s, the
flow's ECO stage 245 s, the final stage 29 s, the sign-off run 1,165 s, and
the views with the own checks 849 s.

Hold views
----------

The 1.0 timing models hold one clock-to-output table for each output arc,
which ``write_timing_model`` builds from the late arrival alone, so hold at the
block's outputs read up to 180.3 ps optimistic through them at SS and 103.7 ps
at FF (``axis_tvalid`` in func). ``make views`` now writes a hold view beside
each model (``whittling_chn_MODE_CORNER_hold.lib``), with each
clock-to-output table moved by the block's early arrival less the late one,
and ``make check-views`` reads the model as the late library and the hold view
as the early one and bounds output hold by the same 45 ps as the other
comparisons (``doc/integration.rst``).

Run ``views_hold_trial``, ``make views`` and ``make check-views`` on
``rebuild_7``'s final database, gave these largest differences of model less
flat block in ps (positive reads optimistic, largest of the three modes):

======  ===========  ==========  ============  =====================
corner  input setup  input hold  output setup  output hold, 1.0 / 1.1
======  ===========  ==========  ============  =====================
ss      +33.8        +38.5       -22.7         +180.3 / +34.0
tt      -30.4        +27.8       -16.1         +131.3 / +21.2
ff      -22.2        +22.6       -12.0         +103.7 / +15.5
======  ===========  ==========  ============  =====================

With the 1.0 models put in as their own hold views, the read-back failed in 8
of the 9 mode and corner sessions, for example::

   FAIL whittling_chn_func_ff: axis_tvalid hold: block 74.2 ps, model 177.9 ps

Capture at FF passed there, because its late-only output hold happens to lie
within 45 ps. ``make views`` took 310 s against 259 s before, and ``make
check-views`` 73 s. The hold view keeps the port load's delay that the model's
tables already hold (about 14 ps on ``axis_tvalid`` at FF), most of the +34.0
ps left at SS, and the arc from ``pkt_rst_n`` to ``axis_tvalid`` in shift and
capture keeps its late delay.

The 1.1 views must keep 1.0's pins. ``make check-eco-pins`` compares the
abstract's pin sections and the pin order file with 1.0's views, and was seen
to fail on a copy of 1.0's views with one pin moved by one track and with two
pins' order swapped (COPY stands for the copy's folder)::

   views: FAIL, the pins of COPY/views/whittling_chn.lef differ from 1.0's
   views: FAIL, COPY/views/whittling_chn_pin_order.txt differs from 1.0's

Not checked
-----------

- Which of the 456 rerouted nets beyond the patch's own 289 the marker steps
  changed was not traced.
- The flow's ECO stage left shift hold at 1.7 ps in its own extraction
  (above), under its 5 ps margin, since ``repair_timing`` made no change.
- The bench's check that a clear met an overflow in one cycle rests on the
  fixed clock periods of its runs and the once-a-frame overflow rule of the
  plan, not on a port that shows the cycle (``runs/bench_record.rst``).
