Whittling-CHN test guide
========================

``whittling_chn`` has three clock domains. The dsp and pkt domains each have an
on-chip clock controller (``chn_occ``) beside their clock port, and the cfg
domain has a glitch-free clock switch (``chn_clock_mux``) that selects
``scan_clk`` in test mode. Every domain shifts on ``scan_clk``. In capture, each
controller releases two pulses of its functional clock, and the cfg domain
captures on ``scan_clk``. This note tells you how to drive them.

Test ports
----------

=============  =====  ======================================================
port           width  use
=============  =====  ======================================================
``scan_clk``   1      tester clock, 100 MHz, 5 ns high
``test_mode``  1      1 in shift and capture, static within a pattern
``scan_en``    1      1 to shift, 0 to capture
``scan_in``    16     chain inputs
``scan_out``   16     chain outputs
=============  =====  ======================================================

The shift constraints time ``scan_en``, ``scan_in`` and the resets as arriving
up to 4 ns after a ``scan_clk`` rise, and ``scan_out`` as strobed 4 ns before
the next rise. Both figures are 40% of the ``scan_clk`` period and count from
the mean clock arrival at the registers.

============  ===========  =========  =============================================
mode          test_mode    scan_en    clocks in the block
============  ===========  =========  =============================================
functional    0            0          dsp_clk, pkt_clk, cfg_clk
shift         1            1          scan_clk in every domain
capture       1            0          two dsp_clk and two pkt_clk pulses,
                                      scan_clk in the cfg domain
============  ===========  =========  =============================================

Keep ``dsp_clk``, ``pkt_clk`` and ``cfg_clk`` running whenever ``test_mode``
changes and during every capture. Each switch takes its select on its
functional clock, and the capture pulses are cut from it.

Entering test mode
------------------

Raise ``test_mode`` while ``scan_clk`` is low, and keep ``scan_clk`` low for at
least five functional cycles after that. Each switch lets two more functional
edges through, then stops the functional clock and passes the test clock. A
``scan_clk`` edge during the change could reach the domain as a short pulse,
because the switch is glitch-free on the functional side only.

Shift
-----

Hold ``scan_en`` high and clock ``scan_clk``. Change ``scan_en`` only while
``scan_clk`` is high. Each controller takes ``scan_en`` through a latch
(``DLLx1``) that is open while ``scan_clk`` is low, so its clock select changes
only in that phase. During shift, no functional edge reaches a register.

Capture
-------

1. After the last shift edge, drop ``scan_en`` while ``scan_clk`` is high.
2. At the next ``scan_clk`` fall each controller latches the change. A two-flop
   synchronizer on the functional clock then opens the controller's clock gate
   for exactly two functional cycles, which gives two pulses at the functional
   period (0.889 ns in the dsp domain, 1.000 ns in the pkt domain).
3. Raise ``scan_en`` again while ``scan_clk`` is high, two ``scan_clk``
   periods after it fell, as the controller simulation does. You may leave
   ``scan_clk`` running in between or stop it low. A ``scan_clk`` pulse in this window is the cfg
   domain's capture edge and never reaches the dsp or pkt registers.
4. Shift out. No further functional pulse passes until ``scan_en`` falls again.

The crossings between domains are not timed at speed in capture, so a pattern
must not rely on data that crosses between domains within the two pulses.

Returning to functional mode
----------------------------

Stop ``scan_clk`` low, then drop ``test_mode``. The functional clock returns at
the third functional rise after ``test_mode`` falls, and runs without a short
pulse. The controller simulation also covers ``test_mode`` falling with
``scan_clk`` still running, in its low phase or 4 ns after its rise.

Resets in test mode
-------------------

In test mode each domain's reset comes straight from its port
(``dsp_rst_n``, ``pkt_rst_n``, ``cfg_rst_n``), past the reset synchronizer, so
that the tester controls it. Hold the reset ports high during shift and
capture unless a pattern resets a domain on purpose. Change them only after a
``scan_clk`` rise, and hold them steady through the capture pulses, because the
capture constraints bound them by the ``scan_clk`` period and time no hold on
them. The reset synchronizers, the clock controllers and the cfg clock switch
keep their plain flip-flops and are not on any chain.

Scan chains
-----------

The flow swaps every flip-flop outside the reset synchronizers, the clock
controllers and the cfg clock switch for an ``SDFHx1`` scan flop, and stitches
16 chains by placement (``flow/stitch_scan.tcl``). The chain list, in shift
order from ``scan_in``, is ``build/whittling_chn/reports/scan_chains.txt``.
The figures below are read from that list for the final database of run
``rebuild_1``, where the tree stage orders each run of flops leaf by leaf.
In the signed-off run ``rebuild_5`` the chain lengths and the lockup latches
are the same (``make check-scan``: 16 of 16 chains shift); its domain counts
per chain were not read.

=======  ============  ============  =====  ================  =====================
chain    from          to            flops  domains           lockup latch
=======  ============  ============  =====  ================  =====================
0 to 6   scan_in[k]    scan_out[k]   757    dsp
7        scan_in[7]    scan_out[7]   758    dsp
8        scan_in[8]    scan_out[8]   757    dsp 706, pkt 51   ``scan_lockup_0``
9 to 14  scan_in[k]    scan_out[k]   757    pkt
15       scan_in[15]   scan_out[15]  758    pkt 552, cfg 206  ``scan_lockup_1``
=======  ============  ============  =====  ================  =====================

The chains hold 12,114 flops, so a load or unload takes 758 ``scan_clk``
cycles. Where a chain passes from one domain to the next, a ``DLLx1`` lockup
latch clocked by the earlier domain's tree holds the last bit of that segment
for half a cycle. A latch adds no shift cycle and does not invert. ``SDFHx1``
has only an inverted output, so every flop inverts the bit that it passes on,
and a bit leaves a chain of 757 flops inverted and one of 758 flops true. No
chain ends on a synchronizer's first stage.

Controller simulation
---------------------

``make check-occ`` runs ``tests/occ/run.sh``, which simulates ``chn_occ`` alone
in Icarus Verilog, once at the dsp period and once at the pkt period, with
``scan_clk`` at 10 ns and ``scan_en`` changing up to 4 ns after a ``scan_clk``
rise. Each run has 121 scenarios, and every entry, capture and return
scenario is repeated at eight phases of the functional clock.

==========  =========  ==================================================================
scenario    count      what passes
==========  =========  ==================================================================
functional  1          ``clk_out`` follows the functional clock for 16 cycles
entry       24         exactly two functional edges pass after ``test_mode`` rises, then
                       every shift edge, with ``scan_en`` high or low and ``scan_clk``
                       running or stopped
capture     64         each trigger gives exactly two edges, with ``scan_en`` falling 0
                       or 4 ns and rising 0 or 4 ns after a ``scan_clk`` rise, and a
                       ``scan_clk`` pulse or none in the window; every shift edge passes
                       and no functional edge passes in shift
return      32         the third functional rise after ``test_mode`` falls is the first
                       at ``clk_out``, and 16 cycles follow
==========  =========  ==================================================================

The testbench also fails on an unknown level at ``clk_out``, a high or low
phase shorter than 40% of the functional period, a functional edge during
shift, and a ``scan_clk`` edge outside shift. It was run on a clean checkout of commit 28abc74, and
reported ``[occ dsp] 121 passed, 0 failed`` and ``[occ pkt] 121 passed, 0
failed`` (242 passed, 0 failed), and again within ``make signoff`` of run
``rebuild_5`` (commit e2c2624), 242 passed, 0 failed. Sign-off runs
``signoff_3`` and ``rebuild_5`` confirmed that the
planted faults ``tests/faults/occ_three_pulses.patch`` (three pulses) and
``tests/faults/occ_no_latch.patch`` (``scan_en`` taken without the latch) make
it fail.
