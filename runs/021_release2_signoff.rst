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
