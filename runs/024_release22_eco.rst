.. ============================================================
..  024_release22_eco.rst   Release 2.2 ECO stage runs
.. ============================================================

================================
Run 024: Release 2.2 ECO Stage
================================

1 Setting
=========

Release 2.2 changes result bit 55 to ``CONFIG`` and the IDCODE to
version 2 in the metal layers of release 2.1 alone (Gapan-DLU Design
Plan, section 9). The ECO stage starts from release 2.1's routed
database, which ``make`` rebuilds from the frozen flow. That rebuild, in
a new build folder on commit 238a1ad, gave a DEF equal to run 39's byte
for byte and a GDS whose 40 layer digests equal those recorded in
runs/release21_gds_layers.txt. Every run below used 8 threads.

Before the first layout run the connection table was proved by
rewiring release 2.1's netlist as text and checking it against the
patched RTL: equivalent, while the unchanged netlist is not.

2 Trials of the Stage
=====================

The stage was brought up in a build folder of its own, one session at a
time. None of these trials wrote a database that a later run used.

.. table:: Trials of the ECO stage

   =====  =============================================  ==============================================
   Trial  Seen                                           Change
   =====  =============================================  ==============================================
   E1     the rewiring stopped at the first spare: its   the stage lifts dont_touch for the rewiring of
          cells and its ties' nets are dont_touch        each spare and each tie net, and sets it again
   E2     the inverter of IDCODE bit 29 came from group  the inverter's anchor is its AOI21, so both
          19, 102 um from ``dr[29]``, which added a      come from group 16 (8 um apart), as planned
          29th changed net (group 19's tie)
   E3     the four record bit 55 nets were left          names read from the DEF keep their escapes, so
          unrouted, since the routing session did not    the session compares them without, and fails
          find them among the changed nets               unless exactly the changed nets are routed
   E4     the routed DEF could not be written: a held    held wiring is dropped before the DEF is
          net's copied box cannot be a special path      written, since only the changed nets are taken
   =====  =============================================  ==============================================

3 Runs
======

.. table:: ECO runs of release 2.2

   ===  =======  ==============================================  =======  =======  =========================================
   Run  Commit   Change                                          Setup    Hold     Result
   ===  =======  ==============================================  =======  =======  =========================================
   41   none     first whole stage, selects as the plan named    -0.000   +0.024   setup 86 ps lost on entry 3's select
   42   9db5139  each select from its copy with the most slack   +0.085   +0.024   sign-off subset and project checks pass
   ===  =======  ==============================================  =======  =======  =========================================

Run 41 ran the stage's scripts before they were committed, with the
select nets of commit 698e437's table, and run 42 the stage of commit
9db5139. Setup and hold are the stage's own timing of every mode at both
corners (``scripts/eco_timing.tcl``), against +0.086 and +0.024 ns for
release 2.1 with the same extraction.

Run 41. The plan had taken each record select from the net that drives
bit 54's select in the same entry. For entry 3 that net is a buffer of
drive 1 on release 2.1's worst path, and the MUX2 of group 53, 284 um
away, added its load and wire:

.. code-block:: text

   0.097    0.615    0.552    7.564 ^ fanout9875/X (sg13g2_buf_1)
   ...
                              0.000   slack (VIOLATED)

The select tree of each entry holds several copies of the select and
its complement. In release 2.1 their setup slack at the driver ranges
from 0.41 to 2.18 ns (a plain timing run, func, slow), and the plan's
nets had 0.55 to 1.53 ns. Run 42 takes, for each entry, the copy of the
select's own polarity with the most slack: ``net8390`` (2.07 ns),
``net3850`` (1.45 ns), ``_27718_`` (2.18 ns) and ``net3838`` (1.70
ns). The change count stays at 28 nets.

Run 42. ``make eco2`` on the rebuilt release 2.1 routes the 28 nets with
no violation, and the whole ECO takes 1.5 minutes:

.. code-block:: text

   eco2: 39313 nets held as special wiring, 28 to route
   eco2: 0 routing violations
   eco2: 28 nets routed again, 6264.9 um of their wire, 153584 instances unchanged
   gds-layers: 7 of 40 layers differ, masks Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3
   PASS gds-layers: only metal layers differ

Sign-off's logic, timing and layout groups passed on it (21 checks),
with the frozen check's figures at 0 cells added, removed, moved and
resized and 28 nets rerouted, setup +0.181 ns and hold +0.024 ns, equal
to run 39, 36.05 mW with the memories counted at 0.31 mW each, and a
drop of 0.52%. Every project check of ``make signoff`` passed on the
ECO's layout and views, and the ECO's LEF abstract equals release
2.1's byte for byte.

4 Spare Cells and Wire
======================

The used cells and their distances are those that the plan derived
(section 9.3), but for the inverter, whose anchor moved to its AOI21
(trial E2).

.. table:: Spare cells used in run 42

   ================  ======================  =====  =============
   Cell              Spare                   Group  Distance (um)
   ================  ======================  =====  =============
   config buffer     ``spare_13_buf``        13     79
   select, entry 0   ``spare_54_mux2``       54     83
   select, entry 1   ``spare_55_mux2``       55     144
   select, entry 2   ``spare_46_mux2``       46     297
   select, entry 3   ``spare_53_mux2``       53     284
   AOI21, bit 29     ``spare_16_aoi21``      16     95
   inverter, bit 29  ``spare_16_inv_2``      16     8
   ================  ======================  =====  =============

The 28 changed nets held 1,297 um of wire in release 2.1 and hold 6,265
um after the ECO, all on Metal1 to Metal3, against the plan's estimate
of about 6,170 um in half-perimeter. The config net goes round the
macros of banks 2 to 5 through the channel below them, as planned.

Reach (Gapan-DLU Design Review, H1). The result queue stands against the
east edge, so its groups lie on one side of it: entries 0 and 1 found a
MUX2 within 150 um, and entries 2 and 3 had to go to groups 46 and 53,
about 290 um away, past the plan's reach of 250 um. The TAP found all it
needed in group 16, 95 um away. The longer reach cost no timing: the new
paths have at least 1.01 ns of setup and 0.25 ns of hold.

.. table:: Slack at the reloaded registers, worst over every mode and corner

   ============================  =================  =================
   Data input                    Release 2.1        Run 42
   ============================  =================  =================
   ``record[0][55]``             +1.873 / +0.253    +1.672 / +0.341
   ``record[1][55]``             +1.693 / +0.252    +1.076 / +0.381
   ``record[2][55]``             +1.883 / +0.249    +1.390 / +0.464
   ``record[3][55]``             +1.571 / +0.254    +1.010 / +0.475
   ``dr[28]``                    +2.891 / +0.263    +2.767 / +0.263
   ``dr[29]``                    +2.867 / +0.269    +2.132 / +0.385
   ============================  =================  =================

Setup and hold are in ns, from the stage's own timing. No hold mend was
needed, so no spare buffer beyond the config buffer was used.
