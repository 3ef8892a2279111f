.. ============================================================
..  025_release22_signoff.rst   Release 2.2 sign-off runs
.. ============================================================

================================
Run 025: Release 2.2 Sign-off
================================

1 Run 43
========

Run 43 is the whole ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
from an empty build folder on commit 162c55a. It rebuilt release 2.1
through the frozen flow, whose GDS equals the layer digests of run 39,
then made the ECO on its routed database, and signed off both. Sign-off
ended with SIGNOFF PASS for ``dlu`` and for ``dlu_eco2``, and ``make
signoff`` with all 36 items passed in 60 minutes. The ECO layout equals
that of run 42.

.. code-block:: text

   SIGNOFF PASS dlu: 30 passed; not applicable: frozen, rebuilt, levels, record
   PASS  frozen       12 of 12 items passed, 167 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       3 of 3 items passed, 126 s
   SIGNOFF PASS dlu_eco2: 31 passed; not applicable: rebuilt, levels, record
   PASS  dlu_eco2  compare-abstract         0 s
   PASS  dlu_eco2  compare-scan-view        0 s
   PASS  dlu_eco2  gds-layers              32 s
   0 of 36 items failed

The three planted faults of the ECO were caught: the copy with CONFIG
taken from the core's current copy fails the bench, the record select
left with its data input on its tie fails equivalence, and an Activ box
added to the ECO's GDS fails ``make eco2-gds-layers``. The bench's
twelve runs, with the CONFIG tests, also passed on the ECO's final
netlist from four start states (gatesim), and equivalence proved the
ECO netlist equal to the resynthesized patch.

Release 2.1's power is recorded on the new basis, with the twelve
memories counted at 0.31 mW more each: 36.05 mW against run 39's
32.33 mW. Its other figures equal run 39's.

2 Run 44
========

Run 44 is ``signoff run signoff/dlu_eco2.toml --release`` on the build
of run 43. It ended with SIGNOFF PASS: 32 checks passed, the record's 21
figures within 2% of runs/signoff.csv and the three planted faults
caught. As for every release of over 10,000 cells, sign-off left out the
kit's extra DRC rules there; run 43 included them.

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 163 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       3 of 3 items passed, 137 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dlu_eco2: 32 passed; not applicable: rebuilt, levels

Run 45 is ``signoff run signoff/dlu.toml --release`` on the same build,
which judges release 2.1 against its figures recorded in run 43, power
with the memories included. It ended with SIGNOFF PASS, 31 checks
passed, the record's 21 figures within 2% and its nine planted faults
caught.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dlu: 31 passed; not applicable: frozen, rebuilt, levels

3 Release 2.2 against Release 2.1
=================================

Both columns come from run 43, release 2.1 from ``signoff/dlu.toml`` and
release 2.2 from ``signoff/dlu_eco2.toml``, each with the memories
counted.

.. table:: Release 2.2 against release 2.1

   ==========================================  ===================  ===================
   Figure                                      Release 2.1          Release 2.2
   ==========================================  ===================  ===================
   cells added, removed, moved, resized        n/a                  0, 0, 0, 0
   spare MUX2 used and left                    0, 58                4, 54
   spare buffers used and left                 0, 58                1, 57
   spare AOI21 used and left                   0, 58                1, 57
   spare inverters used and left               0, 116               1, 115
   spare NAND2, NOR2, OAI21, flops used        0                    0
   nets rerouted (bound 32)                    n/a                  28
   wire, Metal1                                147,114 um           147,055 um (-59)
   wire, Metal2                                607,645 um           609,864 um (+2,219)
   wire, Metal3                                1,014,726 um         1,017,691 um (+2,966)
   wire, Metal4                                411,771 um           411,576 um (-195)
   wire, Metal5                                517,962 um           517,962 um (0)
   wire, all signal layers                     2,699,217 um         2,704,148 um (+4,931)
   vias                                        287,268              287,378 (+110)
   setup, slow, func, capture and mbist        +0.181 ns            +0.181 ns
   setup, slow, shift                          +13.420 ns           +13.410 ns
   hold, fast, every mode                      +0.024 ns            +0.024 ns
   hold, typical, every mode                   +0.093 ns            +0.093 ns
   workload power, memories counted            36.05 mW             36.05 mW
   of which the memories                       4.27 mW              4.27 mW
   static IR drop, worst rail                  0.52%                0.52%
   random-fill scan shift power                12.01 mW             12.02 mW
   memory BIST, final netlist                  5,177 cycles         5,177 cycles
   timing views against the block              144 paths, 5.0 ps    144 paths, 5.0 ps
   layers changed (GDS)                        none                 Metal1, Via1, Metal2,
                                                                    Via2, Metal3, Via3,
                                                                    Metal4
   ==========================================  ===================  ===================

The setup figures are sign-off's worst over each mode at the slow
corner. The ECO moves the func, capture and mbist figures by 0.07 ps and
the shift figure by 10 ps, and no hold figure at the fast corner. The
base layers and Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2
are unchanged in the GDS, as sign-off's frozen layers are in the
database. The LEF abstract of the hand-off equals release 2.1's byte for
byte, and the chain view equals release 2.1's in all 4,413 lines below
its header.

4 Worst Paths
=============

The ECO stage's own timing of every mode at both corners lists the ten
worst endpoints of each kind. They are the same paths before and after,
and no new or changed path is among them.

.. table:: Ten worst setup paths, slack in ns, before and after

   ========  ========  =====================================================================
   2.1       2.2       Start and end (func, slow)
   ========  ========  =====================================================================
   +0.086    +0.085    ``u_store.read_pointer[0]`` to ``u_hyp.position[0][1][23]``
   +0.106    +0.106    ``u_store.read_pointer[0]`` to ``u_hyp.position[2][1][23]``
   +0.106    +0.106    ``u_store.read_pointer[0]`` to ``u_hyp.position[1][1][23]``
   +0.121    +0.121    ``u_intake.factor_current[4]`` to ``u_intake.wr_data_odd[31]``
   +0.125    +0.125    ``u_store.read_pointer[0]`` to ``u_hyp.position[2][1][19]``
   +0.139    +0.139    ``u_intake.factor_current[4]`` to ``u_intake.wr_data_odd[30]``
   +0.150    +0.150    ``u_store.read_pointer[0]`` to ``u_hyp.position[0][1][19]``
   +0.155    +0.155    ``u_xbar.coefficients[27]`` to ``u_interp.inner_product[0][21]`` (sub-frame 2, lane 1)
   +0.171    +0.171    ``u_intake.factor_current[4]`` to ``u_intake.wr_data_odd[14]``
   +0.179    +0.179    ``u_intake.factor_current[4]`` to ``u_intake.wr_data_even[14]``
   ========  ========  =====================================================================

.. table:: Ten worst hold paths, slack in ns, before and after

   ========  ========  =====================================================================
   2.1       2.2       Start and end (func, fast)
   ========  ========  =====================================================================
   +0.024    +0.024    ``s_axis_tdata[24]`` to ``u_intake.skid_data[24]``
   +0.027    +0.027    ``s_axis_tdata[6]`` to ``u_intake.skid_data[6]``
   +0.027    +0.027    ``s_axis_tdata[26]`` to ``u_intake.skid_data[26]``
   +0.028    +0.028    ``s_axis_tdata[0]`` to ``u_intake.skid_data[0]``
   +0.029    +0.029    ``s_axis_tdata[30]`` to ``u_intake.skid_data[30]``
   +0.030    +0.030    ``s_axis_tdata[22]`` to ``u_intake.skid_data[22]``
   +0.030    +0.030    ``s_axis_tdata[17]`` to ``u_intake.skid_data[17]``
   +0.031    +0.031    ``s_axis_tdata[31]`` to ``u_intake.skid_data[31]``
   +0.031    +0.031    ``s_axis_tdata[3]`` to ``u_intake.skid_data[3]``
   +0.031    +0.031    ``s_axis_tdata[7]`` to ``u_intake.skid_data[7]``
   ========  ========  =====================================================================

The stage's extraction reads setup about 0.1 ns tighter than sign-off
and hold the same. The reloaded registers keep at least +1.010 ns of
setup and +0.263 ns of hold (runs/024_release22_eco.rst, section 4).

5 Not Run
=========

The kit's density rules were not run, as for every release, and the
memories stay black boxes in DRC and LVS. No simulation with
back-annotated delays was run. ``make ir-sustained`` is an estimate
outside sign-off (section 6).

6 Drop at the Sustained Rate
============================

``make ir-sustained`` ran sign-off's power and drop on the build of run
43 with the memories at 0.39 mW an instance in place of 0.31 mW, the
sustained input rate's figure (Gapan-DLU Design Plan, section 9.7). The
memories then total 5.23 mW, as planned, and nothing else changes.

.. table:: Power and drop of release 2.2 at two memory figures

   ==========================  =================  =================
   Figure                      Workload window    Sustained rate
   ==========================  =================  =================
   memories                    4.27 mW            5.23 mW
   workload power              36.05 mW           37.01 mW
   static drop, worst rail     0.52%              0.53%
   ==========================  =================  =================

The busiest bank, each bank of sub-frame 0, takes 10.0% of the reads and
draws about 0.49 mW at the sustained rate against 0.43 mW for an even
share. The drop's worst point lies at a clock buffer on the south edge
(VDD) and in the east channel (VSS), not at a memory.
