.. ============================================================
..  017_eco1_signoff.rst   Whole sign-off of releases 1.0 and 1.1
.. ============================================================

==========================================
Run 017: Sign-off of Release 1.0 and ECO 1
==========================================

1 Runs
======

Run 21 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an empty
build folder on commit 434f00a. It rebuilds release 1.0 from the RTL to
the GDS and its hand-off views, signs it off with signoff/dlu.toml and
runs the project's checks on it. It then applies the ECO 1 patches to a
copy of the sources, synthesizes the copy, runs the ECO stage on the
release's routed database, writes the ECO's hand-off views, signs the
ECO off with signoff/dlu_eco1.toml and runs the project's checks on the
ECO layout. Run 22 is ``signoff run signoff/dlu_eco1.toml --release`` on
the build of run 21, which compares the figures with runs/signoff.csv and
plants the ECO's fault (the abstract comparison with one pin shape
moved).

Runs 19 and 20 were the same two runs on commit 03f1e56 and gave the
same verdicts, and every figure of both reports equalled those of runs 21
and 22. The commits between them made ``make handoff`` write the views of
release 1.1 too, which changed the Makefile and so reran every stage.

2 Results
=========

Both configurations give SIGNOFF PASS. The summary of ``make signoff``
is below.

.. code-block:: text

   PASS  dlu       layout                  97 s  final handoff-views
   PASS  dlu       sign-off              1052 s
   PASS  dlu       scan-check ... check-abstract  (11 items)
   PASS  dlu_eco1  layout                  74 s  eco1-sources eco1 eco1-handoff
   PASS  dlu_eco1  sign-off              1062 s
   PASS  dlu_eco1  scan-check ... check-abstract  (11 items)
   PASS  dlu_eco1  compare-abstract         0 s
   0 of 27 items failed

The lines of the ECO's sign-off in run 21 that concern the change are below.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 79 s
   PASS  frozen       7 of 7 items passed, 107 s
           note: placement: frozen.except allows 16 changes
           note: clock_tree: frozen.except allows 4 changes
   PASS  bench        17 of 17 items passed, 89 s
   PASS  mutants      2 of 2 items passed, 261 s
   PASS  drc          3 of 3 items passed, 1054 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 2 s
   SIGNOFF PASS dlu_eco1: 31 passed; not applicable: rebuilt, levels, record

The release run 22 printed the following.

.. code-block:: text

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       1 of 1 items passed, 2 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dlu_eco1: 32 passed; not applicable: rebuilt, levels

The table compares the two layouts in run 21.

.. table:: Release 1.0 and 1.1 in run 21

   ===================================  ============  ============
   Figure                               Release 1.0   Release 1.1
   ===================================  ============  ============
   setup slack, worst (capture, slow)   +1.020 ns     +1.020 ns
   setup slack, func slow               +1.078 ns     +1.078 ns
   hold slack, worst (shift, fast)      +0.088 ns     +0.088 ns
   standard-cell area                   735,761 um2   736,213 um2
   utilization, routed                  55.97%        55.99%
   placed instances (own count)         49,257        49,284
   power, workload                      80.04 mW      80.05 mW
   static IR drop per rail              0.98%         0.98%
   scan links (at 2 cells)              5,123 (13)    5,127 (13)
   timing views, largest difference     9.0 ps        9.0 ps
   memory BIST on the final netlist     5,177 cycles  5,177 cycles
   ===================================  ============  ============

3 Not Covered
=============

The release run leaves out the kit's extra DRC rules, which run 21 ran.
The mutant draw of the ECO placed no mutant in the new sequence logic,
so the directed sequence runs of the bench stand for it. The ECO's
mutant run has three survivors in release logic (two lost resets and
``u_peak.previous_final[0]`` inverted on its hold path), where the
release's own draw has two. The third cannot be reached within the
specification, since ``cycle_valid`` never drops inside a sweep and a held
value reaches the left neighbour only on a sweep's first cycle, an
``EDGE`` result that does not read it. A copy of the patched RTL with that
mutant passed all twelve bench runs.
