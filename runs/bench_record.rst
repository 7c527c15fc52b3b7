First bench runs and mutants
============================

The twelve runs of ``tb/chn_tb.sv`` were first run together on the integrated
RTL at commit 3d28ee6. Eleven passed. ``reset_pkt`` failed its check of the
WORDS_DISCARDED register::

   [tb] FAIL reset_pkt: WORDS_DISCARDED 14 after a pkt reset, expected 0

After a pkt reset about ten words into a frame, the FIFO's hold released while
the merge was still inside that frame, and the merge wrote the rest of it
without a descriptor. The reader then discarded those words. Packets on the link
stayed correct, but the plan says a frame reaches the FIFO whole or not at all
and the writer resumes at a descriptor.

The merge now skips the rest of any frame that lost a word (commit 26fd038).
All twelve runs then passed in ``signoff run --only bench`` in 41 s, with
``FIGURE samples_per_kcycle 1000``.

The first mutant run (``--only mutants,coverage``) on the same commit:

=========================  ===========  ==========
item                       result       bar
=========================  ===========  ==========
coverage                   pass         90% lines and branches
mutants, all               25 of 30     26
mutants, control           17 of 20     14
=========================  ===========  ==========

Four survivors are in test-mode logic (the clock switch, the controller's pulse
count, the reset bypass), which no run reached with ``test_mode`` at 0. One
inverts a payload bank's clock, which a zero-delay simulation does not show. One
removes ``restart`` from the filter's output valid in the cycle in which the
FFT drops its input anyway. Two are in the packetizer's output register and the
FIFO's reset handshake. These need better tests, which are the next work.

Second mutant run
-----------------

The capture run gained a test-mode phase (two dsp pulses per capture counted
through the capture bus, shift on scan_clk, registers with the cfg domain on
scan_clk, the reset bypass, the return to functional clocking), and the
backpressure run now stalls each packet's last beats. On commit b982991:

=========================  ===========  ==========
item                       result       bar
=========================  ===========  ==========
coverage, lines            99.67%       90%
coverage, branches         99.48%       90%
mutants, all               27 of 30     26
mutants, control           19 of 20     14
=========================  ===========  ==========

Three survivors remain, each for a reason found by running it:

- ``chn_pfb.sv:337``, ``!restart`` stuck at 1 in the filter's output valid. The
  sample that leaks in the restart cycle reaches only FFT registers that the
  restart clears, or that the next frame start overwrites before they are read.
  It is equivalent at the ports, though the proof did not finish in time.
- The one-stage select synchronizer in the dsp clock switch. The switch then
  moves one dsp cycle sooner after ``test_mode`` changes and stays glitch-free.
  The specification gives no switch latency.
- Bank 1's RAM clock inverted. The macro's inputs are registered and held for
  the whole cycle, so a zero-delay simulation cannot see it. It is a timing
  fault, which timing sign-off covers.

``w_wait`` in the FIFO handshake, a survivor of the first run, was not drawn
again. It matters only when a dsp reset meets a standing acknowledge within
about six cycles of the previous handshake, and a forced case in a scratch
copy showed no difference at the ports.

Weaknesses left: the merge's latency assertion fires at time 0 from a random
start, before any reset has acted (``+verilator+rand+reset+2``). Sign-off's
bench and mutant runs start from zeros, and netlists carry no assertions.

Third mutant run: random start and the survivors
------------------------------------------------

From a random start (``+verilator+rand+reset+2``) the bench stopped at time 0
in the merge's latency assertion, on commit eb9003e::

   [0.0 ns] %Error: chn_merge.sv:388: Assertion failed in chn_tb.dut.u_merge: 'assert' failed.

The assertion is gated only by the synchronized dsp reset, which holds any
value until the clock switch has settled and the reset synchronizer has seen
two edges. The bench now turns the design's assertions off at time 0
(``$assertoff`` on ``dut``) and back on once dsp_rst_n and pkt_rst_n have each
been low for 18 port cycles. A run in which they never come back on fails. The
twelve runs are repeated from a random start as an ``[[extra_bench]]`` in
``signoff/whittling_chn.toml``, each with its own seed (101 to 112). Sign-off
runs that bench with the mutants and coverage, not in ``--only bench``. The RTL
is unchanged.

For the survivors, the specification now gives the test_mode switch latency
(``interface.rst``, "Test mode switch latency"): two functional edges still
reach the domain after test_mode rises, and edge 3 is the first after it falls.
The controller simulation checks both numbers exactly for the dsp and pkt
controllers at every phase, and the capture run checks the dsp switch on
``cap_out``. The reset run now adds a second one-cycle dsp reset three cycles
after the first, while the FIFO's acknowledge of the first handshake should
still stand.

Both mutant runs were made with ``signoff run signoff/whittling_chn.toml -j 3
--only mutants,coverage``. The bench passed with ``--only design,bench`` on 7a08866 in
165 s, with ``FIGURE samples_per_kcycle 1000``. In the mutant run every run
without a mutant passed: the twelve tests from zeros and again from all ones,
and the twelve random-start runs twice each.

=========================  ===========  ===========  ==========
item                       eb9003e      7a08866      bar
=========================  ===========  ===========  ==========
coverage, lines            99.67%       99.84%       90%
coverage, branches         99.48%       99.65%       90%
mutants, all               27 of 30     28 of 30     26
mutants, control           19 of 20     19 of 20     14
=========================  ===========  ===========  ==========

Each new check was run once on a bad input:

==========================  ========================================  ==============================
check                       bad input                                 result
==========================  ========================================  ==============================
assertions after turn-on    pair written one cycle early              fails at 8843 ns, from zeros
                            (scratch ``chn_merge.sv``)                and from a random start
assertions never on         turn-on after 10^6 edges (scratch bench)  fails at the end of the run
switch latency, capture     mutant 16                                 fails on entry and on return
run
switch latency, controller  ``chn_sync #(.STAGES(1))`` as the         112 of 242 scenarios fail
simulation                  select synchronizer
bank clock edge, reset      bank 1 on ``~clk``                        fails for bank 1 only
simulation                  (scratch ``chn_pkt_bank.sv``)
second dsp reset            ``w_wait`` stuck at 0                     passes at gaps of 0 to 10 dsp
                            (scratch ``chn_cdc_fifo.sv``)             cycles, so not seen failing
==========================  ========================================  ==============================

Some of the lines that they printed::

   [8843.0 ns] %Error: chn_merge.sv:388: Assertion failed in chn_tb.dut.u_merge: 'assert' failed.
   [tb] ERROR at 4622.8 ns: the design assertions were never turned on
   [tb] ERROR at 777.0 ns: 1 dsp_clk edges reached the dsp domain after test_mode rose, expected 2
   [tb] ERROR at 4317.9 ns: dsp_clk edge 2 after test_mode fell was the first to reach the dsp domain, expected edge 3
   [occ dsp] error at 98.060 ns: 1 functional edges passed after test_mode rose, expected 2
   [occ dsp] FAIL return, scan_en high, scan_clk stopped, phase 0/8, first functional edge 2: functional rise 2 after test_mode fell was the first at clk_out, expected 3 (1 errors)
   [reset] 1.800 ns, payload bank 1: macro inputs moved 0.500 ns after the macro's rising clock edge
   [reset] FAIL payload bank 1: 1 of 1 input moves away from a rising edge of the macro clock

Three survivors remain:

- ``chn_ram_256x64.sv:11``, bank 1's macro on the inverted clock. A checker
  bound to the macro model was tried in the bench and passed on the design, but
  sign-off's design check refuses a bench that reaches inside the design
  (``fail bench/inside: 1 places where the bench reaches inside the design:
  tb/chn_tb.sv:2255 bind fakeram_256x64``), so it was taken out before it ran on
  the mutant. Without delays nothing differs at the ports. The bank registers
  every macro input on the rising edge, so the macro takes the same values half
  a cycle early, and its read data, which also comes half a cycle early, is
  taken a cycle after the read. A difference would need two reads of one bank
  in consecutive cycles, which the word interleave rules out (read from the RTL,
  not simulated). The four-state reset simulation (``make check-reset``) now
  catches it, but it sees only one input move per bank, the reset of the
  enables, because it sends no packets. An edge check inside the macro model
  would let the bench catch it.
- ``chn_pfb.sv:337``, ``!restart`` removed. Two proofs were run with SBY
  (``abc pdr``) on two copies of ``chn_fft``, one fed ``valid & !restart`` and
  one ``valid``, asserting equal ``out_valid`` and ``out_first`` in every cycle
  and equal data, position and tag whenever ``out_valid`` is high. The reorder
  buffer takes nothing else (read from the RTL). With ``test_en`` free the proof was stopped at
  its 30-minute limit. With ``test_en`` held low it was stopped at its
  40-minute limit. Both are undecided, so the mutant is not proved equivalent.
- ``chn_cdc_fifo.sv:102``, ``w_wait`` stuck at 0. The second dsp reset did not
  catch it at any gap. The handshake that it loses follows a dsp reset, after
  which the merge writes nothing for hundreds of cycles. Both FIFO pointers are
  then still zero, so the lost handshake changes nothing. The bench cannot see
  whether the second reset met the acknowledge window.

Gate-level simulation was not run with the new bench. The cfg switch's latency
is specified but not simulated. The bench checks only the dsp
switch, and the controller simulation checks the dsp and pkt controllers.

Fourth mutant run: tests for the three survivors
------------------------------------------------

Bank 1's macro on the inverted clock (``chn_ram_256x64.sv:11``) is now caught
by the macro's own model. ``macros/fakeram_256x64.v`` reports an enabled rising
edge whose inputs moved in the low phase before it. In a zero-delay simulation a
register on the macro's clock moves its output in the time step of the rising
edge, so a move in the low phase was launched by a falling edge or by another
clock. On the inverted clock the bank's registers move the macro inputs at the
macro's falling edge, and the first access to bank 1 stops the run. Verilator
prints the ``$error`` and stops there, because its error limit is 1, so the run
never prints BENCH PASS. Icarus prints an ``ERROR:`` line and goes on, and the
four-state reset simulation counts that line as a failed assertion. Values set
at time 0 are not counted as moves, since that is when a simulator fills a
random or all-ones start. The first version waited on the inputs in an
``always`` block, which Verilator runs only when a signal read in its body
changes. It never saw a move and passed on the mutant, so the model now waits
on the inputs in a process.

``w_wait`` stuck at 0 (``chn_cdc_fifo.sv:102``) loses the handshake of a dsp
reset that begins and ends while the acknowledge of the previous handshake
still stands. With both clocks running, that acknowledge falls about six cycles
after the previous reset, and the merge writes nothing for hundreds of cycles
after a dsp reset, so both pointers are still zero and nothing differs at the
ports. The acknowledge stands longer only while pkt_clk is stopped, because the
read side drops it only after it has seen the flag fall. The bridge run now ends
with that case. Once the link is quiet, the bench holds dsp_rst_n low, stops
pkt_clk 12 dsp cycles later, releases the reset 12 cycles after that, and pulses
it again for 2 cycles, 3 cycles later. It then replays the stimulus. The second
reset's hold has to wait for pkt_clk, so every frame is skipped, and after 2000
cycles DSP_STATUS must show ENABLED with FIFO_OVERFLOW clear. With the mutant the
hold falls at the end of the reset, the merge fills the FIFO that nothing reads,
and DSP_STATUS reads 0xC5. After pkt_clk runs again the run checks that packets
arrive (32 in the run), that FIFO_OVERFLOW is still clear and that
WORDS_DISCARDED is 0. ``interface.rst`` gives this outcome among the requests
that meet. The contents of the packets after the resets are not compared.

``!restart`` removed from the filter's output valid (``chn_pfb.sv:337``) is
proved equivalent at the reorder buffer for ``scan_en`` low.
``tests/formal/fft_restart.sby`` drives two copies of ``chn_fft``, one with
``valid & !restart`` and one with ``valid``, from registered free inputs, each
followed by ``chn_reorder``. Besides equal outputs it asserts the invariants
that make the proof inductive: equal valid and filled bits, equal delay lines,
equal input position and frame tag once ``running`` is set, and every pipeline
register equal whenever its valid bit is set. The twiddle multipliers' Booth
rows and compressor trees are cut to free values that are equal whenever their
operands are equal, which only adds behaviour. Without the cut the induction
step was stopped after 10 minutes. With it, k-induction at depth 6 (three clock
cycles, with multiclock for the line clock gates) passed from zeros in 207 s.
The cover task shows that the input position and the frame tag do differ
between the copies. Run it from ``tests/formal`` with ``sby -f
fft_restart.sby -d DIR prove``. Nothing but ``u_fft`` reads ``pfb_valid``, and
the reorder buffer reads the FFT's position, data and tag only with its valid
(read from the RTL). Sign-off still counts the mutant as a survivor, because its
own proof is still undecided.

The bench passed with ``signoff run signoff/whittling_chn.toml -j 2 --only
design,bench`` on a0a6cdb in 247 s, with ``FIGURE samples_per_kcycle 1000``. The
bridge run now takes 1.2 s of the 7.6 s that the twelve runs take together. The
mutant run was ``signoff run signoff/whittling_chn.toml -j 2 --only
mutants,coverage`` on the same commit::

   PASS  coverage     3 of 3 items passed, 937 s
   PASS  mutants      2 of 2 items passed, 1566 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 6 (all): rtl/chn_pfb.sv:337: '!restart' stuck at 1, in the logic of u_pfb.pfb_valid
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

=========================  ===========  ===========  ==========
item                       7a08866      a0a6cdb      bar
=========================  ===========  ===========  ==========
coverage, lines            99.84%       99.84%       90%
coverage, branches         99.65%       99.65%       90%
mutants, all               28 of 30     29 of 30     26
mutants, control           19 of 20     20 of 20     14
=========================  ===========  ===========  ==========

Each new check was run on a bad input:

===========================  ==========================================  ================================
check                        bad input                                   result
===========================  ==========================================  ================================
macro input phase            mutant 27, in the mutant run                workload fails at 8868 ns, at
                                                                         the first access to bank 1
macro input phase            mutant 27 on the third run's mutant         workload, reset_pkt and bridge
                             netlist (scratch build), from zeros and     fail, capture passes because it
                             from all ones                               sends no packets
dsp resets with pkt_clk      mutant 103, in the mutant run and on the    bridge fails at 35624.7 ns,
stopped                      scratch build from zeros and all ones       DSP_STATUS reads 0xC5
FFT restart proof            the mutant copy with its restart tied low   bounded check fails at step 3
                             (scratch miter)
===========================  ==========================================  ================================

On the design, the twelve runs passed from zeros, from all ones and from the
random starts of seeds 101 to 112 in a scratch build, the reset simulation
(``tests/reset/run.sh``, Icarus) passed 280 checks with the new model, and the
proof passed. Gate-level simulation ran with the new model and bench on the
netlists of the last routed run (``signoff run signoff/whittling_chn.toml -j 2
--only gatesim`` in a scratch clone): ``PASS gatesim 24 of 24 items passed,
1330 s``, on the synthesized and the final netlist, from three random starts and
from all ones, and the input-phase check reported nothing. Some of the lines
that they printed::

   [8868.0 ns] %Error: fakeram_256x64.v:43: Assertion failed in chn_tb.dut.u_packetizer.g_bank[1].u_bank.u_ram.u_macro: chn_tb.dut.u_packetizer.g_bank[1].u_bank.u_ram.u_macro: inputs moved at 8867.8 ns, in the low phase before the enabled clock edge at 8868.3 ns
   [tb] ERROR at 35624.7 ns: DSP_STATUS (FIFO_OVERFLOW, ENABLED) with pkt_clk stopped: 0x1000 reads 0x000000c5, expected 0x00000080 under mask 0x000000c0
   [tb] two dsp resets with pkt_clk stopped, the second at cycle 38032
   [tb] 32 packets after pkt_clk ran again
   SBY  7:13:44 [fft_restart_cover] summary:   reached cover statement fft_restart_miter._witness_.check_2785 at fft_restart_miter.sv:150.5-150.54 step 3
   SBY  7:14:01 [fft_restart_bad] summary:   failed assertion fft_restart_miter._witness_.check_2791 at fft_restart_bad.sv:156.5-156.61 step 3
   SBY  7:16:43 [fft_restart_prove] summary: successful proof by k-induction.

One survivor remains in sign-off's count, ``chn_pfb.sv:337``, which the proof
above shows equivalent for ``scan_en`` low. What the new checks leave out:

- The input-phase check assumes that every macro input settles while the clock
  is high. That holds in a zero-delay simulation, and no simulation with delays
  is run.
- The register file models (``fakeregfile_64x64``, ``fakeregfile_128x64``) have
  no such check, so a mutant that inverts one of their clocks would survive in
  the same way. None was drawn.
- The proof does not cover ``scan_en`` high, under which the delay lines shift in
  every cycle. That nothing but ``u_fft`` reads ``pfb_valid`` is read from the
  RTL, not proved.
- The pkt_clk stop is a port condition that no earlier run applied. Only its
  effect on FIFO_OVERFLOW, on WORDS_DISCARDED and on the packet count is
  checked, and lines 366 and 367 of ``chn_merge.sv`` (FIFO_OVERFLOW set) are
  still reached by no run on the design.

Release 1.1 bench: the overflow clear
-------------------------------------

The bench patch ``eco/overflow_clear/tb.patch`` adds the scenario
``overflow_clear``, written from the 1.1 specification. Sign-off's design
check allows twelve runs and refuses a thirteenth (``bench/runs: 13 runs (at
most 12)``, seen), so in the patched copy's run list the scenario follows the
backpressure run in the same simulation (``+test=backpressure
+then=overflow_clear``, ``eco/overflow_clear/bench_runs.txt``). It also runs
alone, from a random start, as an extra bench run of the ECO's configuration.

The scenario enables output under steady input and stops ``pkt_clk`` until
FIFO_OVERFLOW reads 1. A write of 0xFFFFFFBF must end with ``reg_ack`` and no
``reg_err`` and leave the bit set, and a write of 0x40 must clear it, with the
bit still 0 eight frames later while traffic runs. With ``pkt_clk`` stopped
again, the FIFO stays full and the merge switch sets the bit once a frame (the
plan's section Overflow). 128 trials each read FRACTION, write all ones to
DSP_STATUS and read DSP_STATUS back, 10 cfg cycles apart, so that successive
clears step through every cycle of the 64-cycle frame. The bench requires one
overflow cycle in the frame that explains every read, with the overflow
winning, and names the trials whose clear met it::

   126 of 128 trials dated ... overflows at frame offset 63; 3 clears met one and left FIFO_OVERFLOW set, 3 one cycle later cleared it

The bridge run's register checks now expect a write to DSP_STATUS to be
accepted and to change no bit when bit 6 is 0.

Results on the patched copy (runs of ``signoff run --only`` with a
scratch configuration equal to the ECO's; ``make signoff`` repeats them in the
ECO's own sign-off):

=======================================  ==================================
check                                    result
=======================================  ==================================
design, bench                            14 of 14, 18 of 18, all twelve runs
                                         pass, 3.3 s of simulation
coverage, with the extra runs            lines 100% (1,225 of 1,225),
                                         branches 99.8% (577 of 578)
mutants                                  29 of 30, control 20 of 20; the
                                         survivor is 1.0's ``!restart``
fault ``clear_wins.patch``               caught: the chained run fails with
                                         ``a clear in the cycle of an
                                         overflow (frame offset 63) cleared
                                         FIFO_OVERFLOW; the overflow must
                                         win``
=======================================  ==================================

The meeting is inferred from the fixed clock periods of the runs and the
once-a-frame rule, not seen at a port. The slow drift between 2 cfg cycles
(8.0 ns) and 9 dsp cycles (8.001 ns) moves the access latency now and then,
and the 2 trials that it moves are dropped. A run at another ``+period_ns``
fails rather than passing, but none was made. No drawn mutant fell on the ECO's
own lines, so only the planted fault covers the priority.
