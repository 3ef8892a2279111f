.. ============================================================
..  001_place.rst   First placement of the full DLU
.. ============================================================

==========================
Run 001: First Placement
==========================

1 Design
========

The first full RTL was synthesized with ``LANES = 2`` and taken through
floorplan, scan swap, power grid, global placement, chain stitching, design
repair, setup repair and detailed placement. A run with ``LANES = 3`` was
synthesized only, to compare the cell counts.

.. table:: Synthesis

   =======  ======  =========  =================  ================
   LANES    Cells   Registers  Area (um2)         Cell area (um2)
   =======  ======  =========  =================  ================
   2        42,085  5,110      1,747,138          591,938
   3        53,811  6,228      1,904,592          749,392
   =======  ======  =========  =================  ================

The cell area excludes the twelve memories (1,155,200 um2). ``LANES = 2``
is the nearer to the planned 33,000 instances, though both are above it.
After placement the block holds 47,626 instances (ties, port buffers, repair
buffers, lockup latches and scan output gates included).

2 Outline
=========

The core is sized from the scan-swapped netlist. Each of the 5,110 flops
grows by 14.515 um2 when ``sg13g2_dfrbpq_1`` becomes ``sg13g2_sdfrbpq_1``.

.. table:: Outline derivation

   ========================================  ==============
   Quantity                                  Value
   ========================================  ==============
   cell area after synthesis                 592,489 um2
   scan swap (5,110 x 14.515)                74,173 um2
   cell area with scan                       666,662 um2
   allowance for tree, repair and hold       10%
   cell area allowed                         733,328 um2
   memories                                  1,155,200 um2
   core area at 56%                          3,372,370 um2
   core (aspect 1.5, rows and sites)         2251.20 x 1500.66 um
   west strip (55% of the free width)        420.96 um
   spine                                     80.05 um
   east strip                                344.53 um
   channel height (three channels)           218.35 um
   ========================================  ==============

A first run used the planned 6% allowance. Placement repair alone then
raised the cell area by 6.5% (to 709,048 um2) and the utilization to 56.0%
before any clock tree or hold buffer, which would end above 57% after
routing. The allowance was raised to 10%, which gives 55.2% at placement.
The check holds placement to 54-57% because the tree and hold repair are
still to come.

3 Results
=========

The table below compares the two placements of the full RTL.

.. table:: Before and after

   ================================  ==============  ==============
   Figure                            Before          After
   ================================  ==============  ==============
   flow SDC                          scan_en timed   scan_en free
   setup repair at placement         no              yes
   WNS, flow SDC (ns)                -15.985         +0.755
   WNS, func mode (ns)               n/a             +0.740
   TNS, func mode (ns)               n/a             0.0
   utilization                       56.03%          55.23%
   tie cells                         7,161           904
   ================================  ==============  ==============

The first placement gave scan_en the 20 ns shift budget at the 7.518 ns
core period. The worst path then ran from ``scan_en`` to every ``SCE``
pin (-15.985 ns), and repair strung inverters along it. The layout SDC
now leaves scan_en free with its budget in shift mode. Registers without a
reset first got one tie cell each (7,161); synthesis now shares a buffer
behind each tie for eight pins.

Before setup repair the worst core path ran from the result queue to the
sweep (``u_result.tail[0]`` to ``u_hyp.position[1][1][21]``, -0.614 ns).
About 3.5 ns of it is the stall decision crossing from the east strip to
the spine, with a single ``sg13g2_a22oi_1`` driving 85 fF at a 1.1 ns slew.
A registered full flag in the result queue would remove it. After repair
the worst paths are inside the interpolators
(``u_interp.coefficient`` to ``u_interp.product``, +0.757 ns) and from the
peak to the refinement divider (``u_peak.right`` to
``u_refine.divisor``, +0.785 ns).

4 Checks
========

``make ci-flow`` passes: every endpoint is constrained in all four modes,
no SDC object is unmatched, every supply pin is connected, placement is
legal, and the floorplan check passes (eight chains of 638 and 639 flops,
lockup latches at the ``tck`` to ``ring_clk`` and ``ring_clk`` to ``clk``
changes, memories R0 over MX in each group, top row 2.89 um below the
north edge).

The floorplan check was run once on a copy of the placed DEF with memory 0
flipped to MX. It failed as intended:

::

   FAIL macro_orientation: g_bank\[0\].u_bank.u_sram.u_macro MX, expected R0
   FAIL check_floorplan: 1 failed on build/flow/tests/flipped.def

5 Open Items
============

Hold is -0.455 ns with ideal clocks and is left to the clock tree stage.
Timing was read at the slow corner only. The clock tree, routing and ECO
stages are not written, and the equivalence check of the placed netlist was
not run. Synthesis warns that the reset bypass choice in ``dlu_reset_sync``
is built of gates (a possible glitch on ``rst_n_out``), which the RTL can
avoid with an instantiated ``sg13g2_mux2_1``.
