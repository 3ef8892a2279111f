.. ============================================================
..  013_views.rst   Timing views by mode and corner, abstract
.. ============================================================

=========================================================
Run 013: Timing Views by Mode and Corner and the Abstract
=========================================================

1 Design
========

The layout is that of sign-off run 9, whose RTL and flow are unchanged.
``make handoff`` rebuilt the flow because the Makefile changed, and ``final.def``, ``final.v`` and
``route.spef`` came out equal to the signed-off files byte for byte. The
figures below are from ``make handoff``, ``make check-views`` and ``make
check-abstract`` on commit 28e25b1.

Before this run the hand-off held one timing view a corner, written from the
functional SDC alone, and its three SPEF files carried the same nominal
RC, whereas sign-off times the slow corner with maximum and the fast one
with minimum RC. The abstract gave every TopMetal2 strap as a supply pin
under a TopMetal2 obstruction that covered the whole block. The changes are
summarized below.

.. table:: Hand-off before and after

   ==================  ===============================================  ===============================================
   Item                Before                                           After
   ==================  ===============================================  ===============================================
   source layout       ``route.odb``                                    ``final.def`` with the LEFs
   parasitics          the layout tool's extraction, same RC at every   OpenRCX with sign-off's rules, capacitance
                       corner                                           scaled 1.12 (slow), 1 (typical), 0.88 (fast)
   timing views        3, functional SDC                                12, one per mode and corner
   supply pins         20 full straps a rail, under an obstruction      5 squares a rail on the feed points, open
   checks              presence of each file                            ``check-views`` (144 comparisons),
                                                                        ``check-abstract`` (35 items)
   ==================  ===============================================  ===============================================

2 Parasitics
============

A partial sign-off run of the parasitics check showed how sign-off extracts
the routed layout. OpenROAD's OpenRCX reads the layout with the kit's
``IHP_rcx_patterns.rules`` and the cut resistances of the technology LEF,
and writes one nominal SPEF. The typical SPEF is that file, and the slow and
fast ones differ from it only in their header, ``*C_UNIT 1.12 PF`` and
``*C_UNIT 0.88 PF``. Resistance is not scaled. ``flow/handoff_rc.tcl`` now
does the same, and its three SPEF files equal sign-off's except for the date
line.

The layout tool's own extraction was tried first on the same DEF and rules.
Its net capacitances lay between 1% below and 17% above OpenRCX's for four
nets in five (median 4% above, largest ratio 2.6), so it was not used for
the hand-off.

3 Timing Views
==============

Each view is written in a session of its own with one corner's Liberty, the
scaled SPEF and the mode's SDC less its ``set_driving_cell`` lines. The
files are ``lib/dlu_MODE_CORNER.lib`` for the modes ``func``, ``shift``,
``capture`` and ``mbist`` and the corners ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m40C``, each with a library of the same
name and the cell ``dlu``. The extraction took 14.0 s and each view
between 2.9 and 4.1 s.

Case analysis is applied while a view is written, so each view holds the
arcs of its own mode only. ``scan_en`` and ``test_mode`` have no arc in any
view, ``scan_out`` has arcs in the shift views only, and ``scan_in[0]``
(whose chain starts in the TAP) is related to ``tck``. The delay tables are
written without the SDC's derates. The chip's own 5% derate restores them,
as in the comparison below (``clk`` to ``m_axis_tvalid`` at the slow
corner is 2.304 ns in the table and 2.419 ns with the late derate).

4 Comparison with the Flat Block
================================

``scripts/check_views.tcl`` times the routed block (``final.def``, the
hand-off SPEF and the committed mode SDC) and then the view, instantiated
in a wrapper with the same ports under the same SDC, each in a session of
its own. It compares the latest and earliest arrival at an input port that
meets its check, and the arrival at an output port. These do not move with
the port's external delay, which the block references to its mean clock
arrival and the wrapper to the clock port.

The tolerance is 10 ps. Linear interpolation in the views' tables was
bounded at 5.5 ps from the curvature through neighbouring index points, at
the slews (0.03 to 0.3 ns) and loads (20 fF and the pin capacitance) that
these ports see. The lumped port load of the view moved the port driver by
under 2 ps against the block's wire (``clk`` reaches the view's pin at
0.092 ns and its first buffer in the block at 0.093 ns, with slews within
2 ps).

All 144 comparisons passed. The differences (view minus block) are listed
below. The ``mbist`` SDC equals the functional one and gave the same
figures, and capture gave those of ``func`` on the stream ports.

.. table:: View minus block at each corner

   ====================  ===================  ==============  ================  =========  ============  =========
   Modes                 Port                 Time            Block, slow (ns)  Slow (ps)  Typical (ps)  Fast (ps)
   ====================  ===================  ==============  ================  =========  ============  =========
   func, mbist, capture  ``s_axis_tdata[0]``  late required   7.796             +1.7       +1.9          +2.1
   func, mbist, capture  ``s_axis_tdata[0]``  early required  1.121             +2.1       +2.2          +2.5
   func, mbist, capture  ``s_axis_tready``    late arrival    2.748             +3.4       +3.2          +3.7
   func, mbist, capture  ``s_axis_tready``    early arrival   2.415             +1.2       +1.5          +1.8
   func, mbist, capture  ``m_axis_tready``    late required   6.880             +1.6       +1.9          +2.1
   func, mbist, capture  ``m_axis_tready``    early required  1.133             +2.0       +2.2          +2.4
   func, mbist, capture  ``m_axis_tvalid``    late arrival    2.507             +4.0       +3.4          +3.3
   func, mbist, capture  ``m_axis_tvalid``    early arrival   2.225             +2.9       +2.6          +2.4
   func, mbist           ``ring_si``          late required   47.925            -0.3       +0.8          +0.8
   func, mbist           ``ring_si``          early required  -0.088            +0.6       +0.8          +1.1
   func, mbist           ``ring_so``          late arrival    3.965             +2.5       +1.9          +1.4
   func, mbist           ``ring_so``          early arrival   3.515             +1.8       +1.3          +1.0
   func, mbist           ``tdi``              late required   47.765            +3.6       +3.7          +3.5
   func, mbist           ``tdi``              early required  0.140             +4.3       +4.2          +3.9
   func, mbist           ``tdo``              late arrival    26.313            +5.0       +4.4          +3.6
   func, mbist           ``tdo``              early arrival   26.147            +3.4       +2.9          +2.7
   shift                 ``scan_in[1]``       late required   40.416            +2.5       +2.4          +2.4
   shift                 ``scan_in[1]``       early required  1.029             +2.9       +2.8          +2.7
   shift                 ``scan_in[7]``       late required   38.289            +2.5       +2.4          +2.4
   shift                 ``scan_in[7]``       early required  -0.962            +2.9       +2.7          +2.7
   shift                 ``scan_out[0]``      late arrival    3.056             +4.1       +3.6          +3.2
   shift                 ``scan_out[0]``      early arrival   2.665             +2.7       +2.4          +2.2
   shift                 ``scan_out[7]``      late arrival    2.950             +4.1       +3.6          +3.2
   shift                 ``scan_out[7]``      early arrival   2.605             +2.7       +2.4          +2.2
   ====================  ===================  ==============  ================  =========  ============  =========

5 Exceptions Outside the Views
==============================

The view writer warns that exceptions with ``-through`` or ``-to`` are left
out. The check times the ports below too and prints them as notes only. A
``set_max_delay -ignore_clock_latency -from`` a port becomes a setup arc
that already counts the block's clock insertion, so the same exception at
the chip gives the port that insertion on top (optimistic). A
``set_max_delay -to`` a port is dropped, and the view's clock-to-output
then includes the insertion (pessimistic). Hold exceptions from ports leave
no hold arc and are carried.

.. table:: Late times of exception paths, view minus block

   ================================  ==================================================  ========  ========  ========
   Port and modes                    Block exception                                     Slow      Typical   Fast
   ================================  ==================================================  ========  ========  ========
   ``rst_n``, func and mbist         max delay from the port, no clock latency           +1.39 ns  +0.88 ns  +0.59 ns
   ``rst_n``, capture and shift      max delay from the port, no clock latency           +1.42 ns  +0.90 ns  +0.60 ns
   ``scan_in[1]``, outside shift     max delay from the port, no clock latency           +1.44 ns  +0.91 ns  +0.61 ns
   ``ring_si``, capture and shift    max delay from the port, no clock latency           +1.04 ns  +0.67 ns  +0.45 ns
   ``scan_in[0]``, shift             max delay from ``clk`` to ``tck``                   +0.62 ns  +0.40 ns  +0.28 ns
   ``tdo``, capture and shift        max delay to the port, dropped by the view          +0.72 ns  +0.46 ns  +0.32 ns
   ================================  ==================================================  ========  ========  ========

6 Abstract and Pin Table
========================

``flow/handoff_lef.tcl`` writes the abstract from ``final.def`` with every
occupied layer blocked, and ``scripts/abstract_supply.py`` redraws ``VDD``
and ``VSS`` as one 2.2 x 2.2 um square on the TopMetal2 strap at each of
the five feed points of ``power_sources.txt``. TopMetal2 stays blocked on
the straps around the squares and is open between the straps.
``scripts/check_abstract.py`` compares the abstract with ``final.def``, the
hand-off GDS and the feed points of ``signoff/dlu.toml``, and all 35 items
passed, for example::

   PASS check-abstract: direction, layer, side and position of 164 signal pins
   PASS check-abstract: VDD has 5 pin shapes for 5 feed points
   PASS check-abstract: 52036 VDD wires and vias covered by obstructions or VDD pins
   PASS check-abstract: pin shapes and labels of 166 pins in the GDS

``doc/pins.rst`` is generated by ``scripts/pin_table.py`` from
``final.def`` and lists the 164 signal pins by side.

7 Bad Inputs
============

Each check was run once on damaged inputs, which were not committed, and
each failed as listed below.

.. table:: Checks on bad inputs

   ==============  ===================================================  =======================================
   Target          Input                                                Result
   ==============  ===================================================  =======================================
   check-views     ``func`` slow view written without the SPEF          17 FAIL (16 comparisons and the missing
                   and the ``mbist`` fast view removed                  file), 112 PASS, exit 2
   check-views     a hand-off folder without SPEF files                 24 FAIL, 0 PASS, exit 2
   check-abstract  copy of the abstract with ``s_axis_tdata[0]``        8 FAIL, exit 1
                   moved by 0.42 um, the Metal4 obstruction removed
                   and one ``VDD`` square moved 100 um along its strap
   check-abstract  no abstract                                          FAIL, inputs unreadable, exit 1
   ==============  ===================================================  =======================================

Without parasitics the view was up to 2.56 ns early on ``ring_so``, whose
wire is long::

   FAIL check-views: func slow_1p08V_125C m_axis_tvalid late arrival: block 2.507 ns, view 1.662 ns, -844.9 ps (tolerance 10 ps)
   FAIL check-views: func slow_1p08V_125C ring_so late arrival: block 3.965 ns, view 1.407 ns, -2557.9 ps (tolerance 10 ps)
   FAIL check-views: build/bad_views/lib/dlu_mbist_fast_1p32V_m40C.lib missing

The fault ``slow_view_arc`` of ``signoff/dlu.toml`` stretches the
``m_axis_tvalid`` delay tables of the functional slow view by 2%. The check
then failed by 52.4 ps late and 45.8 ps early, and the faults check of a
partial sign-off run (23 s) passed with it.

8 Open Items
============

``make signoff`` and a whole sign-off run were not made, since one whole
run is made at a time. The views were read back by the layout tool's timer,
and by OpenSTA for one arc only (``m_axis_tvalid``, functional slow view,
2.5111 ns in both). The comparison covers 12 of the 164 signal ports (``rst_n`` and
``scan_in[0]`` are timed as notes only), and
the interpolation bound rests on the tables themselves, not on a reference
at the points in between. The abstract was not placed in a parent layout,
and sign-off's own ``lef`` check, which serves drawn cells, was not run on
it.
