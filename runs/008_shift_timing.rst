.. ============================================================
..  008_shift_timing.rst   Shift timing across the three clocks
.. ============================================================

=========================================
Run 008: Shift Timing Across Three Clocks
=========================================

1 Cause
=======

The constraints of every mode bounded the paths between ``clk`` and
``ring_clk`` or ``tck`` by one core period and removed their hold check.
In shift the tester drives all three clocks with one 40 ns waveform, so
the chain links that leave a lockup latch of chain 0 for the next clock
domain are synchronous paths, and their hold was never checked. A lockup
latch that was missing or clocked by the wrong net would still have passed
sign-off. ``scan_en`` was a case constant in every sign-off mode and a false
path in the flow, so its tree to the 5,113 SE pins was timed nowhere.

2 Fix
=====

In shift, ``clk``, ``ring_clk`` and ``tck`` are now timed as synchronous
clocks of the tester's waveform, with 1.0 ns of pin skew added to the
uncertainty between any two of them (Interface Specification, section 10.1).
Only the endpoints of the functional crossings keep a hold exception, named
by their pins: the first stages of the five ``dlu_sync`` pairs, the core's
configuration registers loaded from the ring's holding register, and the
TAP's data register where it captures the memory test status. ``scan_en``
is left free in shift and timed as an input with its 20 ns budget, and
``scan_in[0]`` counts from ``tck``, since chain 0 starts in the TAP. The
path from ``scan_en`` through the output gates to ``scan_out`` gets two
cycles, because the tester strobes ``scan_out`` only once ``scan_en`` has
been steady for a whole cycle. The scan testbench asserts that rule at
every strobe, and the assertion fired on a copy of the bench that dropped
``scan_en`` for one cycle (``SCAN FAIL: scan_out strobed 15.0 ns after
scan_en changed``).

``make chain-crossings`` now reads the chain order file and, at the slow
and the fast corner in shift, fails where a chain changes clock without a
lockup latch on the launching clock, or where a link into or out of a
latch has negative setup or hold slack. It also gives the shortest and
longest delay from ``scan_en`` to any SE pin.

3 Constraint Shown Working
==========================

A copy of the routed netlist of run 9 had its two lockup latches bypassed
in the timer (the latch's loads moved to its input net), and the shift
mode was timed at the fast corner with the old and the new constraints.

.. table:: Hold into the flop behind each bypassed latch, shift, fast corner

   ==========================================  =====================  ==================
   Link                                        Old constraints        New constraints
   ==========================================  =====================  ==================
   ``u_tap.dr[2]`` to ``u_ring.u_ack_sync``    +0.17 ns               -0.83 ns
   ``u_ring.shift[32]`` to ``u_interp`` flop   not checked            -0.81 ns
   ==========================================  =====================  ==================

On the routed layout of the new flow, ``make chain-crossings`` with
``scan_lockup_0_2`` bypassed in a copy of the DEF failed with -0.758 ns of
hold at the fast corner and -0.190 ns at the slow one.

4 What the New Constraints Found
================================

On the layout of run 9 the new shift constraints gave the misses below
(sign-off ``--only`` timing groups, before any repair).

.. code-block:: text

   FAIL  slack   hold/shift/fast_1p32V_m40C: -0.27336 ns (at least 0),
                 scan_en to u_tap.state[2]$_DFF_PN0_/SCE; 27 of 15326 endpoints miss
   FAIL  electrical  port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

The second came from the scan stitcher, which joined the ``scan_out`` gates
to the port's own net of ``scan_en`` rather than to the net behind the
port buffer. The stitcher now uses the buffered net. The first is hold from
the ``scan_en`` port into the TAP's SE pins across the 1.0 ns of skew, which
the ECO stage repairs (run 011 and section 5).

The ``scan_en`` tree itself was a chain of about 40 cells, 12.4 ns long at
the slow corner, because the flow left the port a full false path and
repair buffered only for fanout. The flow constraints now hold it to 5 ns,
and repair then built a tree.

.. table:: scan_en tree, routed, shift mode

   ==========================================  ==============  ==============
   Figure                                      Before          After
   ==========================================  ==============  ==============
   longest delay to an SE pin, slow corner     12.409 ns       3.823 ns
   longest delay to an SE pin, fast corner     5.238 ns        1.623 ns
   shortest delay to an SE pin, fast corner    0.311 ns        0.182 ns
   setup slack, slow corner                    +6.068 ns       +15.126 ns
   hold slack, fast corner (before the ECO)    -0.264 ns       -0.478 ns
   routed setup slack of the flow, func        +1.017 ns       +1.163 ns
   ==========================================  ==============  ==============

5 Result on the Closed Design
=============================

On the layout of run 15 (commit 838c8ec) the ECO stage repaired the hold
from ``scan_en`` into the TAP's SE pins, and sign-off and ``make
chain-crossings`` gave the figures below for shift.

.. code-block:: text

   eco      shift fast: hold before -0.436 ns, after +0.090 ns (stage's own extraction)
   sign-off hold/shift/fast_1p32V_m40C +0.088 ns, setup/shift/slow_1p08V_125C +13.523 ns

.. table:: Chain links across clocks, shift, run 15

   ===============================================  ==============  ==============
   Link                                             Slow corner     Fast corner
   ===============================================  ==============  ==============
   last tck flop into ``scan_lockup_0_1``, setup    +17.261 ns      +18.040 ns
   last tck flop into ``scan_lockup_0_1``, hold     +1.196 ns       +0.389 ns
   ``scan_lockup_0_1`` to first ring flop, setup    +16.818 ns      +17.233 ns
   ``scan_lockup_0_1`` to first ring flop, hold     +19.283 ns      +19.071 ns
   last ring flop into ``scan_lockup_0_2``, setup   +17.620 ns      +18.164 ns
   last ring flop into ``scan_lockup_0_2``, hold    +0.886 ns       +0.280 ns
   ``scan_lockup_0_2`` to first core flop, setup    +18.958 ns      +18.859 ns
   ``scan_lockup_0_2`` to first core flop, hold     +18.352 ns      +18.706 ns
   ``scan_en`` to the 5,113 SE pins, setup          +13.528 ns      +15.854 ns
   ``scan_en`` to the 5,113 SE pins, hold           +1.608 ns       +0.086 ns
   ===============================================  ==============  ==============

The delay from the ``scan_en`` pin to the SE pins is 0.651 ns at the
shortest (fast corner) and 5.417 ns at the longest (slow corner), so a
change of ``scan_en`` 20 ns before the next edge, as the port budget
allows, leaves the tree over 14 ns.

6 Not Checked
=============

The bypass was made in the timer and in a DEF copy, not in a rerouted
layout, so the bypassed nets carry no extracted wire. Capture mode still
removes hold between the clock domains, and the test program must pulse
one domain per pattern (Interface Specification, section 10.2).
