Runs
====

Each row is one run of the flow or of the sign-off checks that decided
something. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 3%
setup uncertainty, ideal clocks and wires estimated from placement, unless the
row says otherwise. Hold at the fast corner before the clock tree is not yet
repaired and is listed for reference. Figures rest on the typical-only SRAM
views, with a 10% derate on the macros, so they are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS dsp / pkt (ps)
     - TNS dsp (ps)
     - hold, fast (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - taps_trial
     - 22c6acf
     - synthesis, TAPS 3, 4, 5
     -
     -
     -
     -
     -
     - 8,203 / 8,473 / 8,468
   * - place_taps4
     - before 22c6acf
     - placement, TAPS 4
     - -5.9 / +35.3
     - -112.8
     - -15.7 / -15.5
     - not routed
     - not routed
     - 9,400 (about)
   * - place_main
     - 67c0820
     - placement, TAPS 3
     - -5.8 (func), -14.5 (capture) / +28.0
     - -84.5 (func), -436.0 (capture)
     - -16.3 / -15.7
     - not routed
     - not routed
     - 9,381
   * - ci_clone
     - ec2e718
     - placement, from a clean clone
     - as place_main
     - as place_main
     - as place_main
     - not routed
     - not routed
     - 9,381
   * - place_clean
     - b982991
     - placement, from a clean clone
     - -6.0 (func, capture) / +18.6
     - -35.6
     - -16.2 / -15.3
     - not routed
     - not routed
     - 9,381
   * - cts_1
     - 1f77f8b
     - clock tree and repair; global route; detailed route stopped
     - func met but 33 scan-port paths (-3.7 ns)
     -
     - shift -31.7 at FF, capture -2.6, func +9.7
     - 0
     - 969 after 3 iterations, stopped
     - 10,436
   * - mutants_1
     - 26fd038
     - sign-off mutants and coverage: 25 of 30, 17 of 20
     -
     -
     -
     -
     -
     -
   * - mutants_2
     - b982991
     - sign-off mutants and coverage: 27 of 30, 19 of 20
     -
     -
     -
     -
     -
     -
   * - cts_2
     - c4e92cd
     - from synthesis: scan, balanced trees, repair in func, shift and capture
     - +0.1 / +0.5 (func and capture)
     - 0
     - +10.0 (func), +9.1 (shift), +3.6 (capture)
     - not routed
     - not routed
     - 10,474
   * - route_2
     - a19f974
     - global route and repair, detailed route, fill, GDS
     - -1.0 / +0.4 (func, global routes)
     - -2.7
     - +5.1 (func)
     - 0
     - 0 (router), 0 antenna
     - about 10,480
   * - signoff_1
     - 695d77b
     - whole sign-off run on route_2's final database, SS, TT and FF, extracted wires
     - +8.4 (worst setup, every mode)
     - 0
     - +1.2 (worst hold, every mode)
     - 0
     - routing and DRC markers from dropped router patches, IR drop 6.18%
     - 10,495
   * - eco_1
     - 9bd29ec, 0c7c811
     - route_2 resumed with its patches, ECO, top grid, final
     - +8.4 / +8.9 (func, extracted)
     - 0
     - +2.0 / +4.6 (func)
     - 0
     - router's own: 1,729 markers (1,149 M1, 585 M2 spacing); 0 antenna
     -
   * - signoff_2
     - 0c7c811
     - whole sign-off run on eco_1's final database
     - +8.5 (worst setup, every mode)
     - 0
     - +1.7 (worst hold, every mode)
     - 0
     - routing, drc and lvs pass; IR drop 2.82% / 2.20%
     - 10,492
   * - signoff_3
     - 0c7c811
     - as signoff_2, with signoff/pending brought up to date
     - +8.5 (func and capture, SS)
     - 0
     - +1.7 (shift, FF)
     - 0
     - every group passes but clocks (``tree/*``, open)
     - 10,492
   * - tree_trial
     - 94db145 (before)
     - tree stage of the closure fixes on the old scan database
     - -61.5 / -10.4 before repair (was -155.7 / -22.6)
     - -5,063 (was -9,327)
     - -45.4 / -48.2 before repair
     - not routed
     - not routed
     - not reported
   * - rebuild_1
     - f040b68
     - ``make signoff`` from a clean clone to GDS and views; whole sign-off run,
       SS, TT and FF, extracted wires
     - setup met in every mode (func +12.9 / +30.0 in the route stage's report)
     - 0
     - -5.0 (shift, FF, 2 endpoints); func and capture met
     - 0
     - 0 (router), 0 antenna; routing, drc and lvs pass; IR drop 2.83% / 2.21%
     - 10,219 (standard cells after repair)
   * - rebuild_2
     - a64b1bb
     - ``make signoff`` from a clean clone, shift repair at 20 ps of hold
       margin, and ``signoff run --release`` on the same build
     - setup met in func (+8.6 / +29.4 in the route stage's report)
     - 0
     - -46.2 (shift, FF, 4 endpoints), -27.0 (shift, SS); func met
       (+7.5 / +10.6 in the route stage's report)
     - 0
     - 0 (router), 0 antenna; routing, drc and lvs pass; verdict lines lost
       with the machine (``closure_record.rst``)
     - 10,892 (standard cells after repair)
   * - rebuild_3
     - ae2d5f8
     - ``make signoff`` from a clean clone, stopped in the ECO's detailed
       routing, before sign-off
     - setup met in func (+12.9 / +30.0 in the route stage's report, as
       rebuild_1)
     - 0
     - shift -13.5 on the ECO's extraction, +5.3 after its hold step (15
       buffers, not routed); func +2.3 / +4.8 in the route stage's report
     - 0
     - 0 (router), as rebuild_1; the ECO's routing left 1,632 after its first
       iteration and was stopped
     - 10,219 (standard cells after repair)
   * - rebuild_4
     - 3ca427b
     - ``make signoff`` from a clean clone, shift repair with 40 ps more hold
       margin at the scan inputs, and ``signoff run --release`` on the same
       build
     - setup met in func (+15.2 / +29.4 in the route stage's report)
     - 0
     - shift -6.3 at FF on the ECO's extraction (``dsp_rst_n`` removal), no
       scan input among the worst; func +2.4 / +5.0 in the route stage's
       report
     - 0
     - 0 (router); the ECO's routing of 11 hold buffers left 1,607 after its
       first iteration and stopped on DRT-1231 twice (``closure_record.rst``)
     - 10,221 (67,084 standard cells after repair)
   * - rebuild_4_noeco
     - 9265895 (stages to routing from 3ca427b)
     - ``rebuild_4``'s routed database through final, views and a whole
       sign-off run, the ECO passed over by hand; not a release
     - setup met in every mode, worst +15.2 (func and capture, SS)
     - 0
     - met in every mode and corner, worst +2.9 (FF); ``dsp_rst_n`` removal
       +3.7 in shift at FF
     - 0
     - 0 (router), 0 antenna; routing, drc and lvs pass; IR drop 2.83% /
       2.21%; ``slack`` failed only on the pending row
     - 67,181 standard cells in the final database
   * - rebuild_5
     - e2c2624
     - ``make signoff`` from a clean clone, 40 ps of extra shift hold margin at
       the reset inputs as well, the ECO's margin 0 ps; then ``signoff run
       --release`` on the same build
     - setup met in every mode, worst +7.4 (func and capture, SS)
     - 0
     - met in every mode and corner, worst +3.1 (FF); ``dsp_rst_n`` removal
       +41.5 in shift at FF; the ECO had nothing to change
     - 0
     - 0 (router), 0 antenna; routing, drc and lvs pass; IR drop 2.83% /
       2.21%; ``SIGNOFF PASS``, 29 passed, and 8 own checks pass
     - 10,232 (67,200 standard cells in the final database)
   * - rebuild_6
     - 75d8f03 (flow files of e2c2624)
     - ``make signoff`` from a clean clone on a new machine, ``ECO_THREADS=14``
     - setup met in every mode, worst +7.4 (func and capture, SS)
     - 0
     - met in every mode and corner, worst +3.1 (FF); the ECO had nothing to
       change
     - 0
     - 0 (router); ``SIGNOFF PASS``, 29 passed, and 8 own checks pass; its
       recorded figures equal ``rebuild_5``'s
     - 10,232
   * - eco_trial_2
     - 6b8cfba
     - the ECO on ``rebuild_6``'s routed database in a scratch folder, hold
       margin 5 ps, 6 threads; then the final stage and ``signoff run --only
       routing,drc,lvs,slack,clocks,electrical``
     - setup met in every mode, worst +7.4 (func and capture, SS)
     - 0
     - met in every mode and corner, worst +6.4 (FF); 9 hold buffers added
     - 0
     - 0 (router, after 4 incremental steps: 54, 11, 6, 0); 0 antenna; the six
       checks pass
     - 10,232 and 9 hold buffers
   * - rebuild_7
     - 5122145
     - ``make signoff`` from a clean clone, the ECO routing only its changed
       nets with a hold margin of 5 ps
     - setup met in every mode, worst +7.4 (func and capture, SS)
     - 0
     - met in every mode and corner, worst +6.4 (FF); the ECO added 9 hold
       buffers
     - 0
     - 0 (router, and in the ECO's 4 steps: 54, 11, 6, 0), 0 antenna;
       ``SIGNOFF PASS``, 29 passed, and 8 own checks pass
     - 10,233 (67,209 standard cells in the final database)
   * - eco1_trial
     - 7a6a3e9
     - the release 1.1 ECO on ``rebuild_7``'s final database: 41 changed
       register inputs, 200 cells added, 85 removed, 289 nets routed
     - setup unchanged in every mode, worst +7.4 (func and capture, SS)
     - 0
     - unchanged, worst +6.4 (FF)
     - 0
     - 0 (the patch's routing: 890, 33, 4, 8, 8, 6, 2, 0 by step), 0
       antenna; sign-off passed every group but ``frozen`` (85 removed
       gates, then listed) and ``record``
     - 10,241
   * - rebuild_9
     - 8ee45ac
     - ``make signoff`` from a clean clone: 1.0 to GDS, then 1.0's sign-off
       beside the 1.1 ECO and its sign-off
     - setup met in every mode, worst +7.4 (func and capture, SS), in 1.0
       and 1.1
     - 0
     - met in every mode and corner, worst +6.4 (FF), in 1.0 and 1.1
     - 0
     - 0 (1.0's ECO: 54, 11, 6, 0 by step; the 1.1 patch: 890, 33, 4, 8, 8,
       6, 2, 0), 0 antenna; ``SIGNOFF PASS`` for both configurations, and
       every own check passes
     - 10,241 (67,324 standard cells in the 1.1 database)
   * - recovery trials A to H
     - before 3ac4a7a
     - the tree and repair stages on ``rebuild_10``'s placement, each trial
       a change of the hold cell, the leaves, the chain order or the SRAM
       clocks (``recovery_record.rst``)
     - +0.2 / +7.6 (A), 0.0 / +9.4 (D), estimated
     - 0
     - +10.0 (the repair's margin)
     - not routed
     - not routed
     - 9,777 (A), 9,732 (D); hold buffers 1,859 and 1,857 against 4,751
   * - rebuild_10
     - e1e6b74
     - ``make signoff`` from a clean clone: the baseline, release 1.1 folded
       into the sources with 1.1's flow
     - setup met, worst +11.2 (func and capture, SS); shift 0.0 at SS and TT
       (the shift latch's borrowing)
     - 0
     - met, worst +5.5 (FF)
     - 0
     - 0; ``SIGNOFF PASS`` (29 passed); the views' read-back failed on
       ``scan_en`` in shift at SS
     - 10,212 (66,954 standard cells, 4,820 hold buffers, 98.31 mW)
   * - rebuild_11
     - 3ac4a7a
     - ``make signoff`` from a clean clone: the first recovery run
     - met, worst +9.8 (func and capture, SS); shift 0.0 at SS
     - 0
     - shift -26.7 (FF, ``scan_en``), func and capture +1.0 (FF)
     - 0
     - one net open after the routed ECO; ``SIGNOFF FAIL`` (routing, lvs,
       parasitics, slack, clocks, goals, faults)
     - 9,725 (61,616 standard cells, 1,613 hold buffers, 90.50 mW)
   * - rebuild_12
     - edee710
     - from the tree stage on ``rebuild_11``'s placement: the second
       recovery run, stopped in the routed ECO
     - routed, flow's extraction: +14.9 (dsp), +5.3 (pkt) at SS
     - 0
     - +0.5 (FF, flow's extraction, before the ECO)
     - 0
     - the ECO left 52 of its hold buffers' nets without wires and stopped
     - 9,761 at ``4_cts`` (1,885 hold buffers routed)
   * - rebuild_13
     - f44439a
     - ``make signoff`` from a clean clone: the third recovery run
     - sign-off: +5.3 (func, SS; goal +7.4), -9.7 (capture, SS, ``pps``)
     - 0 (func)
     - met, worst +10.0 (FF)
     - 0
     - 0; ``SIGNOFF FAIL`` (slack, clocks: 65.7 ps of clock slew at TT,
       goals); every own check passed
     - 9,805 (62,334 placed cells, 1,934 hold buffers, 91.00 mW)
   * - rebuild_14
     - e965b48, then 626ad81 from the ECO on
     - ``make signoff`` from a clean clone: the fourth recovery run
     - routed, flow's extraction: +15.3 (dsp), +20.8 (pkt) at SS; sign-off
       after the ECO: -33.3 (func and capture, SS)
     - -330 (func, sign-off)
     - met, worst +9.9 (FF)
     - 0
     - 0; ``SIGNOFF FAIL`` (slack, goals): two hold buffers of the ECO's
       second shift session on a functional path
     - 9,814 (62,437 placed cells, 1,996 hold buffers, 91.04 mW)
   * - rebuild_15
     - 3fc386c
     - ``make signoff`` from a clean clone with the register bridge and
       packet pool mends, stopped after the route stage
     - tree stage -13.7 (dsp); global routes, repaired: -32.5 (dsp,
       ``u_fft.u_stage4.line_q``, launched by an LVT scan flop), +20.5
       (pkt); routed, flow's extraction: -3.3 / +70.9
     - -95.6 (global routes)
     - -0.6 (FF, flow's extraction, before the ECO)
     - 0
     - 0 (route stage)
     -
   * - rebuild_16
     - 494a538, then d523b40 and 511f909 from global routing on
     - ``make signoff`` from a clean clone, stopped in the routed ECO
     - tree stage +0.1 (dsp); global routes, repaired: -13.5 / +10.1;
       routed, flow's extraction: +10.7 / +26.6
     - -24.6 (global routes)
     - +0.8 (FF, flow's extraction, before the ECO)
     - 0
     - 0 (route stage); the ECO's routing left 14 markers after its nine
       steps and the stage stopped
     -
   * - rebuild_17
     - 9326cfc, then 22aee6e, b2cb62b, 03a3ba3 and 2eba522 from the ECO on
     - ``make signoff`` from a clean clone; routed database equal to
       ``rebuild_16``'s; ECO routed in sessions of their own; ECO and
       sign-off run three times
     - routed, flow's extraction: +10.7 / +26.6; after the ECO +17.3 / +34.7;
       sign-off: ``slack`` 78 of 78 items passed, +17.3 (func and capture)
     - 0
     - sign-off: met, worst +10.0 (FF)
     - 0
     - 0; ``clocks`` failed: 93.3 ps of clock slew at TT on a split leaf;
       with 03a3ba3: 101.0 ps at ``u_pfb.coef_c[46]``; with 2eba522:
       ``SIGNOFF PASS whittling_chn: 29 passed``, own check
       ``check-views`` failed (``smp_sync`` hold through the model)
     - 9,700 (61,375 standard cells, 1,881 hold buffers, 90.29 mW)
   * - rebuild_18
     - 2eba522, then bd6cd11 from the ECO on
     - ``make signoff`` from a clean clone with an empty build folder,
       release 1.2 (``release_record.rst``)
     - routed, flow's extraction: +10.7 / +26.6; after the ECO +17.3 / +34.7;
       sign-off: +17.3 (func and capture), ``slack`` 78 of 78 items
     - 0
     - sign-off: met, worst +10.0 (FF)
     - 0
     - 0; ``SIGNOFF PASS whittling_chn: 29 passed`` and all 10 own checks
       (rc 0); ``--release``: ``SIGNOFF PASS whittling_chn: 30 passed``
     - 9,700 (61,375 standard cells, 1,881 hold buffers, 90.29 mW); final
       DEF and netlist equal to ``rebuild_17``'s

Records
-------

``taps_record.rst``
   The trial synthesis that set TAPS to 3.

``place_record.rst``
   The first placements, the paths that repair closed, and what is left.

``cts_record.rst``
   Scan chains, clock trees, and the first routing attempt.

``tree_record.rst``
   Balanced clock trees, repair in every mode, repair at global route, and the
   second detailed routing attempt.

``eco_record.rst``
   The first whole sign-off run, its misses and their causes, and the ECO and
   top grid on the routed database that fixed them.

``bench_record.rst``
   The bench's first full run on the RTL, the FIFO fault it found, and the
   mutant runs.

``closure_record.rst``
   Each miss of the first pass fixed in the stage that causes it, the trials
   behind the fixes, and the rebuild from a clean clone.

``release_record.rst``
   The release runs: how each is made, and what each gave.

``eco1_record.rst``
   The release 1.1 ECO: how the patch is found and made on the routed
   database, its trials, and the hold views of the hand-off.

``recovery_record.rst``
   Release 1.2: where release 1.1's hold buffers came from, the trials of the
   recovery at the tree and repair stages, the baseline run of the folded
   sources and the recovery's full runs.
