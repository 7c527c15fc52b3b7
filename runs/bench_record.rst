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
