.. ============================================================
..  030_release31_eco.rst   Release 3.1: rebuild, ECO trials, sign-off
.. ============================================================

========================================================
Run Record 030: Release 3.1 ECO and Sign-off, Runs 57-61
========================================================

Release 3.1 changes release 3.0's TAP in the metal layers alone: the
instruction and the memory BIST request load on the falling edge of
``tck`` in Update-IR and Update-DR, Test-Logic-Reset clears the request,
and the IDCODE reads 0x3D1A0001 (Gapan-DLU Design Plan, section 11). The
change is a patch in eco/tap_update/ on a copy of release 3.0's sources,
and the layout change is a table of spare-cell connections applied to
release 3.0's routed database.

The lock
========

Copying the locked files over main at 60eed51 changed no file, so it made no commit, and ``signoff lock`` gave LOCK
PASS with "0 of 67 locked files are missing or changed": the lock now
also holds release 3.0's rtl/, equal to main's.

Run 57: release 3.0 rebuilt
===========================

Run 57 is ``make final handoff-views THREADS=8`` from an empty build
folder on commit 60eed51. ``make release30-views`` compared its views
with the sha256 table of the integration notes, section 17::

    PASS check-digests: 23 files equal to the table, 4 dated files left out

The four files left out are the GDS and the three SPEF files, which carry
a date. A copy of the views with one line added to the netlist fails
("1 of 27 files differ or are missing"). ``make release30-digests`` then
wrote run 57's per-layer GDS digests to runs/release30_gds_layers.txt
and its routed DEF's sha256 to runs/release30_def.sha256
(cb28fe79...e5108a). The ECO checks its start against both. A rebuild
in a second clone with six threads gave the same DEF digest.

Run 58: one clock buffer
========================

Run 58 is the ECO stage with the first connection table of the plan,
built three times on commits cfbe8f4 to 688e25c, and the whole
``dlu_eco3`` sign-off of the third build. One spare ``sg13g2_buf_4``
behind the falling-edge MUX2 drove the five clock pins over a 780 um
trunk on Metal5 and Metal4, and four one-cell mends took the scan links.
The router left no violation, the layers that changed were the nine
planned masks, and the flow's timer read hold +0.058 to +0.069 ns.
Sign-off's clocks check failed each build at the five pins:

.. table:: Clock-pin slew at the typical corner, run 58 (limit 150 ps)

   =====================================  ========  ===========  ===========
   Trunk                                  Slew      Trunk load   Trunk R
   =====================================  ========  ===========  ===========
   minimum width                          156.06    107 fF       963 ohm
   twice the width, a track of space      152.64    99 fF        1,280 ohm
   minimum width, a track of space        150.44    90 fF        1,269 ohm
   =====================================  ========  ===========  ===========

The estimate had given 123 ps: the extracted trunk has twice the
resistance of the flow's layer figures. Halving the coupling moved the
slew by 6 ps, so the buffer's own drive sets it, and the plan took a
repeater. The whole sign-off of the third build gave::

    SIGNOFF FAIL dlu_eco3 (not signed off): 30 passed; failed: clocks, record; not applicable: rebuilt, levels

with hold +0.071 ns, ``nets_rerouted`` 26, faults 4 of 4 caught, DRC and
LVS clean. The record check failed only because ``dlu_eco3`` had no row
yet.

Run 59: the repeater and the routed mends
=========================================

Run 59 is the ECO stage with the repeater, built in a clone of its own.
The repeater makes the five flops' clock later, and the first table's
mends were sized on the estimate, which was 0.03 to 0.05 ns optimistic
against the routed database. The builds went as follows:

* Tie nets kept with their removed branches cut: the router could not
  reach the spare pins past the kept tie wiring and left 7 violations,
  and the extraction stopped ("8 faults of the layout; no parasitics are
  kept"). A tie net's Metal1 strap often serves a removed input and a
  kept one of the same cell, which cut_branches.py now detects. Tie nets
  are routed again, and only the ``tck`` leaves are cut.
* Group 16's MUX2 was dropped: its A0 pin lies under a held Metal2 wire
  of ``net8515``, and the router shorted the rerouted tie net to it.
* With the ties rerouted the router left no violation, and the flow's
  timer read +0.027 ns at the five SCE pins and +0.040 ns on the link
  from ``dr[21]``. The SCE pins and the request's data input took a mend
  each, and that link two inverters: +0.053 ns.
* The scan-link check of ``make check-routed`` failed on the links
  through a MUX2 and through an AOI21 and NOR2, which it does not trace
  as buffers: "2 of 4415 links". Those links took buffers and inverters
  of groups 13 and 66: +0.054 ns, and the check passes with 44 links at
  two cells.

Sign-off on that build gave PASS for frozen, electrical, slack and
clocks (38 of 38), hold +0.056 ns. A whole ``dlu_eco3`` sign-off of the
build with the MUX2 links had passed 22 checks when it was stopped for
the scan-link change.

Run 60: ``make signoff`` on commit 0adc72a
==========================================

Run 60 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an
empty build folder on a clean clone of commit 0adc72a.

It took 60 minutes. It rebuilt release 3.0, whose
GDS layers and routed DEF matched runs/release30_gds_layers.txt and
runs/release30_def.sha256 ("PASS start"), and whose undated views
matched the integration notes, section 17 (``release30-views``). It then
made the ECO and gave::

    SIGNOFF PASS dlu: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS dlu_eco3: 31 passed; not applicable: rebuilt, levels, record
    0 of 38 items failed

``--record`` wrote ``dlu_eco3``'s 19 figures to runs/signoff.csv and
left ``dlu``'s rows as they were. For ``dlu_eco3`` the goals passed 13 of
13 and the faults 4 of 4 (the request kept and loaded on the rising
edge, caught by the bench; a moved flop left on its ``tck`` leaf, caught
by equivalence; an Activ shape added, caught by ``make
eco3-gds-layers``). The bench's twelve runs passed on the patched RTL
and on both netlists, coverage and mutants passed (28 of 30 and 20 of
20, with mutant 10, the request's Update-DR load, and mutant 14, the
falling-edge clock's inverter, drawn in the changed TAP logic and
caught), the frozen check passed 11 of 11 with "frozen.except allows 7
changes", and DRC and LVS were clean. All 21 project items of
``dlu_eco3`` passed, among them ``make eco3-tap-check`` (109 checks),
``eco3-tap-check-netlist`` (35 checks on the final netlist),
``eco3-compare-abstract`` (the LEF is byte-equal to release 3.0's),
``eco3-compare-scan-view`` and ``eco3-gds-layers``::

    gds-layers: 9 of 39 layers differ, masks Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
    PASS gds-layers: only metal layers differ, as planned

The ECO stage's own report::

    eco3: 48 nets routed again, 6066.4 um of their wire, 164881 instances unchanged
    eco3: 0 routing violations

.. table:: Release 3.1 (run 60) against release 3.0 (run 55)

   ==============================  ============================  ============================
   Figure                          Release 3.0 (run 55)          Release 3.1 (run 60)
   ==============================  ============================  ============================
   spare cells used                none                          22: 4 buffers, 2 MUX2, 3
                                                                 AOI21, 3 NOR2, 10 inverters
   spare cells left                68 of each kind, 136          64 buffers, 66 MUX2, 65
                                   inverters                     AOI21, 65 NOR2, 126
                                                                 inverters, 68 NAND2, OAI21
                                                                 and flops
   nets rerouted (sign-off)        n/a                           51 (48 routed, 3 cut), bound
                                                                 57
   wire, Metal1                    135,081.9 um                  135,020.8 um (-61)
   wire, Metal2                    603,854.5 um                  603,577.1 um (-277)
   wire, Metal3                    1,006,027.1 um                1,009,045.3 um (+3,018)
   wire, Metal4                    408,037.9 um                  409,436.1 um (+1,398)
   wire, Metal5                    521,940.5 um                  522,641.2 um (+701)
   wire, all                       2,674,942 um                  2,679,720 um (+4,778)
   setup, func / capture / mbist,  +0.073 / +1.302 / +1.793 ns   +0.073 / +1.302 / +1.793 ns
   slow / typ / fast
   setup, shift, slow / fast       +13.629 / +15.823 ns          +13.468 / +15.791 ns
   hold, func and mbist,           +0.335 / +0.198 / +0.108 ns   +0.335 / +0.198 / +0.108 ns
   slow / typ / fast
   hold, shift, slow / typ / fast  +0.279 / +0.175 / +0.097 ns   +0.279 / +0.144 / +0.058 ns
   hold, capture, slow / typ /     +0.335 / +0.198 / +0.108 ns   +0.302 / +0.144 / +0.058 ns
   fast
   clock-pin slew, typical, worst  94.98 ps                      94.98 ps
   power, workload                 40.18 mW                      40.19 mW
   static IR drop                  0.59%                         0.59%
   cell area                       612,472 um2                   612,472 um2
   layers changed                  n/a                           Metal1 to Metal5, Via1 to
                                                                 Via4
   memory BIST, final netlist      5,177 cycles                  5,174 cycles
   ==============================  ============================  ============================

The release 3.0 column is run 60's ``dlu`` sign-off, whose figures equal
run 55's. Sign-off's own worst paths of ``dlu_eco3``, from its timing
reports:

.. table:: Worst paths of release 3.1 by mode (run 60)

   =======  =======  ======  ========  ===================================================================
   Mode     Check    Corner  Slack     Path
   =======  =======  ======  ========  ===================================================================
   func     setup    slow    +0.073    ``g_subframe[1].u_xbar.coefficients[27]`` to
                                       ``g_subframe[1].g_lane[1].u_interp.inner_product[0][21]``
   shift    setup    slow    +13.468   ``scan_en`` to ``u_tap.ir[0]``
   capture  setup    slow    +0.073    as func
   mbist    setup    slow    +0.073    as func
   all      hold     fast    +0.058    ``u_tap.dr[21]`` to ``u_tap.ir[1]`` (SCD), shift and capture,
                                       through the two inverters of group 23
   =======  =======  ======  ========  ===================================================================

The hold goal of +0.030 ns is met with 28 ps to spare. Func and mbist
keep release 3.0's worst hold, ``s_axis_tdata[6]`` to
``u_intake.skid_data[6]``, +0.108 ns.

Run 61: the release run
=======================

Run 61 is ``signoff run signoff/dlu_eco3.toml --release --out
build/signoff_release_eco3`` on run 60's build. It took about 19 minutes and
gave::

    SIGNOFF PASS dlu_eco3: 32 passed; not applicable: rebuilt, levels

The record check compared all 21 figures with run 60's row and each was
equal, and the faults passed 4 of 4 again. As in release 3.0's release
run, DRC ran without the kit's extra rules ("this is a release of over
10,000 cells"), where run 60 ran them; both found no marker.

Not run or open
===============

* No simulation of ``test_mode`` changing with ``tck`` at either level
  was run (Design Review, R31-3); the rule is documented.
* The flow's timer reads the ``tdo`` flop's ``trst_n`` removal at
  +0.069 ns in mbist and +25.087 ns in func though the two modes'
  constraints differ only in name; the cause was not found (R31-5).
* The instruction's update edge cannot be seen at the ports, since
  Capture-DR comes at least two rising edges later: the testbench and
  the port-only TAP check would pass a TAP that loads it on the rising
  edge. ``make eco3-tap-check`` on the RTL and equivalence's clock-edge
  item cover it.
* ``tap_reset`` drives no ``tms``, so after the ``seq_tap_reset`` run
  the testbench's TAP model is out of step with the TAP; release 3.1's
  new tests reset the model with ``tms`` first.
* The test-mode edges of the instruction and the request are checked in
  the RTL mode of the TAP check only, and the clear in Test-Logic-Reset
  in test mode, at the rising edge in that state, is not tested.
