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
endpoints, at the scan inputs. Run `rebuild_2` (commit a64b1bb, 20 ps of
shift hold margin everywhere) failed worse at the scan inputs, and run
`rebuild_3` (commit ae2d5f8) was stopped in the ECO's routing. Run `rebuild_4`
(commit 3ca427b, 40 ps more shift hold margin at the 16 scan inputs) routed
clean in 3 h 17 min. Its ECO read removal at the `dsp_rst_n` synchronizer at
-6.3 ps on the flow's extraction and added 11 hold buffers, but the ECO's
routing passes over the whole die three times before repairing anything, and
in both ECO runs it stopped on a flop pin without an access point (the
first retry misread the pin's name, the second started the routing over), so
`make signoff` did not end within the session. The routed database of `rebuild_4` was then
signed off without the ECO, as the ECO passes a database through when it has
nothing to change (run `rebuild_4_noeco`, build at commit 9265895): every
sign-off group passed and the `slack` group failed only on the pending row,
since nothing failed under it (the same removal reads +3.7 ps in sign-off).
The pending slack row is therefore removed. This is not a release: the ECO
was passed over by hand, so release 1.0 is not signed off, and the block
awaits a `make signoff` that ends SIGNOFF PASS. The figures in the table come
from `rebuild_4_noeco` unless a row names another run. Timing rests on the
typical-only SRAM views, and IR drop on Liberty and 2 mW a macro, so those
figures are estimates. CI passed on a clean clone of commit 2a8e03b (7
passed, 0 failed, 1,374 s).

## Targets

| target | limit | measured | run | status |
|---|---|---|---|---|
| setup, every mode, SS, 5% OCV | 889 ps (dsp), 1000 ps (pkt), no negative slack | worst +15.2 ps (func and capture at SS), TNS 0 in every mode and corner | rebuild_4_noeco | met (estimate) |
| hold, every mode, FF | no negative slack | worst +2.9 ps at FF in func, shift and capture, TNS 0; `dsp_rst_n` removal in shift +3.7 ps at FF. Earlier: rebuild_1 shift -5.0 ps at FF (`scan_in[4]`), rebuild_2 shift -46.2 ps at FF (`scan_in[14]`) | rebuild_4_noeco | met (estimate) |
| skew per domain | 80 ps | func: dsp 58.0 / 49.5 ps, pkt 52.4 / 49.2 ps, cfg 3.3 / 2.7 ps; shift: scan_clk 67.8 / 56.5 ps (SS / FF) | rebuild_4_noeco, `make check-clocks` | met |
| insertion delay, dsp_clk and pkt_clk | 350 ps in func and capture | func: dsp 276.8 ps, pkt 287.1 ps; capture: dsp 317.9 ps, pkt 329.2 ps (SS), inside the 330 ps aim | rebuild_4_noeco, `make check-clocks` | met |
| port-register spread | 40 ps (sign-off bar 44 ps dsp, 50 ps pkt) | dsp 21.8 ps (capture), pkt 37.7 ps (capture), scan_clk in shift 38.8 ps (worst of SS and FF over the modes) | rebuild_4_noeco, `make check-clocks` | met |
| clock tree structure | a tree stage between each clock port and its registers | one buffer between each controller's port and its 7 registers; sign-off's `clocks` group passes 27 of 27 | rebuild_4_noeco | met |
| starting utilization | 54% | 54.3% | rebuild_1, `make check-floorplan` (the floorplan is unchanged since) | met |
| outline | 1.2 tall by 1 wide, die at most 26,351 um2 | core 144.45 x 172.80 um (1.196), die 148.77 x 177.12 um, 26,350 um2, frozen in `flow/whittling_chn/setup.tcl` | rebuild_4_noeco (`goals`) | met |
| signal routing | M1 to M7 | M2 to M7: no global overflow, 0 violations in the router's own report, 0 antenna violations; sign-off's routing check passes | rebuild_4_noeco | met |
| DRC and LVS | no class of error beyond a stock block's | drc passes on sign-off's sample of the die's windows (54 of 270), lvs passes | rebuild_4_noeco | met |
| SLVT share | at most 35% of cells | 6.8% of 67,181 standard cells | rebuild_4_noeco, `make check-vt` | met |
| static IR drop | 3% per rail | VDD 2.83%, VSS 2.21% | rebuild_4_noeco | met (estimate) |
| controller simulation | two pulses a trigger, none in shift, clean return, switch latency | 242 scenarios pass | rebuild_1, `make check-occ` | met |
| scan shift | every chain shifts | 16 of 16 chains on the final netlist | rebuild_4_noeco, `make check-scan` | met |
| capture-bus latency | exactly two register stages | 256 of 256 bits on the final netlist | rebuild_4_noeco, `make check-capture` | met |
| equivalence and crossings | sign-off's logic group | size, structure, equiv, rtl, crossings (20 of 20) and gate-level simulation pass on the final netlist | rebuild_4_noeco | met |
| sustained throughput | at least 995 samples per 1,000 cycles | 1000 | bench `workload` | met |
| size | about 50,000 cells (ceiling 100,000) | 67,181 standard cells after the tree, repair and routing, 4,808 of them hold buffers | rebuild_4_noeco | over the plan, under the ceiling |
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
- A `make signoff` that ends SIGNOFF PASS from a clean checkout, and with it
  release 1.0. Commit 807c631 gives the reset inputs the scan inputs' 40 ps
  in shift repair, so that the ECO's own extraction has nothing to repair and
  the routed database passes through; no run has it yet.
- The ECO's detailed routing passes over the whole die even for a few nets:
  the router reads the routed nets as already routed and leaves them in
  place, but each of its first three iterations visits every window (about
  25 minutes each on 14 threads in `rebuild_4`, 1,734 violations after the
  first), and in `rebuild_4` it stopped in its third iteration with
  DRT-1231 on `u_packetizer.u_pool.g_row[23].stamp[3]`'s D pin in both ECO
  runs, whose cause was not found; the retry then starts the routing again. Removing the
  untouched nets' guides, marking their wires fixed, and routing the
  neighbouring cells' nets again did not change this (`runs/closure_record.rst`).
- The flow's extraction reads port hold paths in shift about 8 to 10 ps more
  pessimistic than sign-off's (`rebuild_1` and `rebuild_3`, `rebuild_4`), so
  the ECO's 5 ps margin can ask for a repair that sign-off does not.
- The run time of `make signoff`: about 5.5 hours in `rebuild_1`, against
  about five; `rebuild_4` reached the routed database in 3 h 17 min, and an
  ECO that routes adds over an hour.
- Release 1.0 is not signed off: the release run on `rebuild_2` failed on the
  shift hold miss, and the one on `rebuild_4` did not start, since its ECO did
  not end.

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
  are not from a signed-off run (`doc/integration.rst`). The `make signoff`
  of `rebuild_4_noeco` built the same views from its final database and read
  them back (`make check-views` PASS, checksums matching), and its pin order
  equals `doc/whittling_chn_pin_order.txt` line for line; the notes' figures
  still name `rebuild_1`.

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
