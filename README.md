# Whittling-CHN

Whittling-CHN is a 64-bin critically sampled polyphase channelizer with VITA-49
packet output. It takes one complex 14-bit sample in every 1.125 GHz cycle,
filters it through a 3-tap polyphase filter bank and a 64-point streaming FFT,
rotates each bin by its phasor, groups the bins into up to 16 carriers and sends
one VITA-49 stream per carrier on a 64-bit AXI4-Stream link at 1 GHz. It is one
flat block, `whittling_chn`, in ASAP7, with 67,324 standard cells after the
clock tree, repair, routing and the release 1.1 ECO, and 10 SRAM macros,
signed off in three modes (func, shift, capture).

<img src="runs/routed.png" width="240" alt="routed layout">

## Releases

| release | commit | run | what it is | verdicts |
|---|---|---|---|---|
| 1.0 | e2c2624 | rebuild_5 | the block as specified | `make signoff`: `SIGNOFF PASS whittling_chn: 29 passed` and 8 own checks; `--release`: 30 passed |
| 1.1 | 8ee45ac | rebuild_9 | 1.0 with DSP_STATUS.FIFO_OVERFLOW cleared by a write, made as an ECO on 1.0's routed database | `make signoff`: `SIGNOFF PASS whittling_chn_eco1: 30 passed` with its own checks, views and pins; `--release`: 31 passed |
| 1.2 | not yet made | rebuild_11 to rebuild_14 (sign-off failed or stopped), rebuild_15 (3fc386c, stopped after routing), rebuild_16 (494a538 to 511f909, stopped in the routed ECO), rebuild_17 (9326cfc, then b2cb62b and 03a3ba3 from the ECO on; `clocks` failed on one split clock leaf) | the 1.1 function with the register bridge and packet pool mends (499eff7, 4362806), re-implemented for fewer hold buffers, less area and less power | |

Each release is rebuilt from its own commit: `make signoff` of a clean clone of
e2c2624 rebuilds and signs off 1.0, and of 8ee45ac rebuilds 1.0 and then the
1.1 ECO on it (`runs/release_record.rst`). Main no longer builds 1.0: since
the fold of 1.1 into the sources, `rtl/` and `tb/` hold the 1.1 function and
`make signoff` builds it in one full run.

Release 1.1 changed one register behaviour. DSP_STATUS bit 6, FIFO_OVERFLOW,
was sticky until a dsp reset, and a write to DSP_STATUS ended with `reg_err`.
From 1.1 on, a write to DSP_STATUS is accepted, and one with bit 6 set clears
FIFO_OVERFLOW, unless an overflow falls in the same dsp cycle, which leaves the
bit set (`doc/interface.rst`, `doc/plan.rst`). 1.1 was made as an ECO on the
rebuilt 1.0 routed database (`runs/eco1_record.rst`); main now carries that
change in `rtl/`, the bench in `tb/chn_tb.sv` is the locked 1.1 bench, the
overflow-clear scenario follows the backpressure run, and the bench's planted
fault (`tests/faults/clear_wins.patch`, a clear that wins over an overflow)
is one of sign-off's faults.

The figures below come from `rebuild_9`'s 1.1 database (commit 8ee45ac)
until the first full run of the folded sources is recorded.

### The functional-ECO tool

`flow/eco/` stays as the block's tool for the next functional ECO on a routed
database; it was last run in `rebuild_9` for release 1.1, whose Makefile
(commit 8ee45ac, section "Release 1.1 ECO") shows the steps as make targets.
Apply the RTL change to a copy of the sources and synthesize the copy with
`flow/synth.tcl`; `python3 flow/eco/cones.py OLD_SYNTH.v NEW_SYNTH.v OUT_DIR`
compares both netlists at their state cells and writes the changed cones as
`OUT_DIR/patch.json`; `flow/eco/logic.tcl` (with `BUILD_DIR`, `IN` the routed
database, `IN_SPEF` and `PATCH`) copies the cones in by register name,
removes the gates left driving nothing, places only the new cells and routes
only the changed nets (`flow/eco/route.tcl`), writing the ECO build's
`5_route.odb`; then `flow/eco.tcl` and `flow/final.tcl` run with the same
`BUILD_DIR`. Its sign-off configuration takes a `[frozen]` table against the
routed database it started from, and `files.synth` is the new netlist.

The block has its scan chains, balanced clock trees, timing repair in every
mode, and is routed to a GDS. Each fix of the first full pass sits in the
stage that causes the miss (`runs/closure_record.rst`): the tree stage gives
the controllers' registers their own clock buffer, sizes the SRAM clock
leaves, buffers the static test controls and restitches the scan chains leaf
by leaf, the floorplan builds the wide M8 and M9 straps, global routing keeps
wires off M2 and M3, and shift repair gives the scan and reset inputs their
own hold margin. The routed-database ECO stays as `make eco` for what a
rebuild leaves; in `rebuild_7` it added 9 hold buffers and routed only their
nets (`runs/closure_record.rst`).

Eight whole runs of `make signoff` from a clean clone with an empty build
folder have ended (`runs/closure_record.rst`, `runs/release_record.rst`). `rebuild_1` and `rebuild_2`
missed hold in shift at the scan inputs, `rebuild_3` and `rebuild_4` did not
end because the ECO's routing stopped on DRT-1231, and `rebuild_5` (commit
e2c2624) passed, as did `rebuild_6` (commit 75d8f03, the same flow files, on
a new machine), whose recorded figures equal `rebuild_5`'s, and `rebuild_7`
(commit 5122145) and `rebuild_9` (commit 8ee45ac, with the 1.1 ECO) passed.
The figures in the table come from `rebuild_9`'s 1.1 database unless a row
names another run. Timing rests on the typical-only SRAM views, and IR drop on
Liberty and 2 mW a macro, so those figures are estimates. CI passed on clean
clones of commits 7a6a3e9 and 792d5d0 (603 s), each from an environment with
only `PATH` set and an empty `HOME` (9 passed, 0 failed).

## Targets

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup, every mode, SS, 5% OCV | 889 ps (dsp), 1000 ps (pkt), no negative slack | worst +7.4 ps (func and capture at SS, `u_pfb.ordered_q` to `u_pfb.partial_q_d`), shift +129.8 ps at SS (1.0: +128.7 ps); TNS 0 in every mode and corner | rebuild_9 | met (estimate) |
| hold, every mode, FF | no negative slack | worst +6.4 ps at FF in func, shift and capture, TNS 0, as in 1.0 (rebuild_5, without the routed-database ECO's margin: +3.1 ps). Earlier: rebuild_1 shift -5.0 ps at FF (`scan_in[4]`), rebuild_2 shift -46.2 ps at FF (`scan_in[14]`) | rebuild_9 | met (estimate) |
| skew per domain | 80 ps | func: dsp 53.7 / 46.3 ps, pkt 50.1 / 47.2 ps, cfg 3.1 / 2.7 ps; shift: scan_clk 69.6 / 57.5 ps (SS / FF) | rebuild_9, `make check-clocks` | met |
| insertion delay, dsp_clk and pkt_clk | 350 ps in func and capture | func: dsp 273.1 ps, pkt 287.0 ps; capture: dsp 314.1 ps, pkt 329.1 ps (SS), inside the 330 ps aim | rebuild_9, `make check-clocks` | met |
| port-register spread | 40 ps (sign-off bar 44 ps dsp, 50 ps pkt) | dsp 22.9 ps (capture), pkt 36.0 ps (capture), scan_clk in shift 38.7 ps (worst of SS and FF over the modes) | rebuild_9, `make check-clocks` | met |
| clock tree structure | a tree stage between each clock port and its registers | one buffer between each controller's port and its 7 registers; sign-off's `clocks` group passes 27 of 27 | rebuild_9 | met |
| starting utilization | 54% | 54.33% | rebuild_9, `make check-floorplan` (1.0 stages, which the ECO keeps) | met |
| outline | 1.2 tall by 1 wide, die at most 26,351 um2 | core 144.45 x 172.80 um (1.196), die 148.77 x 177.12 um, 26,350 um2, frozen in `flow/whittling_chn/setup.tcl` and kept by the ECO (`frozen`) | rebuild_9 (`goals`) | met |
| signal routing | M1 to M7 | M2 to M7: no global overflow, 0 violations in the router's own report, 0 antenna violations in the flow's check (sign-off's antenna check is N/A: the kit has no antenna rules); sign-off's routing check passes; the 1.0 ECO's routing and the 1.1 patch's routing also end with 0 | rebuild_9 | met |
| DRC and LVS | no class of error beyond a stock block's | drc passes on sign-off's sample of the die's windows (54 of 270), lvs passes | rebuild_9 | met |
| SLVT share | at most 35% of cells | 6.8% of 67,324 standard cells | rebuild_9, `make check-vt` | met |
| static IR drop | 3% per rail | VDD 2.83%, VSS 2.21% | rebuild_9 | met (estimate) |
| controller simulation | two pulses a trigger, none in shift, clean return, switch latency | 242 scenarios pass | rebuild_9, `make check-occ` | met |
| scan shift | every chain shifts | 16 of 16 chains on the final netlist | rebuild_9, `make check-scan` | met |
| capture-bus latency | exactly two register stages | 256 of 256 bits on the final netlist | rebuild_9, `make check-capture` | met |
| equivalence and crossings | sign-off's logic group | size, structure, equiv, rtl, crossings (20 of 20) and gate-level simulation (24 of 24, each from three random starts and from all ones) pass on the final netlist, against the patched synthesis and RTL | rebuild_9 | met |
| ECO size (release 1.1) | goals from the patch's 200 cells: at most 250 added, 200 removed, 0 moved, 500 nets rerouted | 200 cells added, 85 removed, 0 resized, 0 moved, 456 nets rerouted; ports, pins, pin order, outline and clock trees unchanged (`frozen`); no register added | rebuild_9 | met |
| hand-off views | output hold through the models within the read-back's 45 ps | largest model less flat difference, output hold: ss +34.0, tt +21.2, ff +15.5 ps (1.0 models: +180.3, +131.3, +103.7 ps); the 1.1 abstract's 737 pins and the pin order equal 1.0's | rebuild_9, `make check-views`, `make check-eco-pins` | met |
| sustained throughput | at least 995 samples per 1,000 cycles | 1000 | bench `workload` | met |
| size | about 50,000 cells (ceiling 100,000) | 67,324 standard cells after the tree, repair, routing and both ECOs, 4,832 of them hold buffers | rebuild_9 | over the plan, under the ceiling |
| whole `make signoff` | about five hours | 3 h 02 min in all: 1 h 59 min to the 1.0 final database, then 63 min for the 1.0 sign-off (53 min) beside the 1.1 ECO (24 min), its sign-off (19 min) and its checks and views (14 min) (rebuild_7, 1.0 alone: 2 h 27 min; earlier sessions' machine, of the same size, took about twice as long a stage) | rebuild_9 | met |

## Status

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`).
- The bit-exact reference model, the prototype filter and the buffer-pool
  analysis (`model/`), and the generated cases (`tests/cases/`).
- The whole RTL at full size (`rtl/`), with TAPS 3 set by trial synthesis,
  frozen with the outline above, derived in `doc/plan.rst` (section RTL
  freeze) and held in `flow/whittling_chn/setup.tcl`.
- The self-checking bench (`tb/chn_tb.sv`, twelve runs, all passing), line and
  branch coverage of 99.8% and 99.7% (the `coverage` check runs in CI at 90%,
  with no exclusions), and mutants (`runs/bench_record.rst`).
- Constraints for the three modes, with a written reason for every exception.
- Scan chains (16 of 757 to 758 flops, ordered by clock leaf), clock trees rooted
  at the controllers with their early leaves balanced, and repair of setup and
  hold in func, shift and capture.
- Routing: global routing without overflow, repair from the global routes,
  detailed routing to 0 violations, antenna check (0 violations), fill and GDS.
- The fixes of the first pass in their own stages (`runs/closure_record.rst`):
  a clock buffer for each controller's registers with the port levels removed,
  SRAM clock leaves sized, static test controls buffered, chains restitched by
  clock leaf, balance buffers padded, global routes kept off M2 and M3, the
  frozen outline in the setup file, the M8 and M9 straps in the floorplan, new
  cells named apart from their nets, and 40 ps of extra shift hold margin at
  the scan and reset inputs.
- Closure: `make signoff` from a clean clone of commit e2c2624
  with an empty build folder (run `rebuild_5`) ended `SIGNOFF PASS
  whittling_chn: 29 passed` with all 8 own checks passing, in 2 h 25 min,
  and so did commit 5122145 (run `rebuild_7`, 2 h 27 min), whose ECO routes
  only the nets that it changes and stops on violations left; its figures
  are in `runs/signoff.csv` (`--record`) and `runs/closure_record.rst`.
- The crossing, latch and bump entries of the sign-off configuration.
- The project's own checks, each seen to fail on a planted fault: controller
  simulation, four-state reset check, floorplan and scan rules, scan shift
  simulation, capture-bus register count, SLVT share, clock targets and the
  read-back of the hand-off views.
- The bench from a random start as well as from zeros, the test_mode switch
  latency specified and checked, and the mutant runs, 29 of 30 and 20 of 20
  on control (`runs/bench_record.rst`; `rebuild_5`'s sign-off gave the same
  96.7% and 100%): the macro model reports a bank input that moves in the
  clock's low phase, the bridge run pulses two dsp resets with pkt_clk
  stopped, and the filter restart mutant is proved equivalent at the reorder
  buffer with `scan_en` low (`tests/formal/fft_restart.sby`).
- Hand-off views (`make views`: GDS, LEF, netlist, Liberty and SDC per mode
  and corner, SPEF per corner, pin order, checksums), read back in OpenROAD,
  OpenSTA and KLayout (`make check-views`, PASS in `rebuild_5`, `rebuild_7`
  and, for 1.0 and 1.1, `rebuild_9`; the figures of `doc/integration.rst`
  come from `rebuild_9`'s 1.1 views),
  the test guide (`doc/test.rst`) and the integration notes
  (`doc/integration.rst`).
- Flat timing across a hierarchy does not apply, because the block is flat.
- Release 1.1 (`runs/eco1_record.rst`): the write-1-to-clear FIFO_OVERFLOW in
  the specification, the RTL and bench patches (in 8ee45ac's `eco/overflow_clear/`) with
  a bench run that forces, clears and meets an overflow and a planted fault
  that the bench catches, the ECO on the rebuilt 1.0 routed database by
  script (`make eco1`), its own sign-off configuration with a `[frozen]`
  table and goals, `make signoff` running 1.0 and the ECO side by side
  (`rebuild_9`, both `SIGNOFF PASS`, every own check passing), CI judging
  the ECO's lock, design and bench, the hold views beside every timing
  model, and the 1.1 views with 1.0's pins.

Open:
- The three design faults of the register bridge and the packet pool
  (`runs/faults_record.rst`) are mended in the RTL (commits 499eff7 and
  4362806), with bench runs `reset_write` and `stall` in sign-off's bench and
  `reset_split` in `make check-bridge-split`, each failing on 35ea6e5 and
  passing now (bench 18 of 18). The block is not yet signed off with the
  mends. `rebuild_15` (clean clone of 3fc386c) was stopped after routing on
  setup at the global routes; `rebuild_16` (494a538 to 511f909) routed with 0
  violations and stopped in the routed ECO on 14 routing markers. `rebuild_17`
  (clean clone of 9326cfc, fast-forwarded before its ECO stage to the ECO
  fixes, which change only the ECO's scripts) repeated `rebuild_16` to the
  routed database. With each ECO routing attempt in a session of its own
  (b2cb62b) both ECO rounds routed to 0 violations. Its first sign-off run
  passed every group that reported (slack 78 of 78 items, drc, lvs, routing,
  equiv, bench, gatesim, ir, power, goals) except `clocks`: 93.3 ps of clock
  slew at TT (limit 60 ps) at five sinks of clock leaf 2, which the ECO had
  split in two by count across two clusters of sinks. With the split at the
  widest gap between sinks (03a3ba3) the ECO and sign-off ran again: every
  group that reported passed again (crossings 20 of 20 among them) except
  `clocks`, now 101.0 ps at TT at one sink, `u_pfb.coef_c[46]`, which lies
  between the clusters. The split measures each sink at its instance's
  centre, so the coefficient register file counts some 20 um above its
  clock pins, the widest gap fell above `coef_c[46]`, and the new driver
  stood at the centre of sinks that are not one cluster. The block is
  therefore not signed off with the mends. The split now measures each sink
  at its pin (the register file's clock pins lie at y = 77 um, near the
  leaf's driver), which leaves the 8 flops around y = 48 um to the new
  driver; no run has yet taken that change through the ECO and sign-off,
  which is the next step (from the routed database, about 1 h 20 min). The
  run was
  stopped when the session ended, before `faults`, `record` and the own
  checks reported.
- Release 1.2 (hold-buffer, area and power recovery by clock structure, on the
  1.1 function): release 1.1 is folded into the sources (commit e1e6b74), with
  the locked 1.1 bench, whose runs pass 18 of 18 on the folded RTL. The
  baseline, `make signoff` of a clean clone of e1e6b74 with 1.1's flow
  (`rebuild_10`), ended `SIGNOFF PASS whittling_chn: 29 passed` with 4,820
  hold buffers, 98.31 mW and 10,211.8 um2, and failed one own check, the
  views' read-back of `scan_en` in shift. The recovery runs
  (`runs/recovery_record.rst`): `rebuild_11` (3ac4a7a) reached 1,613 hold
  buffers, 90.50 mW and 9,725.4 um2 but failed sign-off on an open net, shift
  hold, clock slew and skew; `rebuild_12` (edee710) stopped in the routed
  ECO on new nets without wires; `rebuild_13` (f44439a, a clean clone) ended
  `SIGNOFF FAIL: 25 passed; failed: slack, clocks, goals` with 1,934 hold
  buffers, 91.00 mW and 9,805.1 um2: setup in capture at SS -9.7 ps on
  `pps`, func setup at SS +5.3 ps against the goal of +7.4 ps, and 65.7 ps
  of clock slew at TT on one leaf (limit 60 ps). Each has a fix in its stage
  (commits e965b48 and 626ad81). `rebuild_14` (a clean clone of e965b48,
  fast-forwarded to 626ad81 before its routed ECO) showed all three fixed:
  routed func setup at SS +15.3 / +20.8 ps (dsp / pkt) on the flow's
  extraction, `clocks` 27 of 27, 1,996 hold buffers. But its ECO's second
  round put two shift-mode hold buffers ahead of a functional fan-out, and
  sign-off failed `slack` and `goals` on setup at SS in func and capture,
  -33.3 ps on `u_pfb.sample_q_c[10]` to `u_pfb.partial_q_d[81]`
  (`runs/recovery_record.rst`). Release 1.2 is not made: the ECO's hold
  sessions must stay off nets with little func setup slack, and then a
  clean-checkout `make signoff` and the `--release` run must pass.
- `tb/pending` (the open-items list, which moved from `signoff/pending`)
  holds only the locked row `*`; no locked limit was found to misstate the
  requirements. The weaknesses below stand.

Known weaknesses:
- Release 1.2's tree stage places each SRAM clock branch by arrivals on
  placement wires. On `rebuild_11` the routed tree clocked one branch 34 ps
  earlier than that estimate, so the branches now keep 15 ps from their
  domain's earliest register; no run has yet shown that this is enough.
- The flow's own extraction read hold at FF up to 4 ps better than sign-off
  after the routed ECO (+5 ps there, +1.0 ps in sign-off on `rebuild_11`); the
  ECO's margin is now 10 ps.
- The global router's incremental mode gave no guides to some nets that the
  routed ECO's earlier sessions had created (one in `rebuild_11`, 52 in
  `rebuild_12`); the ECO now creates each such net anew inside the
  incremental window and stops if a changed net still has none. Why the
  router leaves them out was not traced.
- scan_clk's skew in shift at SS was 79.6 ps on `rebuild_14` against the
  80 ps target (`make check-clocks`), a margin of 0.4 ps.
- The routed ECO's hold sessions repair one mode's hold at the fast corner;
  they keep off nets of paths with under 60 ps of setup slack at SS
  (`flow/eco_guard.tcl`). In `rebuild_17`'s first sign-off run, setup and
  hold passed in every mode and corner with them.
- The tree stage's repairs may size a fixed flop (the capture bus's) to
  another width; the global-route repair and the routed ECO return such a
  cell to its own master, the tree stage does not yet.
- The pool's margin at full link rate is one buffer on the worst maps (peak
  31 of 32 in `model/pool.py`), whose arrival times across the FIFO are
  approximate.
- `reset_split` models a split sample of the reset indicator by depositing
  into the bridge's flops; no simulation shows the split itself.
- The tree-stage repairs (`flow/repair.tcl`) still load the slow and fast
  corners together, so in shift the generated clocks' latency mixes the two
  (the trap that the ECO's hold sessions now avoid by loading the fast
  corner alone), and shift hold repair there may add more buffers than a
  fast-only view needs; on `rebuild_13` the shift repair added 260.
- `rebuild_12` reuses `rebuild_11`'s synthesis, placement and chains, so it is
  not a run from a clean checkout.
- The router keeps the design that it read at its first call for the rest
  of a session, so the ECO runs each routing attempt in a session of its own
  (`flow/eco_route.tcl`); with two attempts in one session, `rebuild_16` and
  `rebuild_17` kept 14 markers that no step could clear. The ECO's routing
  uses the router's step mode (`-single_step_dr` and
  `drt::step_dr`), which the router's Tcl marks as meant for algorithm
  development, and it holds the routed nets' non-default rule off while it
  routes, since the router reads those nets back without their taper. Its
  first two steps still pass over the whole die (18 min on 6 threads in
  `eco_trial_2`), and reading the routed database back leaves
  `u_packetizer.u_pool.g_row[26].stamp[3]`'s SE pin without an access point,
  so the ECO's first attempt stops on DRT-1231 and a second one routes that
  net again. In that trial one more scan-enable net, away from the new
  cells, was rewired in places as well (11 nets changed: 9 split by the
  buffers, the DRT-1231 net and that one); its cause was not traced.
- Hold at FF is met by +6.4 ps (`rebuild_7`, `rebuild_9`; +3.1 ps in `rebuild_5`), a
  small margin; the block's ports are best timed flat at the chip's level
  (`doc/integration.rst`).
- The ECO judges hold on the flow's extraction, which read hold 0.5 to 10 ps
  worse than sign-off's on `rebuild_4`'s routing, with a margin of 5 ps.
- One mutant survives in sign-off's count, `!restart` in the filter's output
  valid. The project's own proof shows it equivalent with `scan_en` low, not
  with `scan_en` high. The register-file models have no input-phase check like
  the payload macro's (`runs/bench_record.rst`).
- Synthesis cannot buy setup margin with a tighter delay target: ABC's own
  critical path is an OR3 chain that it maps the same at 889, 720 and 550 ps.
  Setup is met only after repair.
- Through the hold views, output hold still reads up to +34.0 ps optimistic
  at SS (+15.5 ps at FF): the hold view keeps the port load's delay that the
  model's tables already hold, and the arc from `pkt_rst_n` to `axis_tvalid`
  in shift and capture keeps its late delay (`runs/eco1_record.rst`). The
  hold view is made by moving the model's clock-to-output tables, which
  depends on OpenSTA 3.1.0's Liberty layout and path tags; a table that finds
  no arrival stops the session.
- The 1.1 ECO's routing rips up the nets named in the markers that its
  incremental steps leave (2 M2 shorts on the patch), so 456 nets were
  rerouted against the patch's 289; which ones beyond the patch was not
  traced. Clock skew and insertion moved by up to 0.5 ps against 1.0.
- The flow's ECO stage read shift hold at 1.7 ps on the 1.1 database in its
  own extraction, under its 5 ps margin, and its repair changed nothing;
  sign-off reads +6.4 ps there.
- The 1.1 bench's check that a clear met an overflow in one cycle rests on the
  runs' fixed clock periods and the once-a-frame overflow rule, not on a port
  that shows the cycle, and no drawn mutant fell on the ECO's own lines
  (`runs/bench_record.rst`).
- In `make signoff` both parts' makes check the 1.0 stages' input records;
  the ECO's part reaches them only after synthesizing the patched copy, so
  the two do not write the records at once, but nothing orders them.
- The ECO pairs the 8 registers that synthesis leaves unnamed by their order
  in each netlist; sign-off's `equiv` proves the result.
- The register bridge needs a target clock of at least twice the cfg clock,
  which holds in func mode but not for capture pulses.

## Documents

| document | content |
|---|---|
| doc/plan.rst | specification: function, numerics, packet format, resets, clocks, floorplan, RTL freeze |
| doc/interface.rst | ports, registers, and the outcome wherever requests meet |
| doc/integration.rst | placement in the chip, clocks and resets, power grid, hand-off views |
| doc/test.rst | driving the clock controllers, resets in test mode, scan chains |
| doc/design_review.rst | faults found in the plan, their fixes and covering tests |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The build needs the installed Yosys (with read_slang), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks beside the flow through scan stitching, then the early sign-off of the stitched design and the project's own checks |
| `make synth`, `make floorplan`, `make place`, `make scan`, `make tree`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | one flow stage each, into `build/whittling_chn/` |
| `make views`, `make check-views` | hand-off views of the final database (a timing model and a hold view per mode and corner), and their read-back |
| `make signoff` | the whole build to GDS, then the views beside `signoff run`, and every own check: simulations, layout rules, the views' read-back and `make check-pins` (the abstract's pins and pin order against release 1.1's, `tests/cases/release_1_1_pins.lef` and `doc/whittling_chn_pin_order.txt`); it takes hours and runs outside CI |
| `make check-occ`, `make check-reset`, `make check-bridge-split`, `make check-floorplan`, `make check-model` | own checks run in CI |
| `make check-scan`, `make check-capture`, `make check-vt`, `make check-clocks`, `make check-hold-buffers` | own checks of the final netlist and database; the last counts hold buffers by class and bars more than 2,400 |
| `python3 scripts/power_groups.py build/signoff/whittling_chn/power/instances.tsv` | sign-off's power by group (clock tree, hold buffers, repair buffers, flops, logic, SRAMs) and the instances that take the most |
| `python3 model/gen_cases.py` | regenerate the test cases from the model |

## Test command

    make ci

CI (`.ci/run`) installs its packages and runs this command.
