Register bridge and packet pool faults
======================================

Three design faults were found in the laid-out block: two in the register
bridge (``chn_reg_bridge``) and one in the packet buffer pool. Each is mended at
its cause in the RTL (commits 499eff7 and 4362806), each has a bench run in
``tb/chn_tb.sv`` that fails on the design before the mend and passes after it,
and the block is laid out anew from the mended sources.

COEF and MAP writes repeated after a dsp reset
----------------------------------------------

The bridge withdrew an access that a target reset met in flight and issued it
again after the reset, on the rule that every bridged write is idempotent. A
COEF or MAP write is not: its low half comes from STAGE and its refusal from
the sets in use, and a dsp reset clears STAGE and returns the sets to 0. A
write that had landed was therefore stored again as ``{reg_wdata, 0}``, or
refused with ``reg_err`` after it had landed.

``chn_dsp_regs`` now marks a memory write in its answer (``tgt_once``). The dsp
bridge keeps, in two flops that the dsp reset does not clear
(``g_hold.level_before`` and ``taken_before``), that it took such a write, and
the attempt issued after the reset (``again``) is answered with the held
outcome instead of being taken twice. A new access clears the mark when its
level rises. The pkt bridge has no such write and is built without the mark.

Reset indicator sampled in three flops
--------------------------------------

The cfg-domain reset indicators rise asynchronously with ``dsp_rst_n`` and
``pkt_rst_n``. The bridge's state machine sampled the raw level in
``state[1:0]`` and ``level`` at once, so a rise inside their setup window
could leave ``state`` in DONE and ``level`` high, after which the target never
armed again and ``reg_ack`` never came. Each bridge now takes the indicator
through a two-flop synchronizer of its own (``u_in_reset``, out of reset).
The decision stays two cfg cycles after ``reg_req`` rises, on the synchronized
level, so a reset in the last four cfg cycles before ``reg_ack`` can follow
the target's write. The existing ``bridge`` run caught this at once with its
window of 12 ns:

::

   [tb] ERROR at 12384.7 ns: write of 0x1005 accepted, but it reads 0x00000000
   (reset of 3 cycles from 19.2 ns after the request, acknowledged at 32.0 ns)

The window (``ACK_WINDOW``) is now 20 ns, the old one plus the synchronizer's
two cfg cycles. A trial that also delayed the acknowledge by two stages left
the window unchanged against ``reg_ack`` and broke the access timing of the
``backpressure`` run (an access meant for cfg cycle 7184 started in 7185), so
it was not kept.

Packets dropped with buffers free
---------------------------------

``chn_pkt_link`` returned a buffer at beat 2 of its transmission, and the pool
offers the lowest free buffer, so the next packet to start took the buffer
still being read. When ``axis_tready`` then stalled, the overtake compare in
``chn_pkt_writer`` killed that packet with 30 buffers free. The link now
returns a buffer when it issues the buffer's last bank read, so the writer
never meets the reader, and the overtake compare, the lane's kill and its
drop accounting are removed.

``model/pool.py`` models the return at the derived cycle and link stalls.

=====================================  =================  ==================
model run                              peak buffers       samples dropped
=====================================  =================  ==================
default (worst and 300 random maps),   31 of 32 (before:  0
full link rate                         30)
``--map 64 --stall-cycles 70``         3                  0
``--map 64 --stall-cycles 400``        9                  0
``--map 64 --stall-cycles 1729``       32                 0
``--map 64 --stall-cycles 1730``       32                 64
=====================================  =================  ==================

The margin at full link rate is one buffer on the worst maps. In a copy of the
model, a return about 20 cycles later reached 32 buffers and about 80 cycles
later dropped samples. The model's arrival times across the FIFO are
approximate (about three pkt_clk cycles); the link's return cycle was checked
cycle by cycle on the link alone.

Layout of the mended block
--------------------------

Three runs of ``make signoff`` started from clean clones with an empty build
folder. Slack here is the flow's own (extracted wires after routing, func mode,
SS for setup and FF for hold) unless it is sign-off's.

``rebuild_15`` (commit 3fc386c) was stopped after its route stage. The tree
stage left func setup at -13.7 ps and the repair on the global routes -32.5 ps
at SS, on ``u_fft.u_stage4.line_q[0][21]`` from ``line_carry_i``: the launching
flop was an LVT ``SDFHx1``, clocked 60 ps after the capture flop's gated
``line_clk``, and the flow barred every ``SDF*`` cell, so no repair could size
it. Commit 494a538 lets the repairs size the SDFH flops (an SLVT ``SDFHx1``
gives about 12 ps less clock-to-output at SS) and adds the routed ECO's setup
step (``flow/eco_setup.tcl``); on ``rebuild_15``'s routed database that step
took func setup at SS from -3.3 to +16.1 ps. Commit 3fc386c had already kept
the ECO's hold sessions off the nets of paths with under 60 ps of setup slack
at SS (``flow/eco_guard.tcl``).

``rebuild_16`` (commit 494a538; d523b40 and 511f909 from global routing on, so
that a fixed capture flop that the repair had widened keeps its master) met
setup after the tree stage (+0.1 ps), repaired the global routes to -13.5 ps
and routed to 0 violations, with +10.7 ps (dsp) and +26.6 ps (pkt) at SS after
extraction. Its ECO sized three clock leaf drivers, split one leaf, swapped
one flop's threshold voltage for func setup (+10.7 to +15.5 ps at SS) and gave
15 guard buffers to shift hold, and its routing then left 14 markers after all
nine steps, so the stage stopped.

``rebuild_17`` (commit 9326cfc, fast-forwarded before its ECO stage to 22aee6e
and then to b2cb62b, which change only the ECO's scripts and its input record,
so every earlier stage kept its database) repeated ``rebuild_16`` up to the
routed database exactly: 13,379 markers after the first detailed-routing
iteration in both, and the same routed slack. Its ECO met the same 14 markers.
The router had stopped on DRT-1231 (an SE pin of
``u_packetizer.u_pool.g_row[17].stamp[59]`` without an access point) in the
first attempt, and the attempt after it ran in the same session. Two rounds
that rerouted the nets at the markers and then also 518 and 933 of their
neighbours left the same 14 markers. The database written after them held none
of the named nets' shapes at the markers: the shapes were at the nets' places
before the rounds. The router reads the design at its first call in a session
and keeps it, and later calls do not read the database again (no DRT-0150 in
the log). Since b2cb62b each attempt runs in a session of its own
(``flow/eco_route.tcl``). The first start of that ECO was stopped by the
machine's out-of-memory killer while a routing trial ran beside it, and the
stage ran again from its start. Round 1: DRT-1231 on the same pin in the first
attempt; the second attempt, with that net's wires off, ended with 167, 5 and
0 violations after three steps, with func setup at +17.3 ps (dsp) at SS and
hold at -18.1 ps at FF on the extraction. Round 2 gave 13 hold buffers to
shift hold (-16.7 ps before) and routed them in one attempt (1 and then 0
violations), with +17.3 ps setup and +8.5 ps hold on its extraction. The
ECO took 1,688 s and 1,208 s for its two rounds.

The first sign-off run on that database passed every group that reported,
``slack`` with 78 of 78 items among them, except ``clocks``: 93.3 ps of clock
slew at TT (limit 60 ps) at ``u_input.sample_i[13]`` and four more sinks of
clock leaf 2. The ECO had split that leaf by count: the new driver took the 10
sinks around y = 47 um, the one at 71 um and 6 of the 22 around 87 um, and
stood between the clusters with 55 um of wire. Commit 03a3ba3 cuts a split at
the widest gap between the sinks instead, and the run was stopped before its
remaining groups and own checks, to run the ECO and sign-off again.

The second ECO on 03a3ba3 split leaf 2 with 11 of its 32 sinks and routed
both rounds to 0 violations (round 2: 4 hold buffers for shift hold, -7.8 ps
at FF before them). Sign-off passed every group that reported, ``crossings``
20 of 20 among them, except ``clocks`` again: 101.0 ps of clock slew at TT at
``u_pfb.coef_c[46]``, the one sink at y = 71 um between the clusters. The
split measures each sink at its instance's centre, which for the coefficient
register file lies about 20 um above its clock pins on the left edge, so the
widest gap fell above ``coef_c[46]`` and the new driver took it with the
lower cluster. The run stopped with the session, before ``faults``, ``record``
and the own checks reported.

Commit 2eba522 measures each sink at its pin. The ECO and sign-off then ran a
third time in ``rebuild_17``, now a clean clone of 2eba522 in a new checkout
on the same build folder (every stage up to the routed database kept its
database, its inputs being the same by content). The ECO split leaf 2 with
the 8 flops around y = 48 um; round 1 met DRT-1231 on the same pin in its
first attempt and routed in its second (1,699 s in all), round 2 gave 2 hold
buffers to shift hold (-3.9 ps at FF before them) and routed them with 0
violations (925 s). ``signoff run --record`` ended ``SIGNOFF PASS
whittling_chn: 29 passed``, ``clocks`` 27 of 27 among them, with setup at SS
+17.3 ps, hold at FF +10.0 ps, 9,700.4 um2 and 90.29 mW. Of the own checks,
nine passed and ``check-views`` failed: through the timing model and hold
view of shift and capture at SS, ``smp_sync``'s hold read 50.0 ps more slack
than in the flat block, over the read-back's 45 ps.

The model counted ``smp_sync``'s driving cell twice. ``write_timing_model``
folds a port's driving cell into the port's arcs, and the read-back's top
drives the model's pin again, as a chip's timer does. The routed ECO's hold
buffer at that input left 6.8 fF of wire on the port, so the driver's delay
was 20 ps there (3 ps at ``smp_valid``), which read hold 20 ps optimistic and
setup 20 ps pessimistic. On top of that the model leaves out the block's
derates, about 30 ps at SS at every input. Commit bd6cd11 writes the model
before the data ports' driving cells are applied, and moves each input's
setup and hold constraints by its flat slack without the derates less its
slack with them, less the change in the reference arrival that its input
delay counts from, in the model and in its hold view. Views written so from
``rebuild_17``'s final database (a run of ``make views`` with ``VIEWS_ODB``,
outside ``make signoff``) read back with every session passing: inputs from
-31.3 to +13.0 ps in setup and from -8.9 to -3.2 ps in hold against the flat
block, outputs up to +33.9 ps in hold at SS, as before.

