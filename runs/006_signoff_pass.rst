.. ============================================================
..  006_signoff_pass.rst   Sign-off of the frozen RTL
.. ============================================================

=======================================
Run 006: Sign-off of the Frozen RTL
=======================================

1 Runs
======

After the fixes of run 005 the layout was rebuilt by ``make signoff`` from
the RTL of commit 6378a0e. Run 7 of the run table used the bench as it
stood during its improvement against surviving mutants, and run 8 repeated
the whole run on commit 6a25e7d with that bench finished. Run 9, on commit
d6b075b, moved one declaration of the intake ahead of its use, as
synthesis had warned (SV-003), and repeated the whole run with
``--record``. Its layout and figures equal those of run 8, and they are the
ones in runs/signoff.csv and in the README. Commit d6b075b is the frozen
RTL.

.. code-block:: text

   PASS  mutants      2 of 2 items passed
           note: survivor 8 (all): rtl/dlu_interp.sv:20:
           g_subframe[0].g_lane[0].u_interp.stage_valid is never reset
           note: survivor 107 (control): rtl/dlu_bank.sv:48:
           g_bank[7].u_bank.read_pending is never reset
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS dlu: 29 passed; not applicable: frozen, rebuilt, levels,
           faults, record

2 Layout Changes
================

The RTL fixes moved the layout a little: standard-cell area rose from
726,852 to 732,856 um2 and the worst setup slack, in capture mode at the
slow corner, fell from +0.746 to +0.541 ns. Repair hung one link of chain 7
ten inverters deep in the fanout tree of ``u_store.current``. The chain
shift simulation measured the chain at its listed length, and the routed
floorplan check, which had stopped after eight cells, now follows up to 32.

.. table:: Whole sign-off runs

   =============================  ===========  ===========
   Figure                         Run 6        Runs 7 to 9
   =============================  ===========  ===========
   setup slack, worst (ns)        +0.746       +0.541
   hold slack, worst (ns)         +0.073       +0.083
   utilization                    55.71%       55.89%
   power, workload window (mW)    79.8         79.6
   IR drop, worse rail            0.98%        0.98%
   bench, mutants                 failed       passed
   verdict                        FAIL         PASS
   =============================  ===========  ===========

3 Surviving Mutants
===================

Two mutants survive, each a lost reset of a register on the free clock.
``stage_valid`` of an interpolator is its input valid delayed by one and two
cycles, and that valid is held at 0 by the reset, so the register clears
within two cycles of the reset's start. ``read_pending`` of a bank is the
read enable of the cycle before, which the reset also holds at 0, so it
clears within one cycle. The specification's shortest core reset is
four cycles, so neither register can hold a wrong value once the reset is
released. The bench cannot reach them without breaking that minimum, and
they stay listed as survivors.

With the default draw the bench catches 29 of 30 mutants over all modules
and 19 of 20 in control logic. A second draw (``--seed 2``) gave 28 of 30
and 16 of 20, above both bars. Its survivors are lost resets of ``room``,
``cycle_valid`` and the ``read_pending`` of bank 1, which reload during any
legal reset as above. The others are ``read_pending`` of bank 4 stuck at 1
and ``b_men`` stuck at 1, which load or enable nothing that a read does
not already load, and the MBIST clock gate's test pin stuck at 1, which
leaves the idle sequencer idle. No third draw was tried.
