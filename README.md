# Whittling-CHN

Whittling-CHN is a 64-bin critically sampled polyphase channelizer with VITA-49
packet output. It takes one complex 14-bit sample in every 1.125 GHz cycle,
filters it through a 3-tap polyphase filter bank and a 64-point streaming FFT,
rotates each bin by its phasor, groups the bins into up to 16 carriers and sends
one VITA-49 stream per carrier on a 64-bit AXI4-Stream link at 1 GHz. It is one
flat block, `whittling_chn`, in ASAP7, with 67,154 standard cells after the
clock tree, repair and routing, and 10 SRAM macros, to be signed off in three
modes (func, shift, capture).

<img src="runs/routed.png" width="240" alt="routed layout">

The block has its scan chains, balanced clock trees, timing repair in every
mode, and is routed to a GDS. The first full pass ended SIGNOFF OPEN (run
`signoff_3`) on a database that the scripts no longer rebuild: routing from an
older route script and an ECO that repaired what earlier stages had left. Each
of those fixes now sits in the stage that causes the miss
(`runs/closure_record.rst`): the tree stage gives the controllers' registers
their own clock buffer, sizes the SRAM clock leaves, buffers the static test
controls and restitches the scan chains leaf by leaf, the floorplan builds the
wide M8 and M9 straps, and global routing keeps wires off M2 and M3. The
routed-database ECO stays as `make eco` for what a rebuild leaves.

Four whole runs of `make signoff` from a clean clone with an empty build
folder have been made (`runs/closure_record.rst`). Run `rebuild_1` (commit
f040b68) missed only hold in shift mode at FF, by 5.0 ps on 2 of 37,126
endpoints. Run `rebuild_2` (commit a64b1bb, shift repair with 20 ps of hold
margin) was also the release run: `signoff run --release` ran on its build
beside make's own `signoff run`. Its `slack` group failed on hold in shift,
-46.2 ps at FF, -39.7 ps at TT and -27.0 ps at SS, from `scan_in[14]` to the
first flop of chain 14, and every other group that reported passed; the machine
was replaced before either run printed its verdict line. Run `rebuild_3`
(commit ae2d5f8, shift repair back at 10 ps and the ECO's hold step) routed
exactly as `rebuild_1` did in 3 h 45 min, and the ECO's hold step repaired the
shift misses with 15 buffers, but the ECO's detailed routing of those 30 nets
passed over the whole die like a full routing, so the run was stopped before
sign-off. Run `rebuild_4` (commit 3ca427b, 40 ps more shift hold margin at
the scan inputs) routed clean in 3 h 17 min with no scan input among the
shift hold misses, but the reset input `dsp_rst_n` missed removal by 6.3 ps
at FF on the ECO's extraction, and the ECO's routing of its 11 hold buffers
stopped on a pin name that the retry of ae2d5f8 misread. Commit 9265895
fixes the retry, and `rebuild_4`'s ECO and sign-off then ran again in the
same build from the routed database (see the run's record for how far it
got). The block is therefore not signed off, and release 1.0 is not
signed off. `signoff/pending` lists the miss. The figures in the table come
from `rebuild_1`, the best routed database with a sign-off run, unless a row
names another run.
Timing rests on the typical-only SRAM views, and IR drop on Liberty and 2 mW
a macro, so those figures are estimates. CI passed on a clean clone of commit
3ca427b (7 passed, 0 failed, 1,430 s).

## Targets

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup, every mode, SS, 5% OCV | 889 ps (dsp), 1000 ps (pkt), no negative slack | worst +12.9 ps over func, shift and capture | rebuild_1 | met (estimate) |
| hold, every mode, FF | no negative slack | shift at FF: -5.0 ps on 2 of 37,126 endpoints (`scan_in[4]` to its chain's first flop); func and capture met. rebuild_2: shift -46.2 ps at FF, -27.0 ps at SS (`scan_in[14]`). rebuild_4, on the ECO's extraction before its hold step: shift -6.3 ps at FF at `dsp_rst_n`'s removal, no scan input among the misses | rebuild_1, rebuild_2, rebuild_4 | missed, in `signoff/pending` |
| skew per domain | 80 ps | func: dsp 57.7 / 49.2 ps, pkt 47.0 / 44.6 ps, cfg 3.2 / 2.8 ps; shift: scan_clk 69.8 / 53.6 ps (SS / FF) | rebuild_1, `make check-clocks` | met |
| insertion delay, dsp_clk and pkt_clk | 350 ps in func and capture | func: dsp 276.5 ps, pkt 278.9 ps; capture: dsp 317.3 ps, pkt 326.7 ps (SS), inside the 330 ps aim | rebuild_1, `make check-clocks` | met |
| port-register spread | 40 ps (sign-off bar 44 ps dsp, 50 ps pkt) | dsp 21.1 ps (capture), pkt 33.3 ps, scan_clk in shift 35.3 ps (worst of SS and FF over the modes checked) | rebuild_1, `make check-clocks` | met |
| clock tree structure | a tree stage between each clock port and its registers | one buffer between each controller's port and its 7 registers; sign-off's tree items pass | rebuild_1 | met |
| starting utilization | 54% | 54.3% | rebuild_1, `make check-floorplan` | met |
| outline | 1.2 tall by 1 wide, die at most 26,351 um2 | core 144.45 x 172.80 um (1.196), die 148.77 x 177.12 um, 26,350 um2, frozen in `flow/whittling_chn/setup.tcl` | rebuild_1 (`goals`, `make check-floorplan`) | met |
| signal routing | M1 to M7 | M2 to M7: no global overflow, 0 violations in the router's own report, 0 antenna violations; sign-off's routing check passes | rebuild_1 | met |
| DRC and LVS | no class of error beyond a stock block's | drc passes on sign-off's sample of the die's windows, lvs passes | rebuild_1 | met |
| SLVT share | at most 35% of cells | 6.8% of 67,154 standard cells | rebuild_1, `make check-vt` | met |
| static IR drop | 3% per rail | VDD 2.83%, VSS 2.21% | rebuild_1 | met (estimate) |
| controller simulation | two pulses a trigger, none in shift, clean return, switch latency | 242 scenarios pass | rebuild_1, `make check-occ` | met |
| scan shift | every chain shifts | 16 of 16 chains on the final netlist | rebuild_1, `make check-scan` | met |
| capture-bus latency | exactly two register stages | 256 of 256 bits on the final netlist | rebuild_1, `make check-capture` | met |
| equivalence and crossings | sign-off's logic group | size, structure, equiv, rtl, crossings (20 of 20) and gate-level simulation pass on the final netlist | rebuild_1 | met |
| sustained throughput | at least 995 samples per 1,000 cycles | 1000 | bench `workload` | met |
| size | about 50,000 cells (ceiling 100,000) | 67,154 standard cells after the tree, repair and routing, 4,770 of them hold buffers | rebuild_1 | over the plan, under the ceiling |
| whole `make signoff` | about five hours | 4 h 04 min to the final database, about 5.5 hours in all (rebuild_2: 4 h 30 min to the final database, with CI beside its first hour; rebuild_3: 3 h 45 min to the routed database, and an ECO routing pass of over an hour; rebuild_4: 3 h 17 min to the routed database, then an ECO whose routing took about 27 min a pass over the die) | rebuild_1, rebuild_2, rebuild_3, rebuild_4 | missed |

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
  detailed routing, antenna check (0 violations), fill and GDS.
- The fixes of the first pass in their own stages (`runs/closure_record.rst`):
  a clock buffer for each controller's registers with the port levels removed,
  SRAM clock leaves sized, static test controls buffered, chains restitched by
  clock leaf (scan hold buffers from 4,311 to 872), balance buffers padded,
  global routes kept off M2 and M3, the frozen outline in the setup file, the
  M8 and M9 straps in the floorplan, and new cells named apart from their nets.
- Whole sign-off runs `signoff_1` to `signoff_3`, all three modes at SS, TT
  and FF, with their figures in `runs/signoff.csv` (`--record`).
- The crossing, latch and bump entries of the sign-off configuration.
- The project's own checks, each seen to fail on a planted fault: controller
  simulation, four-state reset check, floorplan and scan rules, scan shift
  simulation, capture-bus register count, SLVT share, clock targets and the
  read-back of the hand-off views.
- The bench from a random start as well as from zeros, the test_mode switch
  latency specified and checked, and the fourth mutant run, 29 of 30 and 20 of
  20 on control (`runs/bench_record.rst`): the macro model reports a bank
  input that moves in the clock's low phase, the bridge run pulses two dsp
  resets with pkt_clk stopped, and the filter restart mutant is proved
  equivalent at the reorder buffer with `scan_en` low
  (`tests/formal/fft_restart.sby`).
- Hand-off views (`make views`: GDS, LEF, netlist, Liberty and SDC per mode and
  corner, SPEF per corner, pin order, checksums) read back in OpenROAD, OpenSTA
  and KLayout (`make check-views`), the test guide (`doc/test.rst`) and the
  integration notes (`doc/integration.rst`).
- Flat timing across a hierarchy does not apply, because the block is flat.

Open:
- Hold in shift mode at the ports: -5.0 ps at FF on 2 endpoints in
  `rebuild_1`, -46.2 ps at FF in `rebuild_2` (`signoff/pending`). With 40 ps
  more margin at the scan inputs in shift repair, `rebuild_4` left no scan
  input among the misses, but the reset input `dsp_rst_n` missed removal at
  its synchronizer by 6.3 ps at FF on the ECO's extraction (its clock 43 ps
  after the mean arrival that the port's budget counts from). The ECO's hold
  step repairs it (11 buffers, +5.0 ps on its own extraction); no sign-off
  figure exists for that repair yet.
- The ECO's detailed routing passes over the whole die even for a few nets:
  the router reads the routed nets as already routed and leaves them in
  place, but each of its first three iterations visits every window (about
  27 minutes each on 12 threads in `rebuild_4`, 1,607 violations after the
  first), so an ECO that changes anything takes well over an hour. Removing
  the untouched nets' guides, and marking their wires fixed as well, did not
  change its pace (`runs/closure_record.rst`).
- The run time of `make signoff`: about 5.5 hours in `rebuild_1`, against
  about five; `rebuild_4` reached the routed database in 3 h 17 min, and an
  ECO that routes adds over an hour (`runs/closure_record.rst`).
- Release 1.0 is not signed off: the release run on `rebuild_2` failed on the
  shift hold miss, and the one on `rebuild_4` had not started when its ECO
  stopped.

Known weaknesses:
- One mutant survives in sign-off's count, `!restart` in the filter's output
  valid. The project's own proof shows it equivalent with `scan_en` low, not
  with `scan_en` high. The register-file models have no input-phase check like
  the payload macro's (`runs/bench_record.rst`).
- Synthesis cannot buy setup margin with a tighter delay target: ABC's own
  critical path is an OR3 chain that it maps the same at 889, 720 and 550 ps.
  Setup is met only after repair.
- The timing models read optimistic against the flat block at the ports, in
  output hold by up to 179 ps at SS (`doc/integration.rst`), so time hold at
  the block's ports flat.
- The register bridge needs a target clock of at least twice the cfg clock,
  which holds in func mode but not for capture pulses.
- Gate-level simulation was not run with the random-start bench.
- The views come from `rebuild_1`'s final database, rewritten with the views
  script of commit 448f79f and read back there (`make check-views` PASS); they
  are not from a signed-off run (`doc/integration.rst`).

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
| `make views`, `make check-views` | hand-off views of the final database, and their read-back |
| `make signoff` | the whole build to GDS, the views, `signoff run` and every own check; it takes hours and runs outside CI |
| `make check-occ`, `make check-reset`, `make check-floorplan`, `make check-model` | own checks run in CI |
| `make check-scan`, `make check-capture`, `make check-vt`, `make check-clocks` | own checks of the final netlist and database |
| `python3 model/gen_cases.py` | regenerate the test cases from the model |

## Test command

    make ci

CI (`.ci/run`) installs its packages and runs this command.
