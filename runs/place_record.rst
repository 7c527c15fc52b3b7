First placements
================

The flow ran from synthesis through placement and timing in every mode, first
in a scratch copy at TAPS 4 and then in the repository at TAPS 3 (commit
67c0820, run ``place_main``). Both runs used 8 threads. Synthesis took about
4.5 minutes, the floorplan 65 to 76 s, placement 543 to 597 s and timing 33 to
43 s a mode.

Before timing repair
--------------------

Global placement alone left dsp_clk 217 ps short::

   mode func, globally placed, before timing repair
   clock      check  corner   WNS (ps)     TNS (ps)
   dsp_clk    setup             -216.8     -28579.5
   pkt_clk    setup               24.4          0.0

   unit                       WNS (ps)  endpoints
   u_fft                        -216.8        267
   u_merge                      -112.1         31

The worst FFT paths run from the stage-1 delay line's carry register through
an 18-bit ripple chain of AO32 cells into the delay line::

   u_fft.u_stage1.line_carry_i$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)     89.8
   _53828_/Y (AO32x1_ASAP7_75t_R) ... 17 more AO32 stages
   u_fft.u_stage1.line_i[0][18]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)     1052.2

Synthesis mapped the butterfly's adders as ripple chains because its delay
target let it. The merge's worst paths are the final addition and saturation
of rotator cycle 4, and the filter's are its output registers.

After repair
------------

``repair_timing`` after global placement sizes and buffers these paths:

==========  ====================  ===============  ===================
mode        dsp_clk WNS (TNS)     pkt_clk WNS      hold at FF (dsp/pkt)
==========  ====================  ===============  ===================
func        -5.8 ps (-84.5)       +28.0 ps         -16.3 / -15.7 ps
capture     -14.5 ps (-436.0)     +28.0 ps         -16.3 / -15.7 ps
shift       +338 ps               +390 ps          scan_clk -16.3 ps
==========  ====================  ===============  ===================

Both fast clocks are inside this milestone's limit of 5% of the period (-44 ps
and -50 ps). Hold is repaired only after the clock tree, so the fast-corner
hold figures are for reference. The placed design has 59,313 cells, 12,141
flip-flops (12,114 of them scan flip-flops), 2.6% SLVT cells and 55.5%
utilization against 54.3% at the floorplan.

What follows
------------

The FFT's ripple adders leave little margin once wires and the clock tree are
real. Mapping the butterfly adders to the prefix adder that the filter and
merge already use, or a tighter synthesis delay target, is the fix to try
first. Not run: clock tree, routing, and any corner but SS for setup.
