.. ============================================================
..  020_release2_levers.rst   Release 2.0 RTL levers on the new flow
.. ============================================================

=====================================
Run 020: Release 2.0 Levers Combined
=====================================

1 Changes
=========

Runs 25 to 27 take the RTL levers of the plan (section 7.2) together with
the layout flow of runs/019_layout_area.rst. Each is a whole ``make final
THREADS=8`` to the GDS, with ``make area-report`` on the routed DEF.

* L1. ``dlu_hyp`` reads a bank only when its next address differs from
  its last one, and every bank on the first cycle of a sweep and the first
  after a gap. The RTL bench's workload run issues 18,256 macro reads in
  place of 172,032.
* L2. The banks' read capture registers (on the pending read, BIST reads
  included), the store's range and angle by slot and its configuration
  copies by copy, the intake's output, skid, header and write registers,
  the result port's data register, the ring's three 80-bit registers and
  the peak tracker's maximum load through ``dlu_clock_gate``. Synthesis
  gave 21,426 um2 less, with 53 clock gates in place of 11.
* L5. The interpolator's sample registers only waited a cycle for the
  coefficients, which are now looked up in ``dlu_xbar`` beside the taps
  (420 flops fewer, 21,637 um2 less in synthesis). The likelihood is
  summed straight from the interpolator outputs, which had 5.5 ns of slack
  into the transport register at global route (116 flops fewer, 4,337 um2
  less). The idle latency falls from 538 to 536 cycles.

Gating the refinement's registers and ``dlu_hyp``'s step register was
tried in synthesis and gave 436 um2, so it was not taken. Every change
above passed every bench run, the four-state reset check, coverage and
the mutant check before it was merged.

2 Runs
======

Run 25 holds L1, L2 and the interpolator stage of L5. Run 26 adds the likelihood stage and a
second tie rule that shares the tie cells of the reset pins of flops
without a reset within 50 um squares. Run 27 takes that rule back, since
repair had already left those pins 560 tie cells and the squares split
them into 793.

.. table:: Lever runs, routed cell area by class (um2)

   =================================  ==========  ==========  ==========  ==========
   Class                              Run 23      Run 25      Run 26      Run 27
   =================================  ==========  ==========  ==========  ==========
   scan flops                         324,950     297,008     289,642     289,642
   synthesis logic                    284,264     273,082     273,514     273,396
   synthesis buffers and inverters    21,876      17,268      17,609      17,611
   cells resized by repair            4,460       2,479       3,783       3,754
   repair buffers                     48,497      36,208      38,019      42,098
   repair logic                       6,858       3,446       2,252       2,333
   clock tree                         19,928      17,899      15,279      15,849
   hold cells                         1,934       4,926       3,899       3,847
   tie cells                          21,911      7,947       9,508       7,816
   clock gates, ports, scan, latches  2,276       3,756       4,139       3,663
   total                              736,953     664,018     657,642     660,008
   =================================  ==========  ==========  ==========  ==========

The totals move by some 3,000 um2 between runs for the same design, since
each change reshuffles placement and repair. Most of it is in the repair
buffers. The ``scan_en`` tree alone holds 963 buffers after placement and
1,213 after the ECO stage's hold repair in shift mode, at a depth of 23
to 27. A relaxed bound of 10 ns on it gave 983 buffers at placement, so
it was left at 5.0 ns.

Run 25 was judged by sign-off's placement, power, electrical, slack, clock,
drop and goal checks (``--only``), with the figures below.

.. code-block:: text

   figures: die_area_um2=3.2712e+06 core_area_um2=3.2096e+06 cell_area_um2=6.6402e+05 power_mw=33.492
            period_ns=7.518 setup_slack_ns=0.35311 hold_slack_ns=0.086202
   fail cell_area_um2: 6.6402e+05 (at most 6.625e+05)

.. table:: Workload power by group, sign-off (mW)

   ===============  ======  ======
   Group            Run 23  Run 25
   ===============  ======  ======
   macros           35.00   0.55
   registers        26.65   18.56
   clock network    11.32   5.29
   combinational    7.26    9.09
   total            80.22   33.49
   ===============  ======  ======

The groups were summed from sign-off's instance power report, with the
clock network taken as the cells that drive the DEF's clock nets. The
macros fall further than the read count, because sign-off's memory power
follows the activity of the read and write enables, which now toggle on
a few cycles of each sweep.

3 Result
========

Run 27 gives 660,008 um2 of cells, 2,492 um2 under the goal of 662,500,
with flow slack of +0.249 ns at detailed route and +0.300 ns (func,
capture and mbist, slow corner) and +0.087 ns of hold after the ECO
stage. Runs 26 and 27 were not run through sign-off. A margin of 0.4% on
cell area would not have held through a later fix of the layout or RTL,
and the whole sign-off run 28 on this RTL then failed on two checks
(runs/021_release2_signoff.rst), so the RTL was changed again before the
freeze.
