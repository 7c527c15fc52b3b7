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
