# Whittling-CHN

Whittling-CHN is a 64-bin critically sampled polyphase channelizer with VITA-49
packet output. It takes one complex 14-bit sample in every 1.125 GHz cycle,
filters it through a 3-tap polyphase filter bank and a 64-point streaming FFT,
rotates each bin by its phasor, groups the bins into up to 16 carriers and sends
one VITA-49 stream per carrier on a 64-bit AXI4-Stream link at 1 GHz. It is one
flat block, `whittling_chn`, in ASAP7, with about 59,000 cells and 10 SRAM
macros, to be signed off in three modes (func, shift, capture).

<img src="runs/cts.png" width="240" alt="layout after the clock tree">

The design has its scan chains and clock trees, is not yet routed, and is not
signed off. The figures
below come from a clean clone of commit b982991 (runs `place_clean` and
`mutants_2` in `runs/`), unless a row names another run. Timing rests on
the typical-only SRAM views, so every slack is an estimate.

## Targets

| target | limit | measured | run | status |
|---|---|---|---|---|
| dsp_clk setup, SS, OCV, placed | 889 ps, WNS >= -44 ps before routing | -6.0 ps (TNS -35.6 ps) in func and capture | place_clean | met for placement |
| pkt_clk setup, SS, OCV, placed | 1000 ps, WNS >= -50 ps before routing | +18.6 ps in func and capture | place_clean | met for placement |
| setup and hold, all modes, SS and FF, routed | no negative slack | hold at FF -16.2 ps before the clock tree and hold repair | place_clean | open |
| skew per domain | 80 ps | dsp 104 ps, pkt 80 ps, cfg 2 ps at SS (76, 71, 2 at FF) | cts_1 (1f77f8b) | open for dsp |
| insertion delay, dsp_clk and pkt_clk | 350 ps | at most 339 ps (dsp) and 350 ps (pkt) at SS | cts_1 (1f77f8b) | met, no margin on pkt |
| starting utilization | 54% | 54.3% | place_clean | met |
| outline | 1.2 tall by 1 wide | core 144.45 x 172.80 um (1.196) | place_clean | met |
| signal routing | M1 to M7 | set in the flow, not routed yet | | open |
| SLVT share | at most 35% of cells | 2.6% after placement | place_clean | met so far |
| static IR drop | 3% per rail | not run | | open |
| controller simulation | two pulses a trigger, none in shift, clean return | 242 scenarios pass | `make check-occ` | met |
| capture-bus latency | exactly two register stages | bench run `capture` passes on RTL; netlist count not written yet | bench | open for the netlist |
| sustained throughput | at least 995 samples per 1,000 cycles | 1000 | bench `workload` | met |
| size | about 50,000 cells (ceiling 100,000) | 59,313 placed, 70,248 after the tree and hold repair | place_clean, cts_1 | over the plan, under the ceiling |

## Status

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`) and the review table
  (`doc/design_review.rst`).
- The bit-exact reference model, the prototype filter and the buffer-pool
  analysis (`model/`), and the generated cases (`tests/cases/`).
- The whole RTL at full size (`rtl/`), with TAPS 3 set by trial synthesis.
- The self-checking bench (`tb/chn_tb.sv`, twelve runs, all passing), line and
  branch coverage of 99.7% and 99.5%, and mutants (27 of 30, and 19 of 20 in
  control logic, run `mutants_2`).
- Constraints for the three modes and the flow through placement, with placed
  timing within 5% of the period.
- Scan chains (16 of 757 to 758 flops, stitched by location) and clock trees
  rooted at the controllers.
- The controller simulation, the four-state reset check and the floorplan and
  scan rule check, each seen to fail on a planted fault.

Open, each listed in `signoff/pending`:
- Routing: global routing has no overflow, and detailed routing was stopped with
  969 violations left after three iterations (run `cts_1`).
- dsp_clk skew of 104 ps against 80, shift hold of -31.7 ps at FF, and a
  reasoned exception for the scan-port paths in func and capture.
- GDS, the whole sign-off run, the scan shift simulation, the capture-bus
  register count on the final netlist, and the IR drop.
- Flat timing across a hierarchy does not apply, because the block is flat.

## Documents

| document | content |
|---|---|
| doc/plan.rst | specification: function, numerics, packet format, resets, clocks, floorplan |
| doc/interface.rst | ports, registers, and the outcome wherever requests meet |
| doc/design_review.rst | faults found in the plan, their fixes and covering tests |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The build needs the installed Yosys (with read_slang), OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the
project's sign-off. Only `SIGNOFF PASS` from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks beside the flow through placement, then the early sign-off of the placed design and the project's own checks |
| `make synth`, `make floorplan`, `make place`, `make timing` | one flow stage each, into `build/whittling_chn/` |
| `make check-occ`, `make check-reset`, `make check-floorplan`, `make check-model` | the project's own checks |
| `python3 model/gen_cases.py` | regenerate the test cases from the model |

## Test command

    make ci

CI (`.ci/run`) installs its packages and runs this command.
