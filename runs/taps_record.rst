Trial synthesis and the choice of TAPS
======================================

The whole block was synthesized flat at the slow corner with TAPS 3, 4 and 5,
before scan insertion, clock tree and repair (``make synth TAPS=N``).

=====  ===========  ======  ===============  ============
TAPS   cells        flops   buffers and      area (um2)
                            inverters
=====  ===========  ======  ===============  ============
3      56,999       12,156  9,638            8,203
4      59,027       12,241  9,761            8,473
5      59,133       12,254  9,885            8,468
=====  ===========  ======  ===============  ============

TAPS 5 costs little more than 4 because its 12-bit coefficients make smaller
multipliers. Every choice is above the 50,000 cells of the statement of work
before the tree, hold buffers and repair are added. The FFT (about 20,000 cells
with its two twiddle multipliers) and the packetizer (about 15,400, mostly the
per-buffer packet descriptions of the pool) are the largest units and the
furthest over their plan estimates. TAPS 3 comes nearest the planned size and
was chosen. Its prototype gives 40.7 dB of stopband attenuation against 47.3
dB at TAPS 4, from ``model/prototype.py``.

Not done: a count after the clock tree and hold repair, which will show how far
above 50,000 the finished block lands.
