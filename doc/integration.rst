Whittling-CHN integration notes
===============================

Whittling-CHN is delivered as one flat block, ``whittling_chn``. The chip holds
four instances, one per polarization and IF band, stacked in the channelizer
column. This note gives what you need to place the block, clock it, feed its
supplies and read its views. Ports and registers are in ``interface.rst``, and
the test modes in ``test.rst``.

Release 1.2 is the current block. It has the function of release 1.1 (a
write to DSP_STATUS with bit 6 set clears FIFO_OVERFLOW) with three mends at
reset and under backpressure (``interface.rst``): a COEF or MAP write that a
dsp reset meets in flight completes once, a short stall of ``axis_tready``
drops no packet while a buffer is free, and a reset at any instant leaves the
register port answering. It is a new layout, with new clock trees and scan
chains, and its pins and pin order are those of 1.1 (``make check-pins``), so
a chip floorplan made for 1.1 takes 1.2 as it is. ``make signoff`` from a
clean checkout with an empty build folder (run ``rebuild_18``, commit
bd6cd11) ended ``SIGNOFF PASS`` with every own check passing. Its views are
written into ``build/whittling_chn/views/``, with a hold view beside each
timing model (below).

Figures
-------

Every figure in these notes that a rebuild can change stands in this table,
with the run that gave it. Runs are listed in ``runs/README.rst``. "views"
names the views written by ``make views`` from the final database of
``rebuild_18`` within its ``make signoff`` at commit bd6cd11, and
"check-views" their read-back by ``make check-views`` in the same run. Figures that rest on the
SRAMs' typical-only views or on the drop analysis's assumed macro power are
marked as estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - figure
     - value
     - run
   * - outline
     - 148.77 x 177.12 um (26,350 um2), core 144.45 x 172.80 um
     - ``rebuild_18``
   * - standard cells
     - 61,375, of which 5.0% SLVT; 1,881 hold buffers
     - ``rebuild_18``
   * - worst setup, every mode, SS, 5% OCV
     - +17.3 ps (estimate)
     - ``rebuild_18``
   * - worst hold, every mode, FF
     - +10.0 ps in func, shift and capture (estimate)
     - ``rebuild_18``
   * - insertion delay, SS, func (capture)
     - dsp_clk 254.5 (301.0) ps, pkt_clk 267.3 (307.7) ps
     - ``rebuild_18``, ``make check-clocks``
   * - skew, SS / FF, func (capture)
     - dsp 46.5 / 35.2 (48.0 / 35.2) ps, pkt 41.4 / 38.2 ps, cfg 9.6 / 6.6 ps
     - ``rebuild_18``, ``make check-clocks``
   * - register clock arrival in func, early to late (SS)
     - dsp_clk 194.6 to 224.8 ps, pkt_clk 199.6 to 229.1 ps,
       cfg_clk 131.6 to 151.7 ps
     - views
   * - register clock arrival in func, early to late (TT)
     - dsp_clk 151.5 to 174.6 ps, pkt_clk 154.7 to 177.3 ps,
       cfg_clk 102.2 to 117.8 ps
     - views
   * - register clock arrival in func, early to late (FF)
     - dsp_clk 128.5 to 148.1 ps, pkt_clk 130.7 to 150.3 ps,
       cfg_clk 86.9 to 100.0 ps
     - views
   * - static IR drop
     - VDD 2.80%, VSS 2.19% (estimate)
     - ``rebuild_18``
   * - power on the bench's workload, TT
     - 90.3 mW (estimate)
     - ``rebuild_18``
   * - timing models and hold views against the flat block, input setup and
       hold, largest of the three modes
     - ss -31.3 and -8.9 ps, tt -27.2 and -5.6 ps, ff -23.7 and -3.3 ps
       (each the largest difference by size; the setup figures are input setup
       in shift, and func and capture read up to +13.0 ps in setup)
     - views, check-views
   * - timing models and hold views against the flat block, output setup and
       hold, largest of the three modes
     - ss -17.7 and +34.0 ps, tt -9.6 and +21.1 ps, ff +7.2 and +15.4 ps
     - views, check-views

A difference in the last two rows is the largest of a port's slack through
the model and its hold view less its slack in the extracted block, so a
positive figure means that the views read optimistic there.

Placement in the channelizer column
-----------------------------------

Every signal pin sits on the die edge, on M4 on the west and east edges and on
M5 on the south and north edges. ``whittling_chn_pin_order.txt`` among the
views gives each pin's edge, layer, position and order. A copy written from
``rebuild_1``'s final database is kept as ``doc/whittling_chn_pin_order.txt``.
The floorplan places the pins, so ``rebuild_2`` gave the same table, and
``rebuild_5``'s and ``rebuild_18``'s views hold a table equal to it line for
line (``make check-pins`` compares it).

======  =====  ====  ==============================================================
edge    layer  pins  signals
======  =====  ====  ==============================================================
west    M4     32    ``smp_i``, ``smp_q``, ``smp_valid``, ``smp_sync``,
                     ``dsp_clk``, ``dsp_rst_n``
south   M5     256   ``cap_in``
east    M4     69    ``axis_tdata``, ``axis_tvalid``, ``axis_tlast``,
                     ``axis_tready``, ``pkt_clk``, ``pkt_rst_n``
north   M5     378   ``cap_out``, then east of 100 um the register port,
                     ``cfg_clk``, ``cfg_rst_n``, ``pps`` and the scan ports
======  =====  ====  ==============================================================

Data enters from the down-converter on the west edge and leaves for the packet
fabric on the east edge. The clock ports sit at the middle of their edges:
``dsp_clk`` and ``pkt_clk`` at y = 88.57 um on the west and east edges, and
``cfg_clk`` and ``scan_clk`` at x = 74.17 and 74.56 um on the north edge. In
the column, the north edge's register and scan pins face the south edge of the
instance above, which has no pins east of 100 um, so leave a channel between
the instances for their wires.

Capture bus
~~~~~~~~~~~

The capture bus crosses the block from south to north. ``cap_in[k]`` on the
south edge and ``cap_out[k]`` on the north edge are at the same x, from bit 255
at x = 0.54 um to bit 0 at x = 99.23 um, so that instances stacked in the
column connect with straight vertical M5 wires. The bus has exactly two
register stages inside the block (``make check-capture`` counts them on the
final netlist), which forward it in every cycle, during a dsp reset too. Each
end has a budget of 445 ps against dsp_clk.

Clocks and resets
-----------------

=========  =========  ==========================================
clock      period     source
=========  =========  ==========================================
dsp_clk    0.889 ns   converter PLL
pkt_clk    1.000 ns   packet fabric, asynchronous to dsp_clk
cfg_clk    4.000 ns   register bus, asynchronous to both
scan_clk   10.00 ns   tester
=========  =========  ==========================================

Each clock port drives its on-chip clock controller or clock switch, and the
block's own tree starts there. Port budgets count from the mean clock arrival
at the block's registers, so your tree's delay to the port adds to the
register arrival given under Figures. The flow's tree stage puts one buffer
between each of these clock ports and its controller's registers, and
sign-off's ``clocks`` check passes.

Each reset is active low and may be asserted at any time without a clock. Hold
all three resets low for at least 16 cycles of each clock at power-up, with the
clocks running, so that the FIFO between the two domains clears on both sides.
The outputs are undefined until then. In test mode each reset bypasses its synchronizer, as
``test.rst`` describes.

Power grid and bumps
--------------------

The block's grid has M1 and M2 rails, M5 and M6 straps, and straps on M7, M8
and M9 above them. Signals use M1 to M7. The M8 and M9 straps are 2.0 um wide,
with a VDD and VSS pair every 7.2 um, and the LEF gives every M8 and M9 strap as
a shape of its supply pin. The chip's bumps feed the block from above through
the M9 straps.

The drop analysis of ``signoff_2`` assumed supply bumps in rows 50 um apart,
with the VDD and VSS rows staggered by 25 um, each bump a 16 um pad over the M9
straps of its net, and every SRAM macro drawing 2 mW.

======  ===================================  =====================================
net     bump columns, x from the origin      bump rows, y from the origin
======  ===================================  =====================================
VDD     28.96, 93.76 and 136.96 um           13.56 um and every 50 um above
VSS     4.16, 68.96 and 112.16 um            38.56 um and every 50 um above
======  ===================================  =====================================

The sources are listed in ``signoff/whittling_chn.toml``, section ``power``.
Another bump map, or another share of the 3% drop limit between chip and block,
needs the drop analysis run again.

Hand-off views
--------------

``make views`` writes the views from the final database into
``build/whittling_chn/views/``. Each timing view comes from an OpenROAD session
with one corner loaded, on parasitics extracted from the routed layout with the
platform's rules. Two sessions run at a time, on two threads each, and the whole
set takes about a quarter of an hour. With ``VIEWS_ODB`` set, the views are
written from that database as it stands, and nothing is rebuilt, for example
``make views VIEWS_ODB=build/whittling_chn/6_final.odb VIEWS_DIR=build/views``.
``make check-pins`` shows that the abstract's pins and its pin order equal
release 1.1's (``tests/cases/release_1_1_pins.lef`` and
``doc/whittling_chn_pin_order.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - contents
   * - ``whittling_chn.gds``
     - layout, with the SRAM cells left empty
   * - ``whittling_chn.lef``
     - abstract: outline, signal pins on their edges, VDD and VSS on the M8 and
       M9 straps, M1 to M7 blocked over the whole outline
   * - ``whittling_chn.v``
     - netlist without taps, fill and decaps
   * - ``whittling_chn_pin_order.txt``
     - every pin's edge, layer, position and order, written by
       ``scripts/pin_order.py``
   * - ``whittling_chn_MODE_CORNER.lib``
     - timing model of one mode at one corner
   * - ``whittling_chn_MODE_CORNER_hold.lib``
     - hold view of that model, with its clock-to-output arcs at the block's
       early arrival
   * - ``whittling_chn_MODE_CORNER.sdc``
     - constraints of that mode, with its port delays at that corner as numbers
   * - ``whittling_chn_MODE_CORNER_ports.txt``
     - each data port's worst setup and hold slack in the extracted block, and
       the block's worst slacks
   * - ``whittling_chn_CORNER.spef``
     - parasitics of the routed layout
   * - ``SHA256SUMS``
     - checksums of the files above

The SRAM cells in the GDS are empty because the kit's memories have abstract
views only. Merge their layouts, where you have them, before DRC and LVS. The
three SPEF files differ only in their date line, because the kit has one set
of extraction rules. They leave 131 driver pins without parasitics in
``rebuild_18``; the 1,216 of ``rebuild_1`` were all outputs that drive nothing
(the tree builder's dummy loads and unread SRAM data bits), and those of
``rebuild_18`` were not listed one by one.

Corners and modes
~~~~~~~~~~~~~~~~~

======  ==================  ==========================================
corner  conditions          use
======  ==================  ==========================================
ss      SS, 0.63 V, 100 C   setup
tt      TT, 0.70 V, 25 C    typical, and the SRAMs' own conditions
ff      FF, 0.77 V, 0 C     hold
======  ==================  ==========================================

There is a model for each of the three modes (func, shift, capture) at each
corner. A model holds its mode's case analysis on ``test_mode`` and
``scan_en``, so you must time each chip mode with the block's model of the same
mode. In shift every port is timed against ``scan_clk``.

The models and the SDC
~~~~~~~~~~~~~~~~~~~~~~

Each model gives setup and hold arcs from every input to the clock that
captures it, clock-to-output arcs, the earliest and latest clock-tree latency
from each clock port, and the pin capacitances. In func and capture the resets
and ``pps`` have setup arcs only, because the block takes them through
synchronizers and times no hold on them. OpenSTA's ``write_timing_model``
computes the arcs without the block's derates. The views then move each
input's setup and hold constraint by the derates' share, measured on the flat
block (its slack without the derates less its slack with them), so the input
arcs hold the block's derates and the clock-to-output arcs of the model hold
none. Apply your own derates to the clock-to-output arcs, not to the input
constraints, which would then count them twice.

Every port was characterized without a driver, because a timing model counts
a port's driving cell in that port's arcs (24 to 29 ps at ss in every arc of a
clock port, 20 ps at ``smp_sync``, whose pin carries 6.8 fF of wire), where
your own drivers and tree drive the ports. The SDC of each mode and corner
holds the block's clocks, uncertainties, derates, case analysis, exceptions,
the data ports' drivers and loads that the block was timed with, and its port delays
as numbers counted from the edge at the clock port: the block's budget with the
register arrival of that corner added to an input delay and taken from an
output delay. Each file states the arrivals it used in its header. It sources
no file and names no path, which ``make views`` checks with a grep.

``write_timing_model`` gives each output one clock-to-output table, built from
the latest arrival at the port, and a timer reads that table for hold as well.
Hold at the outputs would then read up to 180 ps optimistic (``axis_tvalid`` in
func at ss), so every model comes with a hold view. The hold view is a copy of
the model in which each clock-to-output table is moved by the block's earliest
arrival at that port less its latest, for each clock edge and each output
edge. The earliest arrival is taken as the block times hold, with its early
derate of 0.95, and the latest as ``write_timing_model`` takes it, without
derates. Read the model as the late library and the hold view as the early one
of the same corner::

   read_liberty -max whittling_chn_func_ff.lib
   read_liberty -min whittling_chn_func_ff_hold.lib

The two files give the same input arcs, clock-tree latencies and pin
capacitances. Because the hold view's clock-to-output arcs hold the block's
early derate already, an early derate of your own on them makes hold at the
outputs a few percent pessimistic.

Through the model and its hold view, every port's setup and hold slack lies
within the 45 ps of the flat block's that the read-back allows (see Figures).
Hold at the outputs reads optimistic, and input setup in shift pessimistic. The resets are not compared, because they
reach recovery and removal checks, and in test mode ``pkt_rst_n`` reaches
``axis_tvalid`` through logic alone.

Every SRAM has one timing view, typical at 0.7 V and 25 C, which the block's
timing uses at every corner with a 10% derate. Every slack of the block, and
every arc of a model whose path starts or ends at an SRAM, is therefore an
estimate.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` reads every view as the chip's flow would, and fails if any
check fails. Set ``VIEWS_DIR`` to check another folder.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - check
     - tool
     - what passes
   * - checksums
     - sha256sum
     - every file matches ``SHA256SUMS``
   * - SDC
     - grep
     - no ``source``, reference pin or path of the build machine in any SDC
   * - ``scripts/check_view_timing.tcl``
     - OpenROAD
     - for each mode and corner, the LEF, the model and its hold view link as
       one instance in a generated top, read as the late and the early library,
       their pins and arcs agree, and each port's setup and hold slack through
       them lies within 45 ps of the flat block's, outside the resets and the
       ports that the SDC bounds by ``set_max_delay``
   * - ``scripts/check_view_netlist.tcl``
     - OpenSTA (``sta``)
     - the netlist links with the kit's Liberty, the SPEF annotates it, and with
       the SDC of func at ss the worst slacks and every port's slack equal the
       views session's within 0.5 ps
   * - ``scripts/check_view_gds.py``
     - KLayout
     - the GDS has one top cell, its box equals the LEF size, and every LEF pin
       shape is covered by metal of its layer, with a label of the pin's name

The results of the last read-back are under Figures.

Known weaknesses
----------------

- Hold at FF is met by +10.0 ps and setup at SS by +17.3 ps
  (``rebuild_18``). Flat timing of
  the chip can read hold inside the block a few ps worse than the block's own
  sign-off, so time the block's ports flat and keep the chip's own margin.
- The register bridge needs a target clock of at least twice the cfg clock,
  which holds in func mode but not for capture pulses.
- Every timing figure rests on typical-only SRAM views, and the drop analysis
  on 2 mW a macro, so both are estimates.
- The hold views read optimistic at the outputs, by the figures above. In
  shift mode the models' input setup reads up to 31.3 ps
  pessimistic at ss.
- A model's clock-to-output table, taken back to zero load, equals the block's
  late arrival with the SDC's 10 fF already on the port (within 4.5 ps over the
  744 tables of func and shift at FF of ``rebuild_9``'s views), so at a 10 fF load that load's delay is
  counted twice, about 14 ps on ``axis_tvalid`` at FF. In setup this makes up
  for the derate that the model leaves out. The hold view holds the early
  derate, so there it stays, and it is most of the remaining optimism in hold
  at the outputs.
- The hold view keeps the late delay of the one combinational arc, from
  ``pkt_rst_n`` to ``axis_tvalid`` in shift and capture, so hold on that arc
  reads optimistic. The read-back does not compare the resets.
- An ECO on the routed block (``make eco``) routes only the nets that it
  changed, in the router's incremental mode, each attempt in a session of its
  own, and stops if violations are left. Its first routing steps still pass
  over the whole die: in ``rebuild_18`` its two rounds took 47 min (1,818 s and 975 s) on 8
  threads, a retry after DRT-1231 included (``runs/faults_record.rst``).
