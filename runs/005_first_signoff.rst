.. ============================================================
..  005_first_signoff.rst   First whole sign-off run
.. ============================================================

=================================
Run 005: First Whole Sign-off Run
=================================

1 Run
=====

The routed layout of run 002 (commit 0f8548b) was taken through a whole
``signoff run signoff/dlu.toml`` in all four modes. It gave SIGNOFF FAIL with
25 checks passed and 5 failed. Every layout, timing, power, drop, DRC and
LVS check passed at the first attempt. The failures were the bench and the
three checks that repeat it, plus ``record``, which has no recorded figures
to compare with until a run is made with ``--record``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1478 s
   PASS  lvs          10 of 10 items passed, 372 s
   PASS  slack        78 of 78 items passed, 389 s
   PASS  ir           2 of 2 items passed, 516 s
   FAIL  bench        15 of 17 items passed, 146 s
           fail run/test=config: BENCH FAIL 89750.4 ns cycle 11938: packet 21
           (header cycle 3454, configurations 1 to 1 from 1): expected
           006e6c834e7fba93, got 006e6c830fffbb61 ... the result matches
           configuration 2
   SIGNOFF FAIL dlu (not signed off): 25 passed; failed: bench, coverage,
           mutants, gatesim, record

2 Diagnosis and Fix
===================

The ``config`` run wrote the ring while the store was full. The intake's
skid buffer took the next header at the port, and the header waited there
for a slot. The configuration copy of a detection was chosen when its slot
was allocated, so a ring update taken in between swept the detection with
the new ratios, against the Interface Specification, section 5.3. The
port did not keep section 2.3 either, which holds ``s_axis_tready`` at 0 at a
header beat while the store is full.

The intake now takes a header at the port only when its slot is already
free, and the store takes no update while a header is held in the intake.
The ``malformed`` run then showed a second fault: a packet that ends on its
first data beat still waited 17 cycles for scale factors that no sweep
would use, so the next header was held beyond the 20 cycles of section 2.3.
That wait is now cut short. The bench's ``mbist_traffic`` run name in the
design description was replaced by the run that plants a memory fault,
since the bench covers MBIST under traffic inside its ``mbist`` run.

3 Figures
=========

The table below compares the bench on the RTL before and after the fixes,
from ``signoff run --only design,bench,coverage,mutants``.

.. table:: Bench before and after

   ====================  ===============  ==================================
   Item                  Run 005          After the fixes (commit 77653ea)
   ====================  ===============  ==================================
   bench runs passed     15 of 17         17 of 17
   coverage              not judged       passed (lines and branches 90%+)
   mutants               not judged       passed, 4 survivors
   detection interval    514 cycles       514 cycles
   idle latency          538 cycles       538 cycles
   MBIST                 5,145 cycles     5,145 cycles
   ====================  ===============  ==================================

Power at the slow corner over the workload's steady-state window was
79.8 mW, and the static drop 0.98% of the supply on the worse rail, against
the specification's 1.6% at the workload's power.
