.. ============================================================
..  014_release.rst   Release 1.0 sign-off runs
.. ============================================================

============================
Run 014: Release 1.0 Runs
============================

1 Runs
======

Release 1.0 rests on two runs on one build. Run 15 of the run table is
``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on
commit 838c8ec (runs/009_closure_signoff.rst). Run 16 is
``signoff run signoff/dlu.toml --release`` on that same build, with the
figures of run 15 recorded in runs/signoff.csv. The commits between
838c8ec and the release change only documents, run records, the
recorded figures and the layout picture.
The release bars leave nothing open, plant the project's seven faults,
and compare the figures with runs/signoff.csv. Its last lines were:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 332 s
   PASS  rtl          7 of 7 items passed, 402 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 23 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dlu: 31 passed; not applicable: frozen, rebuilt, levels

2 Figures
=========

The release run measured the same figures as run 15.

.. table:: Release figures

   ==========================================  ==================
   Figure                                      Run 16
   ==========================================  ==================
   setup slack, worst mode (capture, slow)     +1.020 ns
   hold slack, worst mode (shift, fast)        +0.088 ns
   standard-cell area                          735,761 um2
   die area (goal 3,450,000 um2)               3,441,427 um2
   workload power                              80.0 mW
   ==========================================  ==================

The test command of the README (``make ci``) passed on a clean clone of
the release candidate with an empty home folder in 3 minutes 5 seconds,
with 9 steps passed and none failed.

3 Not Checked
=============

As sign-off does for a release of over 10,000 cells, the release run
left out the kit's extra DRC rules. Run 15 ran them and found no marker.
Density rules were not run in either, and the SRAMs are the kit's black
boxes in DRC and LVS.
