.. ============================================================
..  021_release2_signoff.rst   Release 2.0 sign-off runs
.. ============================================================

==================================
Run 021: Release 2.0 Sign-off
==================================

1 Run 28
========

Run 28 is the whole ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from
an empty build folder on commit bd4090f, the RTL of run 27. It met all
three goals of release 2.0 (660,008 um2 of cells, 31.9 mW, a die of
3,271,184 um2), and every other target, but sign-off ended with SIGNOFF
FAIL on two checks, and ``make signoff`` with 2 of 15 items failed.

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 136 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
   FAIL check-views: func slow_1p08V_125C ring_si late required: block 48.989 ns, view 49.009 ns, +19.8 ps (tolerance 10 ps)
   SIGNOFF FAIL dlu (not signed off): 28 passed; failed: rtl, faults; not applicable: frozen, rebuilt, levels, record

Sign-off's RTL reader built seven arrays of the store as memories that it
could not map: the range and angle of each slot and the configuration
copies, which lever L2 had put behind a gate per slot and per copy, so
that several processes wrote one array. The same reader with the store
of release 1.1 left no memory. The timing views gave ``ring_si`` a
required time 17.7 to 21.8 ps off the block's in func and mbist at every
corner, with the ring's shift register behind a clock gate, against a
tolerance of 10 ps. With ``make check-views`` failing, sign-off's planted
view fault could not run, so the faults check failed as well.

2 Runs 29 and 30
================

Run 27's margin of 0.4% on cell area would not have held through these
fixes, which give back some of L2. Two more changes were therefore made
to the RTL, each with every bench run, the four-state reset check,
coverage and mutants passing.

* The Catmull-Rom weights 0 and 3 are never positive and 1 and 2 never
  negative, so ``dlu_xbar`` keeps a 3-bit magnitude for each outer tap
  and a 7-bit value for each inner tap, and the interpolator's
  multipliers are unsigned. Synthesis gave 58,957 um2 less and 180 flops
  fewer.
* Every bank reads from the sweep's slot, and a new slot starts with a
  sweep's first cycle, so one 4-bit slot register and twelve word
  registers replace the twelve read addresses (44 flops fewer).

Run 29 took both with the gates of run 28, and run 30 put the store back
on the free clock. Both were judged by sign-off subsets, run 30 with the
rtl check, which passed.

.. table:: Runs 29 and 30, sign-off subsets

   =====================  ==============  ==============
   Figure                 Run 29          Run 30
   =====================  ==============  ==============
   cell area              586,120 um2     593,780 um2
   die area               3,138,900 um2   3,155,500 um2
   workload power         28.58 mW        31.60 mW
   setup slack, worst     +0.204 ns       +0.340 ns
   hold slack, worst      +0.084 ns       +0.091 ns
   rtl check              not run         pass
   =====================  ==============  ==============

After run 30 the ring's shift register went back to its free clock as
well, and the RTL was frozen at commit b30e2c1.

3 Run 31
========

Run 31 is the whole ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
from an empty build folder on commit b30e2c1, the frozen RTL. Sign-off
gave SIGNOFF PASS with 30 checks passed, and every item of ``make
signoff`` passed.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 452 s
   PASS  drc          3 of 3 items passed, 1257 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 34 s
   figures: ... cell_area_um2=5.9094e+05 wire_length_um=2.6812e+06 power_mw=31.591 period_ns=7.518
            setup_slack_ns=0.22372 hold_slack_ns=0.077593 ...
   SIGNOFF PASS dlu: 30 passed; not applicable: frozen, rebuilt, levels, record
   0 of 15 items failed

Three mutants survive, each a lost reset of a valid or pending bit that
the first clock after a reset of the specified length clears. They are
listed in tb/pending with the bench's other open items.

The tables below set run 31 against release 1.1. Release 1.1's
layout is gone from the build folders, so its area by class, power by
group and slack by mode are those of run 23, which built release 1.1's
RTL with release 1.0's flow and differs from release 1.1 only in
placement (736,950 against 736,213 um2, 80.22 against 80.05 mW).

.. table:: Cell area by class (um2)

   =================================  ==========  ==========
   Class                              Run 23      Run 31
   =================================  ==========  ==========
   scan flops                         324,950     275,417
   synthesis logic                    284,264     233,858
   synthesis buffers and inverters    21,876      18,463
   cells resized by repair            4,460       2,107
   repair buffers                     48,497      37,175
   repair logic                       6,858       0
   clock tree                         19,928      12,244
   hold cells                         1,934       1,245
   tie cells                          21,911      7,504
   clock gates                        339         987
   ports, scan stitching, latches     1,936       1,940
   total                              736,953     590,939
   =================================  ==========  ==========

.. table:: Workload power by group, sign-off (mW)

   ===============  ======  ======
   Group            Run 23  Run 31
   ===============  ======  ======
   macros           35.00   0.55
   registers        26.65   18.66
   clock network    11.32   6.32
   combinational    7.26    6.06
   total            80.22   31.59
   ===============  ======  ======

.. table:: Release 2.0 against release 1.1

   =====================================  ======================  ======================
   Figure                                 Release 1.1             Release 2.0, run 31
   =====================================  ======================  ======================
   standard-cell area                     736,213 um2             590,939 um2
   die                                    2,270.40 x 1,515.78 um  2,173.92 x 1,451.52 um
   die area                               3,441,427 um2           3,155,490 um2
   utilization, routed                    55.99%                  56.42%
   setup, func / capture / mbist, slow    +0.820 / +0.424 /       +0.224 / +0.224 /
   (run 23 for release 1.1)               +0.820 ns               +0.224 ns
   setup, shift, slow                     +13.450 ns (run 23)     +13.271 ns
   hold, every mode, fast                 +0.087 ns (run 23)      +0.078 ns
   placed instances                       49,284                  38,948
   flops                                  5,121                   4,337
   wire length                            3,009,670 um            2,681,235 um
   workload power                         80.05 mW                31.59 mW
   static drop, worst rail                0.98%                   0.48%
   reset tree buffers, depth              110, 19 (run 23)        96, 10
   reset tree worst slew                  0.391 ns (run 23)       0.339 ns
   stage2 Q to farthest reset pin         4.129 ns (run 23)       1.813 ns
   =====================================  ======================  ======================

The worst setup path of run 31 is the intake's scaling multiplier, from
``u_intake.out_data`` to ``u_intake.wr_data_even``, and the worst hold
path an input budget, ``s_axis_tdata`` into the skid register. The
macros draw 0.55 mW, since sign-off's memory power follows the read and
write enables, which now toggle on a few cycles of each sweep.

4 Run 32
========

Run 32 is the release run ``signoff run signoff/dlu.toml --release`` on
the build of run 31. It gave SIGNOFF PASS with 31 checks passed: the
record check found the 21 recorded figures within 2% of runs/signoff.csv,
and each of the project's seven planted faults failed the check or test
that it names.

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 26 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dlu: 31 passed; not applicable: frozen, rebuilt, levels

As sign-off does for a release of over 10,000 cells, the release run left
out the kit's extra DRC rules, which run 31 included.
