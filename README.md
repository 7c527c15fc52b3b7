# Whittling-CHN

Whittling-CHN is a 64-bin critically sampled polyphase channelizer with VITA-49
packet output. It takes one complex 14-bit sample in every 1.125 GHz cycle,
filters it through a 3-tap polyphase filter bank and a 64-point streaming FFT,
rotates each bin by its phasor, groups the bins into up to 16 carriers and sends
one VITA-49 stream per carrier on a 64-bit AXI4-Stream link at 1 GHz. It is one
flat block, `whittling_chn`, in ASAP7, with 61,375 standard cells after the
clock tree, repair, routing and the routed ECO, and 10 SRAM macros, signed off
in three modes (func, shift, capture). Release 1.2 is the current block.

<img src="runs/routed.png" width="240" alt="routed layout">

## Releases

| release | commit | run | what it is | verdicts |
|---|---|---|---|---|
| 1.0 | e2c2624 | rebuild_5 | the block as specified | `make signoff`: `SIGNOFF PASS whittling_chn: 29 passed` and 8 own checks; `--release`: 30 passed |
| 1.1 | 8ee45ac | rebuild_9 | 1.0 with DSP_STATUS.FIFO_OVERFLOW cleared by a write, made as an ECO on 1.0's routed database | `make signoff`: `SIGNOFF PASS whittling_chn_eco1: 30 passed` with its own checks, views and pins; `--release`: 31 passed |
| 1.2 | bd6cd11 | rebuild_18 | the 1.1 function with the register bridge and packet pool mends (499eff7, 4362806), laid out anew with fewer hold buffers, less area and less power; the pins and pin order of 1.1 | `make signoff`: `SIGNOFF PASS whittling_chn: 29 passed` and all 10 own checks; `--release`: 30 passed |

Each release is rebuilt from its own commit: `make signoff` of a clean clone of
e2c2624 rebuilds and signs off 1.0, of 8ee45ac rebuilds 1.0 and then the 1.1
ECO on it (`runs/release_record.rst`), and of bd6cd11 builds 1.2 in one full
run. `rebuild_18` was a clean clone of 2eba522 with an empty build folder,
fast-forwarded to bd6cd11 during its routed ECO; bd6cd11 changes only the
views' script and the read-back's comment, which the run used after that
point, so it is the build of bd6cd11.

Release 1.1 changed one register behaviour. DSP_STATUS bit 6, FIFO_OVERFLOW,
was sticky until a dsp reset, and a write to DSP_STATUS ended with `reg_err`.
From 1.1 on, a write to DSP_STATUS is accepted, and one with bit 6 set clears
FIFO_OVERFLOW, unless an overflow falls in the same dsp cycle, which leaves the
bit set (`doc/interface.rst`, `doc/plan.rst`). Release 1.2 changes three
behaviours at reset and under backpressure, each a mend of a design fault
(`runs/faults_record.rst`): a COEF or MAP write that a dsp reset meets in
flight completes once, with the outcome that one access would have had; a
short stall of the link drops no packet while a buffer is free; and a reset
at any instant leaves the register port answering.

The figures below come from `rebuild_18` (release 1.2, commit bd6cd11)
unless a row names another run.

### ECO tools and the release 1.1 ECO

`flow/eco/` stays as the block's tool for the next functional ECO on a routed
database; it was last run in `rebuild_9` for release 1.1, whose Makefile
(commit 8ee45ac, section "Release 1.1 ECO") shows the steps as make targets.
The 1.1 ECO's patches, design-list script and sign-off configuration, which
release 1.2's new layout no longer needs, are kept in `eco/release_1_1/`,
outside the build and CI, with their paths at 8ee45ac, where they run.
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

### The flow

The block has its scan chains, balanced clock trees, timing repair in every
mode, and is routed to a GDS. Each fix sits in the stage that causes the miss
(`runs/closure_record.rst`, `runs/recovery_record.rst`): the tree stage gives
the controllers' registers their own clock buffer, takes the SRAM clocks from
higher nets of their domain's tree, buffers the static test controls and
restitches the scan chains leaf by leaf, the floorplan builds the wide M8 and M9 straps,
global routing keeps wires off M2 and M3, and shift repair gives the scan and
reset inputs their own hold margin. The routed-database ECO (`make eco`,
`flow/eco.tcl`) then sizes or splits clock leaves over the slew limit, repairs
setup by sizing, and repairs hold one mode at a time at the fast corner on
nets with at least 60 ps of setup slack, in two rounds, routing only the
changed nets, each routing attempt in a session of its own
(`runs/faults_record.rst`).

Whole runs of `make signoff` from a clean clone are listed in
`runs/README.rst` with their records. Those that signed off: `rebuild_5`
(1.0), `rebuild_6` and `rebuild_7` (1.0's flow), `rebuild_9` (1.1),
`rebuild_10` (the folded 1.1 sources with 1.1's flow, one own check failing)
and `rebuild_18` (1.2). Timing rests on the typical-only SRAM views, and IR
drop and power on Liberty and the macros' stated power, so those figures are
estimates. CI runs `make ci` on a clean clone, from an environment with only
`PATH` set and an empty `HOME`.

## Targets

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup, every mode, SS, 5% OCV | 889 ps (dsp), 1000 ps (pkt), no negative slack | worst +17.3 ps (func and capture at SS, `u_fft.u_stage4.line_carry_i` to `u_fft.u_stage4.line_q[0][21]`), shift +244.2 ps at SS; `slack` 78 of 78 items, no negative slack in any mode and corner | rebuild_18 | met (estimate) |
| hold, every mode, FF | no negative slack | worst +10.0 ps at FF in func, shift and capture (`u_pfb.ordered_q[488]` to a scan input of `u_pfb.tap[2]`) | rebuild_18 | met (estimate) |
| release 1.2 goals | setup at SS at least +7.4 ps, hold at FF at least +6.4 ps, cell area at most 9,900 um2, power at most 93.5 mW, at most 2,400 hold buffers | +17.3 ps, +10.0 ps, 9,700.4 um2, 90.29 mW on the bench's workload at TT (`goals` 10 of 10); 1,881 hold buffers (`make check-hold-buffers`: 492 scan, 69 SRAM, 2 crossing, 357 port, 961 functional) | rebuild_18 | met (power and timing estimates) |
| skew per domain | 80 ps | func: dsp 46.5 / 35.2 ps, pkt 41.4 / 38.2 ps, cfg 9.6 / 6.6 ps; capture: dsp 48.0 / 35.2 ps, pkt 41.4 / 38.2 ps; shift: scan_clk 57.1 / 42.6 ps (SS / FF) | rebuild_18, `make check-clocks` | met |
| insertion delay, dsp_clk and pkt_clk | 350 ps in func and capture | func: dsp 254.5 ps, pkt 267.3 ps; capture: dsp 301.0 ps, pkt 307.7 ps (SS) | rebuild_18, `make check-clocks` | met |
| port-register spread | 40 ps (sign-off bar 44 ps dsp, 50 ps pkt) | dsp 20.4 ps, pkt 28.6 ps (capture, SS), scan_clk in shift 27.8 ps | rebuild_18, `make check-clocks` | met |
| clock tree structure | a tree stage between each clock port and its registers | one buffer between each controller's port and its 7 registers; sign-off's `clocks` group passes 27 of 27, clock slew at every corner included | rebuild_18 | met |
| starting utilization | 54% | 54.04% | rebuild_18, `make check-floorplan` | met |
| outline | 1.2 tall by 1 wide, die at most 26,351 um2 | core 144.45 x 172.80 um (1.196), die 148.77 x 177.12 um, 26,350 um2, frozen in `flow/whittling_chn/setup.tcl` | rebuild_18 (`goals`) | met |
| signal routing | M1 to M7 | M2 to M7: no global overflow, 0 violations after detailed routing and after each ECO round, 0 antenna violations in the flow's check (sign-off's antenna check is N/A: the kit has no antenna rules); sign-off's routing check passes (0 opens, 0 shorts) | rebuild_18 | met |
| DRC and LVS | no class of error beyond a stock block's | drc passes on sign-off's sample of the die's windows (54 of 270), lvs passes | rebuild_18 | met |
| SLVT share | at most 35% of cells | 5.0% of 61,375 standard cells | rebuild_18, `make check-vt` | met |
| static IR drop | 3% per rail | VDD 2.80%, VSS 2.19% | rebuild_18 | met (estimate) |
| controller simulation | two pulses a trigger, none in shift, clean return, switch latency | 242 scenarios pass | rebuild_18, `make check-occ` | met |
| scan shift | every chain shifts | 16 of 16 chains on the final netlist | rebuild_18, `make check-scan` | met |
| capture-bus latency | exactly two register stages | 256 of 256 bits on the final netlist | rebuild_18, `make check-capture` | met |
| equivalence and crossings | sign-off's logic group | size, structure, equiv, rtl, crossings (20 of 20) and gate-level simulation (24 of 24) pass on the final netlist | rebuild_18 | met |
| function | sign-off's bench, mutants and faults | bench 18 of 18 items, mutants 96.7% (all) and 95.0% (control), faults 9 of 9, line and branch coverage 99.8% and 99.7% | rebuild_18 | met |
| hand-off views | each port's slack through the model and hold view within the read-back's 45 ps of the flat block's | read-back PASS in all nine sessions: inputs -31.3 to +13.0 ps in setup and -8.9 to -3.2 ps in hold, outputs -17.7 to +9.5 ps in setup and up to +34.0 ps in hold (SS; +21.1 at TT, +15.4 at FF); the netlist with its SPEF within 0.05 ps of the views session; the abstract's 737 pins and the pin order equal 1.1's | rebuild_18, `make check-views`, `make check-pins` | met |
| ECO size (release 1.1) | goals from the patch's 200 cells: at most 250 added, 200 removed, 0 moved, 500 nets rerouted | 200 cells added, 85 removed, 0 resized, 0 moved, 456 nets rerouted | rebuild_9 | met |
| sustained throughput | at least 995 samples per 1,000 cycles | 1000 | bench `workload` | met |
| size | about 50,000 cells (ceiling 100,000) | 61,375 standard cells after the tree, repair, routing and the routed ECO, 1,881 of them hold buffers; 52,828 cells by sign-off's count (buffers and ties aside) | rebuild_18 | over the plan, under the ceiling |
| whole `make signoff` | about five hours | 3 h 25 min (12,318 s) from the clean clone to the last own check, beside other runs on the machine: 2 h 32 min to the final database (detailed routing 47 min, the routed ECO 47 min), then the sign-off run beside the views (40 min) and the own checks (13 min) | rebuild_18 | met |

## Status

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`).
- The bit-exact reference model, the prototype filter and the buffer-pool
  analysis (`model/`), and the generated cases (`tests/cases/`).
- The whole RTL at full size (`rtl/`), with TAPS 3 set by trial synthesis,
  frozen with the outline above, derived in `doc/plan.rst` (section RTL
  freeze) and held in `flow/whittling_chn/setup.tcl`.
- The self-checking bench (`tb/chn_tb.sv`, fifteen runs, all passing), line
  and branch coverage of 99.8% and 99.7% (the `coverage` check runs in CI at
  90%, with no exclusions), and mutants (`runs/bench_record.rst`).
- Constraints for the three modes, with a written reason for every exception.
- Scan chains (16 of 756 to 757 flops, ordered by clock leaf), clock trees
  rooted at the controllers with their early leaves balanced, and repair of
  setup and hold in func, shift and capture.
- Routing: global routing without overflow, repair from the global routes,
  detailed routing to 0 violations, antenna check (0 violations), fill and GDS.
- The three design faults of the register bridge and the packet pool
  (`runs/faults_record.rst`): mended in the RTL (commits 499eff7 and
  4362806), with bench runs `reset_write` and `stall` in sign-off's bench and
  `reset_split` in `make check-bridge-split`, each failing on 35ea6e5 and
  passing after the mends, and the block laid out anew with them
  (`rebuild_18`, release 1.2, below).
- Release 1.2 (`runs/release_record.rst`, `runs/recovery_record.rst`,
  `runs/faults_record.rst`): `make signoff` of a clean clone with an empty
  build folder (`rebuild_18`) ended `SIGNOFF PASS whittling_chn: 29 passed`
  with all 10 own checks, and `signoff run --release` on the same build
  ended `SIGNOFF PASS whittling_chn: 30 passed` (rc 0). Against release 1.1 (`rebuild_9`): 1,881 hold buffers for
  4,832, 9,700.4 um2 of cells for 10,240.9, 90.29 mW for 98.5, and setup at SS
  +17.3 ps for +7.4, hold at FF +10.0 ps for +6.4 (estimates).
- The crossing, latch and bump entries of the sign-off configuration.
- The project's own checks, each seen to fail on a planted fault: controller
  simulation, four-state reset check, floorplan and scan rules, scan shift
  simulation, capture-bus register count, SLVT share, clock targets, hold
  buffer count, the read-back of the hand-off views and the pins against
  release 1.1's.
- The bench from a random start as well as from zeros, the test_mode switch
  latency specified and checked, and the mutant runs (`runs/bench_record.rst`):
  the macro model reports a bank input that moves in the clock's low phase,
  the bridge run pulses two dsp resets with pkt_clk stopped, and the filter
  restart mutant is proved equivalent at the reorder buffer with `scan_en` low
  (`tests/formal/fft_restart.sby`).
- Hand-off views (`make views`: GDS, LEF, netlist, Liberty and SDC per mode
  and corner, a hold view beside each timing model, SPEF per corner, pin
  order, checksums), read back in OpenROAD, OpenSTA and KLayout
  (`make check-views`; the figures of `doc/integration.rst` come from
  `rebuild_18`'s views), the test guide (`doc/test.rst`) and the integration
  notes (`doc/integration.rst`).
- Flat timing across a hierarchy does not apply, because the block is flat.
- Release 1.1 (`runs/eco1_record.rst`), made as an ECO on 1.0's routed
  database and signed off in `rebuild_9`; its sources are folded into main.

Open:
- `tb/pending` (the open-items list, which moved from `signoff/pending`)
  holds only the locked row `*`; no locked limit was found to misstate the
  requirements. No target is open. The weaknesses below stand.

Known weaknesses:
- The tree stage takes each SRAM clock from a higher net of its domain's
  tree, chosen by arrivals on placement wires, and keeps the branches 15 ps
  from the domain's earliest register. On `rebuild_11` the routed tree
  clocked one branch 34 ps earlier than that estimate; `rebuild_18` met hold
  everywhere with 69 hold buffers on SRAM inputs.
- The flow's own extraction read hold at FF up to 4 ps better than sign-off
  after the routed ECO (+5 ps there, +1.0 ps in sign-off on `rebuild_11`); the
  ECO's margin is 10 ps, and on `rebuild_18` both read +10.0 ps.
- The global router's incremental mode gave no guides to some nets that the
  routed ECO's earlier sessions had created (one in `rebuild_11`, 52 in
  `rebuild_12`); the ECO now creates each such net anew inside the
  incremental window and stops if a changed net still has none. Why the
  router leaves them out was not traced.
- The routed ECO's hold sessions repair one mode's hold at the fast corner;
  they keep off nets of paths with under 60 ps of setup slack at SS
  (`flow/eco_guard.tcl`). An endpoint whose whole fan-in is so guarded gets a
  buffer of its own at its pin.
- The tree stage's repairs may size a fixed flop (the capture bus's) to
  another width; the global-route repair and the routed ECO return such a
  cell to its own master, the tree stage does not yet.
- The tree-stage repairs (`flow/repair.tcl`) still load the slow and fast
  corners together, so in shift the generated clocks' latency mixes the two
  (the trap that the ECO's hold sessions avoid by loading the fast corner
  alone), and shift hold repair there may add more buffers than a fast-only
  view needs.
- The pool's margin at full link rate is one buffer on the worst maps (peak
  31 of 32 in `model/pool.py`), whose arrival times across the FIFO are
  approximate.
- `reset_split` models a split sample of the reset indicator by depositing
  into the bridge's flops; no simulation shows the split itself.
- The router keeps the design that it read at its first call for the rest
  of a session, so the ECO runs each routing attempt in a session of its own
  (`flow/eco_route.tcl`). The ECO's routing uses the router's step mode
  (`-single_step_dr` and `drt::step_dr`), which the router's Tcl marks as
  meant for algorithm development, and it holds the routed nets'
  non-default rule off while it routes, since the router reads those nets
  back without their taper. Its first steps still pass over the whole die,
  and reading the routed database back leaves the SE pin of
  `u_packetizer.u_pool.g_row[17].stamp[59]` without an access point, so in
  `rebuild_17` and `rebuild_18` the first attempt of round 1 stopped on
  DRT-1231 after about 8 minutes and a second one routed that net again.
- Hold at FF is met by +10.0 ps, a small margin; the block's ports are best
  timed flat at the chip's level (`doc/integration.rst`).
- Two mutants survive in sign-off's count. `!restart` in the filter's output
  valid: the project's own proof shows it equivalent with `scan_en` low, not
  with `scan_en` high. In the control set, `again` reset to 1 in the dsp
  bridge (`rtl/chn_reg_bridge.sv`, the cfg reset branch): by reasoning, not
  by a proof, the target reads `again` only while a request level stands,
  and every level rises with `again` written 0 in the same cycle, except
  where a cfg reset falls within the level synchronizer's delay of a rise;
  there the access that the cfg reset cuts reaches the target or not, and
  the specification says only that such an access is lost
  (`doc/interface.rst`). No bench run kills it, and it was first seen in
  `rebuild_17`'s sign-off. The register-file models have no input-phase check like the
  payload macro's (`runs/bench_record.rst`).
- Synthesis cannot buy setup margin with a tighter delay target: ABC's own
  critical path is an OR3 chain that it maps the same at 889, 720 and 550 ps.
  Setup is met only after repair.
- Through the hold views, output hold still reads up to +34.0 ps
  optimistic at SS: the hold view keeps the port load's delay that the
  model's tables already hold, and the arc from `pkt_rst_n` to `axis_tvalid`
  in shift and capture keeps its late delay. The hold view is made by moving
  the model's clock-to-output tables, and the inputs' constraints by the
  derates' share, which depends on OpenSTA 3.1.0's Liberty layout and path
  tags; a table that finds no arrival stops the session.
- The 1.1 bench's check that a clear met an overflow in one cycle rests on the
  runs' fixed clock periods and the once-a-frame overflow rule, not on a port
  that shows the cycle (`runs/bench_record.rst`).
- The ECO tool (`flow/eco/`) pairs the 8 registers that synthesis leaves
  unnamed by their order in each netlist; in release 1.1 sign-off's `equiv`
  proved the result.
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
| eco/release_1_1/ | the release 1.1 ECO's patches and configuration, as at 8ee45ac where they run |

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
