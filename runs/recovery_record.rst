Release 1.2 recovery record
===========================

Release 1.2 keeps the function of release 1.1 and its outline, pins and pin
order, and recovers hold buffers, cell area and power by changing the clock
trees, the scan chain order and the hold cell. Release 1.1's final database
carries 4,832 hold buffers, all ``BUFx2_ASAP7_75t_R``, which is 7.2% of its
67,324 standard cells. Hold buffers are counted by ``scripts/hold_buffers.tcl``
(``make check-hold-buffers``), which names each buffer by the first class among
the endpoints that it delays: scan, SRAM, crossing, port, functional. Timing
figures rest on the typical-only SRAM views and are estimates.

Hold buffers in release 1.1
---------------------------

The class counts below come from the stage databases of ``rebuild_9`` (1.0's
stages, which 1.1 keeps, and the 1.1 ECO's final database).

.. list-table::
   :header-rows: 1

   * - database
     - scan
     - SRAM
     - crossing
     - port
     - functional
     - total
   * - 4_1_tree
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 4_2_func (func repair)
     - 845
     - 704
     - 0
     - 335
     - 2,272
     - 4,156
   * - 4_3_shift (shift repair)
     - 897
     - 704
     - 12
     - 355
     - 2,840
     - 4,808
   * - 4_cts (capture and func repair)
     - 897
     - 704
     - 12
     - 355
     - 2,841
     - 4,809
   * - 5_1_grt (global-route repair)
     - 909
     - 704
     - 12
     - 355
     - 2,843
     - 4,823
   * - 5_3_eco (routed-database ECO)
     - 912
     - 704
     - 12
     - 355
     - 2,849
     - 4,832
   * - 1.1 6_final
     - 912
     - 708
     - 12
     - 355
     - 2,845
     - 4,832

The classifier stops at the first logic cell, so buffers that sit behind a port
buffer or ahead of a logic cell in front of an SRAM count as functional. Traced
to the worst hold path of each endpoint (func FF, sign-off's parasitics of
1.1), the 2,845 functional buffers are 1,356 behind a port, 1,176 ahead of an
SRAM input behind one logic cell, 304 between registers and 9 unresolved.

Causes
------

SRAM inputs
   Every input of the three SRAM views has a flat 50 ps hold requirement at
   every corner. The tree stage hung each SRAM clock pin on the nearest
   register leaf, so each SRAM was clocked 3 to 21 ps (FF) after its launch
   flops. The 708 SRAM-class buffers and 1,176 of the functional ones (1,884,
   39% of all) sit on SRAM inputs. Setup into the SRAMs has at least 222 ps at
   SS (the FIFO's write data), at least 647 ps at the packet banks and 435 ps
   at the other register files, so an earlier SRAM clock costs no setup that
   matters; it also helps the read paths.

Ports
   Every input has a minimum input delay of 0 ps from the domain's mean clock
   arrival (``constraints/``, unchanged). The capture bus's first stage
   (``cap_in`` to ``u_capture.stage1_q``) takes 1,395 buffers (256 port class,
   1,139 functional), 5.4 a bit, where 24 to 31 ps is needed: each bit's path
   is split around its input buffer, and both parts were repaired. The
   sample inputs (``smp_i``, ``smp_q``) take 252, the register port 260, and
   shift mode binds for all of them (31 ps for ``cap_in``), since those ports
   are timed against ``scan_clk``'s mean there. The shift repair also gives
   ``scan_in`` and the resets 40 ps of its own margin.

Scan chains
   After the leaf-by-leaf restitch 1,630 of 12,100 chain links still joined
   flops on different leaves, and 578 of the 828 scan buffers that could be
   matched to a link sat where the capture flop is clocked later than the
   launch flop. At sign-off the median need on those links is -3 ps, so most
   scan buffers are there for the repair's 10 ps margin.

Register to register
   The 304 buffers between registers sit on FFT delay lines (98, flops 1.2 um
   apart on leaves 23 ps apart) and the frame-tag copies (97), and on bridge
   paths timed on one clock in shift. All of them join flops on different
   leaves.

The clock trees
   The tree builder's defaults made 1,312 leaves of 9 to 10 sinks for 12,142
   sinks, 6 to 7 buffer levels, 1,083 dummy loads (281 of them
   ``BUFx8_ASAP7_75t_SL``) and 383 balance buffers, all SLVT. In sign-off's
   power of 1.1, the tree's buffers take about 12.4 mW of the 30.4 mW that is
   not the SRAMs', and the dummy loads alone 1.2 mW. Small leaves turn most
   links between neighbouring flops into links between leaves.

The hold cell
   The platform's weak-cell pattern in the don't-use list bars the
   ``HB*xp67`` delay cells as well. At FF with 1 fF of load, ``BUFx2`` gives
   14.7 ps in 0.0729 um2, and ``HB4xp67`` 43.2 ps in 0.1021 um2, the delay of
   three ``BUFx2`` in 47% of their area, with the same ratio of SS to FF delay.

Trials at the tree and repair stages
------------------------------------

Each trial runs the tree stage and the four repairs on the placed and stitched
database of the baseline run (``rebuild_10``), on four threads, and is judged
by the hold buffers by class and the estimated slack of ``4_cts``. Power is
an estimate of OpenSTA's in func mode at TT, with placement parasitics and an
input activity of 0.1 (``Clock`` group shown); it only compares the trials.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - hold buffers (scan / SRAM / crossing / port / functional)
     - cell area (um2)
     - clock cells
     - clock power estimate (mW)
     - setup WNS dsp / pkt (ps)
   * - rebuild_10 (flow as in 1.1)
     - none
     - 4,751 (903 / 621 / 11 / 356 / 2,860)
     - 10,200.4
     - 2,952
     - 7.21
     - +0.4 / +3.0
   * - A
     - hold repair may use ``HB*xp67_ASAP7_75t_R``; leaves of up to 30 sinks
       within 60 um and no dummy loads; chains ordered leaf by leaf towards
       earlier leaves
     - 1,859 (519 / 171 / 2 / 352 / 815)
     - 9,777.4
     - 1,022
     - 3.38
     - +0.2 / +7.6
   * - B
     - as A with leaves of up to 20 sinks within 40 um
     - 1,900 (516 / 213 / 2 / 352 / 817)
     - 9,820.2
     - 1,224
     - 3.97
     -
   * - C
     - as A with ``-sink_clustering_buffer BUFx8_ASAP7_75t_SL``
     - the same as A
     - 9,777.4
     -
     -
     -
   * - A with power recovery
     - ``repair_timing -recover_power 100 -setup_margin 10`` on A's ``4_cts``
     - as A
     - 9,752.7
     - 1,022
     - 3.38
     - +0.2 (worst)
   * - D
     - as A with leaves of up to 40 sinks within 80 um
     - 1,857 (485 / 37 / 1 / 356 / 978)
     - 9,732.0
     - 664
     - 2.96
     - 0.0 / +9.4
   * - E
     - as A, with each SRAM clock pin moved by its own buffer to a net higher
       on its leaf's path, no earlier than its domain's earliest register
     - hold repair inserted 1,461 (func), 145 (shift) and 44 (capture)
       against A's 1,620, 239 and 0
     -
     -
     -
     - dsp skew at the tree stage 72.4 ps at SS (A: 64.7)
   * - H
     - as D with the SRAM clocks of E, each buffer placed at the chosen net's
       nearest pin, stepped down a level where the pin came before the bound
     - tree stage only: 13 of 16 SRAM clock pins 25 to 55 ps earlier at SS
     -
     -
     -
     - dsp skew at the tree stage 69.1 ps at SS (D: 64.7)

Trial E hung each SRAM's buffer at the SRAM, so the new wire loaded the upper
net and delayed every leaf below it: dsp skew rose to 72.4 ps, and with D's
larger leaves to 90.7 ps. Trial H puts the buffer next to the chosen net's
nearest pin instead. The packet banks 2 and 3 and the FIFO's read clock stay
on their leaves, because one level up already comes before their domain's
earliest register.

The 1.2 flow takes D's leaves, the hold cells, the chain order, H's SRAM
clocks and the power recovery in the last repair.

``make check-hold-buffers`` runs ``scripts/hold_buffers.tcl`` on the final
database with a bound of 2,400. On release 1.1's final database it printed
``FAIL hold buffers: 4832, bound 2400`` and ended with exit status 1.

The baseline: rebuild_10
------------------------

``make signoff`` from a clean clone of commit e1e6b74 (release 1.1 folded into
the sources, 1.1's flow) with an empty build folder and only ``PATH`` and an
empty ``HOME`` set ran 9,831 s. ``signoff run`` ended ``SIGNOFF PASS
whittling_chn: 29 passed``, so the fold kept every limit of the statement of
work. The make ended with exit status 2, because the views' read-back failed
in shift at SS: ``FAIL whittling_chn_shift_ss: scan_en setup: block 0.0 ps,
model -235.3 ps``. The flat block's 0.0 ps is the clock controllers' shift
latch (``u_dsp_occ.shift_latched``) borrowing 52 ps of its transparent phase
at the end of the scan-enable tree, which the timing model can't represent.
Setup at SS in shift is 0.0 ps for the same reason, against release 1.1's
+129.8 ps, and hold at FF is +5.5 ps, under 1.1's +6.4 ps. All other own
checks passed, and the pins equal release 1.1's.

Hold buffers by class after each stage that adds them:

.. list-table::
   :header-rows: 1

   * - database
     - scan
     - SRAM
     - crossing
     - port
     - functional
     - total
   * - 4_2_func
     - 849
     - 621
     - 0
     - 336
     - 2,440
     - 4,246
   * - 4_3_shift
     - 903
     - 621
     - 11
     - 356
     - 2,859
     - 4,750
   * - 4_cts
     - 903
     - 621
     - 11
     - 356
     - 2,860
     - 4,751
   * - 5_1_grt
     - 956
     - 621
     - 11
     - 356
     - 2,860
     - 4,804
   * - 5_3_eco and 6_final
     - 957
     - 621
     - 11
     - 356
     - 2,875
     - 4,820

Sign-off's figures (power in func mode at TT over the bench's workload; the
SRAMs count their Liberty power and 2 mW each):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (rebuild_9)
     - baseline (rebuild_10)
     - rebuild_11
   * - power_mw
     - 98.50
     - 98.31
     - 90.50
   * - clock_power_mw
     - 12.74
     - 12.48
     - 5.07
   * - sequential_power_mw
     - 11.92
     - 11.92
     - 12.07
   * - combinational_power_mw
     - 5.78
     - 5.86
     - 5.31
   * - macro_power_mw
     - 68.05
     - 68.06
     - 68.06
   * - leakage_power_mw
     - 1.45
     - 1.45
     - 1.40
   * - cell_area_um2
     - 10,240.9
     - 10,211.8
     - 9,725.4
   * - standard cells
     - 67,324
     - 66,954
     - 61,616
   * - hold buffers
     - 4,832
     - 4,820
     - 1,613

``scripts/power_groups.py`` on sign-off's ``power/instances.tsv`` (which holds
the instances' Liberty power, without the SRAMs' 2 mW each):

.. list-table::
   :header-rows: 1

   * - group
     - 1.1 cells
     - 1.1 (mW)
     - baseline cells
     - baseline (mW)
     - rebuild_11 cells
     - rebuild_11 (mW)
   * - SRAMs
     - 10
     - 48.05
     - 10
     - 48.06
     - 10
     - 48.06
   * - clock tree buffers
     - 3,031
     - 12.66
     - 2,952
     - 12.41
     - 677
     - 4.99
   * - flops, latches and clock gates
     - 12,186
     - 11.96
     - 12,186
     - 11.95
     - 12,186
     - 12.10
   * - logic
     - 41,412
     - 2.88
     - 41,455
     - 2.91
     - 41,531
     - 2.92
   * - repair and port buffers
     - 5,863
     - 2.29
     - 5,541
     - 2.30
     - 5,609
     - 2.29
   * - hold buffers
     - 4,832
     - 0.66
     - 4,820
     - 0.69
     - 1,613
     - 0.15

In the baseline the ten SRAMs take the first ten places (6.19 mW each for the
128-word register files down to 2.82 mW for each packet bank), and the next
ten are leaf drivers of the dsp and pkt trees (``BUFx16f_ASAP7_75t_SL``,
0.025 to 0.042 mW each).

Setup and hold slack (ps, sign-off's extraction, 5% OCV; setup / hold):

.. list-table::
   :header-rows: 1

   * - mode
     - run
     - SS
     - TT
     - FF
   * - func
     - rebuild_10
     - +11.2 / +19.2
     - +176.1 / +11.3
     - +227.0 / +5.5
   * - shift
     - rebuild_10
     - 0.0 / +19.1
     - 0.0 / +11.3
     - +119.6 / +5.5
   * - capture
     - rebuild_10
     - +11.2 / +19.1
     - +172.3 / +11.3
     - +223.8 / +5.5
   * - func
     - rebuild_11
     - +9.8 / +27.4
     - +139.2 / +14.7
     - +200.3 / +1.0
   * - shift
     - rebuild_11
     - 0.0 / -17.2
     - +105.1 / -25.6
     - +190.5 / -26.7
   * - capture
     - rebuild_11
     - +9.8 / +27.4
     - +135.0 / +14.7
     - +196.8 / +1.0

Skew and insertion delay in the baseline (``make check-clocks``, ps, SS / FF):
func dsp skew 60.3 / 44.7, pkt 48.0 / 43.9, cfg 2.6 / 2.1, insertion dsp
271.2 / 179.2, pkt 282.7 / 191.8; shift scan_clk skew 74.1 / 52.7; capture
dsp skew 60.3 / 44.7, pkt 50.1 / 43.9, insertion dsp 311.2 / 204.0, pkt 321.9
/ 214.5.

The first recovery run: rebuild_11
----------------------------------

``make signoff`` from a clean clone of commit 3ac4a7a (the flow of trials D
and H) ran to its sign-off, which ended ``SIGNOFF FAIL``: 22 passed, and
routing, lvs, parasitics, slack, clocks, goals and faults failed. The
recovery's own aims held: power 90.50 mW (goal at most 93.5), cell area
9,725.4 um2 (at most 9,900) and 1,613 hold buffers (at most 2,400). Hold
buffers by class (scan / SRAM / crossing / port / functional): 1,282 after the
func repair (480 / 4 / 0 / 334 / 464), 1,594 after the shift repair, 1,597
after the global-route repair and 1,613 after the routed ECO (492 / 4 / 1 /
355 / 761). 1,611 of them are ``HB4xp67_ASAP7_75t_R``, and later repairs sized
two up to ``BUFx3_ASAP7_75t_R`` and ``BUFx4_ASAP7_75t_SL``.

What failed, and its cause:

- One net open (``net12672``, an ``HB4xp67`` that the ECO's capture-mode hold
  session added, to a scan input): the ECO's routing ended with 0 violations
  and left that net without wires. The ECO stage now checks that every
  changed net has wires, routes those without once more, and stops if any
  is still without.
- Hold in shift, -26.7 ps at FF, ``scan_en`` to ``SE`` pins of
  ``u_packetizer.u_pool.queue_entry``: the ECO's slew repair ran after the
  shift session and sized that path's hold buffer from ``BUFx2`` to
  ``BUFx3``. Slew repair and clock leaf sizing now run in a session of their
  own (``flow/eco_drv.tcl``) ahead of the hold sessions.
- Hold at FF +1.0 ps in func and capture, under the goal of +6.4 ps, after the
  ECO's 5 ps margin on its own extraction: the margin is now 10 ps.
- Setup at SS in shift 0.0 ps (goal +7.4 ps): the shift latch's borrowing, as
  in the baseline. The latch now takes ``scan_en`` through a buffer of its own
  placed at the port's buffer.
- Clock slew at TT 88.9 ps on 59 clock pins (limit 60 ps): leaves 80 um
  across. Leaves are now at most 60 um across (trial A's 30 sinks within
  60 um). The SRAM branches' buffers had up to 143 ps, and are now
  ``BUFx16f``.
- Skew: dsp 88.8 ps in func and capture and scan_clk 107.8 ps in shift
  (target 80 ps), from SRAM branches that the routed tree clocked 34 ps ahead
  of the earliest register, and a register on a port path 41.8 ps ahead of
  scan_clk's mean in shift (bar 40 ps). The SRAM branches must now stay 15 ps
  after their domain's earliest register, and the balance window is 55 ps.
- ``make check-clocks`` failed on the database itself, so sign-off's planted
  clock fault could not be judged (``faults`` 8 of 9).

The second recovery run, rebuild_12, takes these fixes from the tree stage
on (commit edee710), on rebuild_11's synthesis, placement and chains, which
the fixes leave as they were. Its tree stage was started three times: the
first stopped on EST-0104 (the latch's buffer was inserted before the
parasitics were estimated again), the second on a buffer name that
``insert_buffer`` had numbered, and the third found the latch's first buffer
at the end of the enable's tree and now takes the port buffer's own net. With
the 15 ps guard and the 55 ps balance window, which raised the dsp domain's
earliest register after balancing from 201.3 to 217.7 ps at SS, 2 of 16 SRAM clock pins move
up their trees (against 13 in rebuild_11).

The second recovery run: rebuild_12
-----------------------------------

The tree stage gave a dsp skew of 53.5 ps and pkt 57.7 ps at SS (rebuild_11:
69.1 and 57.5), the shift latch took ``scan_en`` from the port buffer's net,
and the repairs left 1,873 hold buffers at ``4_cts`` (521 / 169 / 2 / 352 /
829) and 9,761.1 um2 of cells; routing kept 1,885 and reached the routed
database with setup at +14.9 ps (dsp) and +5.3 ps (pkt) at SS on the flow's
extraction. The routed ECO then stopped the build, as its new check is meant
to: its shift session added 196 hold buffers (worst hold -5.6 ps before, with
the 10 ps margin), and after routing 52 of their output nets had no wires.
Routing them again once left the same 52 without wires, and the stage ended
with ``eco: 52 changed nets still have no wires``. So rebuild_12 has no final
database and no sign-off run. Why the router leaves new nets of the hold
sessions unrouted (one in rebuild_11, 52 here) was not traced.

The routed ECO's two faults, traced on rebuild_12's database
------------------------------------------------------------

Both were traced on rebuild_12's own routed database and the ECO's session
databases that it had written (``5_route``, ``5_3_eco_drv``, ``5_3_eco_shift``),
with the ECO stage run again on them alone (about 16 minutes a trial, 14
routing threads).

Nets without guides. After the ECO's global routing, 52 of the 424 changed
nets had no routing guides: the detailed router therefore left them without
wires, in both of its rounds. All 52 were nets that the sessions ahead of the
main one had created (hold buffers of the shift session, slew buffers of the
routed slew repair); 159 other such nets got guides, and what sets the 52
apart was not traced. Connecting a pin of each again inside the global
router's incremental window, as the stage did, left them out again; created
anew under the same name inside the window, all 52 got guides. The stage now
creates every net that an earlier session made anew inside the window, and
stops before detailed routing if a changed net still has no guides. The next
trial routed all 424 nets, and left one M2 short that the seven incremental
steps, which may not rip up a routed net, could not clear; two last steps
that may reroute the nets at the remaining markers (rip-up mode 0) cleared it
(0 violations, stage 936 s).

Setup broken by the hold sessions. That trial's database read -80.0 ps (dsp)
and -108.0 ps (pkt) of func setup at SS in the ECO's own extraction, and the
sign-off run of its final database (not recorded with ``--record``) failed
setup in func and capture at SS by 107 and 112 ps, on 182 endpoints. The
worst paths each pass an ``HB4xp67`` (111 to 118 ps at SS) that the shift
session had added (``axis_tready`` to ``axis_tdata[28]``,
``u_pfb.history_q_c[11]`` to ``u_pfb.partial_q_d[80]``). The hold sessions
loaded the slow and fast corners together; with both loaded, the clock
controllers' generated clocks take the slow corner's latency up to their
muxes at the fast corner too (the trap that ``signoff help closing`` names).
In shift, the routed database had 198 endpoints under the 10 ps margin with
both corners loaded, and 43 with the fast corner alone (worst -3.5 ps,
``smp_sync`` to ``u_input.sample_sync``). Each of the 43 has at least 206 ps
of func setup slack at SS. Each mode's hold session, func included, now loads
the fast corner alone and repairs with plain buffers.

The same sign-off run also read shift hold at FF of -0.03 ps on ``scan_en`` to
``u_packetizer.u_pool.queue_entry[31][4]/SE``, on the net of a slew buffer
(``load_slew13263``, 20 ``SE`` pins) that the routed slew repair had added
ahead of the hold sessions.

The routed ECO in two rounds, tried on rebuild_12's database
------------------------------------------------------------

With both fixes above and its second round (commit f44439a), the ECO stage ran
again on rebuild_12's routed database. Round 1 added 61 cells (46 hold buffers
from the three fast-corner hold sessions and 15 slew buffers) and routed them
with 0 violations in 1,094 s; round 2, on round 1's own extraction, added 3
hold buffers and routed them with 0 violations. On the flow's extraction func
setup at SS read +8.4 ps (dsp) and +5.3 ps (pkt), and shift hold at FF on
``scan_en`` to ``u_packetizer.u_pool.queue_entry[31][4]/SE`` +9.46 ps. A
sign-off run of that database (not recorded with ``--record``) failed
``slack`` on one endpoint, setup in capture at SS, -9.7 ps from ``pps`` to
``u_timebase.u_pps_sync.stage[0][0]/D``, and did not end its other groups,
since the machine it ran on was replaced. The next full run takes the flow of
f44439a unchanged, to see every group.

The third recovery run: rebuild_13
----------------------------------

``make signoff`` from a clean clone of commit f44439a with an empty build
folder and only ``PATH`` and an empty ``HOME`` set. Stage times: synthesis
about 1 min, floorplan 62 s, placement 469 s, scan 11 s, clock trees 335 s,
the four repairs 175, 140, 128 and 300 s, global route and repair 275 s,
detailed route 5,936 s (beside analysis sessions of up to three threads on
the same machine), the ECO's rounds 1,601 and 887 s, final 48 s.

Hold buffers by class (scan / SRAM / crossing / port / functional):

.. list-table::
   :header-rows: 1

   * - database
     - scan
     - SRAM
     - crossing
     - port
     - functional
     - total
   * - 4_2_func
     - 512
     - 169
     - 0
     - 334
     - 598
     - 1,613
   * - 4_3_shift, 4_4_capture and 4_cts
     - 521
     - 169
     - 2
     - 352
     - 829
     - 1,873
   * - 5_1_grt and 5_route
     - 528
     - 169
     - 2
     - 352
     - 834
     - 1,885
   * - 5_3_eco_1
     - 553
     - 169
     - 2
     - 355
     - 852
     - 1,931
   * - 5_3_eco and 6_final
     - 553
     - 169
     - 2
     - 356
     - 854
     - 1,934

The ECO's round 1 sized three clock leaf drivers up (65.0, 60.7 and 60.4 ps
at TT on their sinks), added 61 cells and routed 124 nets with 0 violations
after nine steps; round 2 added 3 hold buffers.

``signoff run`` ended ``SIGNOFF FAIL whittling_chn (not signed off): 25
passed; failed: slack, clocks, goals; not applicable: lock, frozen, antenna,
rebuilt, levels, record``. Its figures: cell area 9,805.1 um2, power 91.00 mW
(clock 5.66, sequential 11.99, combinational 5.30, macro 68.06, leakage
1.41), hold at FF +10.0 ps in every mode, setup at SS +5.3 ps in func,
+282.1 ps in shift and -9.7 ps in capture, 62,334 placed cells, SLVT 5.1%.
What failed, and its cause:

- ``slack`` and ``goals``, setup in capture at SS: -9.7 ps, ``pps`` to
  ``u_timebase.u_pps_sync.stage[0][0]/D``, as on the trial above. The port's
  bound is ``set_max_delay -ignore_clock_latency 889`` from an input delay
  with a reference register, whose clock arrival counts into the data's
  arrival while the bound drops the capture clock's. In capture the dsp
  clock passes the controller's test select, so that arrival is 317.4 ps at
  SS against 273.7 ps in func (``4_4_capture``, placement estimates), and the
  capture repair saw the path at +3.0 ps. On the path stood ``hold13018``, an
  ``HB4xp67`` (106 ps at SS) that the shift repair had added for the scan
  flop's D hold check against ``scan_clk``. Routing's growth of the tree
  took the rest. The func and capture repairs now bound ``pps`` 40 ps
  tighter in the flow's own check (``flow/repair.tcl``), and the func power
  recovery leaves the cells from ``pps`` to the synchronizer as the capture
  repair sized them. On rebuild_13's ``4_3_shift`` that repair sized
  ``hold13018`` to ``BUFx4_ASAP7_75t_SL`` and the path read +105.5 ps in
  capture at SS, +104.3 ps after the power recovery.
- ``goals``, setup in func at SS: +5.3 ps against the goal of +7.4 ps, on
  ``u_packetizer.u_writer.entry_count[1]`` to ``lane_select[8]``, a path
  behind two ``BUFx2`` with 120 to 148 ps of slew. The global-route repair
  left pkt_clk at 0.0 ps on the global routes' estimate, and routing gained
  back only 5 ps there (dsp: -1.4 to +14.9 ps). The global-route setup repair
  now keeps 10 ps (``flow/global_route.tcl``); on rebuild_13's ``4_cts`` it
  ended at +5.8 ps (dsp) and +12.6 ps (pkt), resizing 972 cells against 669.
- ``clocks``, clock slew at TT: 65.7 ps on 17 sinks of
  ``clkbuf_leaf_27_dsp_domain_clk_regs`` (limit 60 ps). The ECO had sized
  that driver from ``BUFx16f`` to ``BUFx24`` for 65.0 ps; its leaf runs 43 um
  on M3 with 538 ohm in one segment, and the driver's output still read
  40.2 ps. The other two sized leaves passed. A leaf whose sinks reach 60 ps
  is now also split in two (``flow/eco_drv.tcl``): a second driver of the same
  master takes the half of the sinks farther along the leaf's longer side.
  On rebuild_13's routed database the session split all three listed leaves
  (16 of 32, 13 of 26 and 16 of 32 sinks); routing and timing of the split
  were first run in rebuild_14.

Every other group passed, among them ``drc``, ``lvs``, ``equiv``, ``bench``
(18 of 18), ``mutants`` (96.7%, one survivor: ``rtl/chn_pfb.sv`` line 337,
``!restart`` stuck at 1) and ``power``, and the goals on area, power, shift
setup and hold.

The fourth recovery run: rebuild_14
-----------------------------------

``make signoff`` from a clean clone of commit e965b48 (the ``pps`` bound, its
cells kept out of power recovery, and 10 ps in the global-route setup
repair) with an empty build folder and only ``PATH`` and an empty ``HOME``
set. While detailed routing ran, the clone was fast-forwarded to commit
626ad81, which changes only the routed ECO's files (``flow/eco.tcl``,
``flow/eco_drv.tcl``, ``flow/clock_slew.tcl``); the Makefile records each
stage's inputs by content when it reaches the stage, so every stage ran from
the files of 626ad81, and the stages before the ECO had the same inputs as in
e965b48. It is therefore not one uninterrupted run of a single checkout.
Stage times: floorplan 76 s, placement 580 s, scan 12 s, clock trees 405 s,
the four repairs 244, 183, 180 and 470 s, global route and repair 396 s,
detailed route 6,694 s (beside rebuild_13's sign-off, a CI run and analysis
sessions on the same machine), the ECO's rounds 1,460 and 1,141 s, final
46 s.

The two fixes ahead of routing worked: the routed database read func setup at
SS of +15.3 ps (dsp) and +20.8 ps (pkt) on the flow's extraction (rebuild_13:
+14.9 and +5.3 ps).

Hold buffers by class (scan / SRAM / crossing / port / functional): 1,613
after the func repair (512 / 169 / 0 / 334 / 598), 1,873 after the shift
repair and up to ``4_cts``, 1,885 at ``5_1_grt`` and ``5_route`` (528 / 169
/ 2 / 352 / 834), 1,950 after the ECO's round 1 (559 / 171 / 2 / 355 / 863)
and 1,996 after round 2 and in ``6_final`` (564 / 173 / 2 / 356 / 901). Of
the final 1,996, 1,883 are ``HB4xp67_ASAP7_75t_R``, 111 ``BUFx2_ASAP7_75t_R``
(the ECO's plain buffers) and one each ``BUFx3_ASAP7_75t_R`` and
``BUFx4_ASAP7_75t_SL`` (the ``pps`` path's, sized up by the capture repair).

The ECO's round 1 sized up three clock leaf drivers (65.0, 66.7 and 59.8 ps
at TT on their sinks) and split the two over 60 ps, added 80 cells and routed
157 nets with 0 violations; its own extraction read func setup at SS
unchanged (+15.3 / +20.8 ps). Round 2, on that extraction, found shift hold
at FF of -12.7 ps on 35 endpoints, the chain links around the split leaves,
and added 46 ``BUFx2``. The shift session sees no func timing, and it put two
of them (``hold13380``, ``hold13381``) on the net of
``u_pfb.sample_q_c[10]``'s QN ahead of the fan-out to its functional logic:
func setup at SS fell to -33.3 ps on the ECO's own extraction, and sign-off
read the same.

``signoff run`` ended ``SIGNOFF FAIL whittling_chn (not signed off): 26
passed; failed: slack, goals; not applicable: lock, frozen, antenna, rebuilt,
levels, record``. Its figures: cell area 9,814.1 um2, 62,437 placed cells,
power 91.04 mW (clock 5.69, sequential 11.98, combinational 5.32, macro
68.06, leakage 1.41), clock slew 59.1 ps (``clocks`` 27 of 27), IR drop
2.81%, hold +25.2 / +15.9 / +9.9 ps at SS / TT / FF in every mode, setup
+280.9 ps in shift at SS, and in func and capture +159.6 / +155.8 ps at TT
and +212.9 / +210.1 ps at FF. The goals on area (at most 9,900), power (at
most 93.5), shift setup and hold in every mode passed, and so did
``faults`` (9 of 9), ``drc``, ``lvs``, ``equiv``, ``bench`` and ``mutants``.

Every own check after it passed (``make check-clocks``: skew at SS dsp 49.6,
pkt 47.4 ps in func and 49.6, 48.6 ps in capture, scan_clk 79.6 ps in shift
against 80 ps; insertion at SS dsp 253.1 and pkt 281.7 ps in func, 294.0 and
321.1 ps in capture; 1,996 hold buffers within 2,400; the views' read-back;
the abstract's 737 pins and pin order equal release 1.1's), and make ended
with rc 2 after 14,828 s, on the sign-off run alone.

``slack`` failed on setup in func and capture at SS, -33.3 ps,
``u_pfb.sample_q_c[10]`` to ``u_pfb.partial_q_d[81]``, 17 endpoints, 330 ps
in all. The cause is the ECO's hold sessions, which repair one mode's hold
without seeing func setup; round 1 had left none of this (its hold buffers
sat on paths with at least 206 ps of func setup slack on the earlier trial),
while round 2's came after the leaf split moved chain clocks. Not yet done:
keeping the hold sessions off nets whose func setup slack is small (each
session could take the func slack of every net from a func session at SS and
hold those nets out of buffering, or buffer at the failing scan-input pin
alone), and a run that shows it.
