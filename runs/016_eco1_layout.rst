.. ============================================================
..  016_eco1_layout.rst   ECO 1 layout runs on release 1.0
.. ============================================================

===================================
Run 016: ECO 1 Layout, Cone Cut
===================================

1 Cause
=======

The first run of the functional ECO stage (``make eco1``, commit
2c5733c) missed one of the four ECO goals of signoff/dlu_eco1.toml.
Sign-off counted 388 rerouted nets against a bound of 380, while the
stage itself had routed 296 nets again. Synthesis of the patched RTL had
restructured the reserve and record logic, and the structural search
for release gates of the same type on the same inputs merged only 13 of
the 156 gates in the cones of the 20 changed registers. The stage
therefore copied 143 gates into the layout, and the router moved the
wires of many of their neighbours as well.

2 Fix
=====

scripts/cone_match.py now matches the cones by function. It reads the
netlist of the start layout, which the stage writes, and the
resynthesized netlist, and simulates the combinational logic of both on
16384 random vectors. Register, latch and memory outputs (by instance
and pin) and input ports are the free inputs and get the same vectors in
both netlists, with blocks of biased bits so that wide AND and OR terms
are seen both ways. A cone net whose vector equals that of a release net
stops the cone there. An inverter on a complemented release net is used
only where it saves gates, and outputs of hold delay cells and nets that
feed scan inputs alone are never used. The stage then builds only the
gates above the cut and connects each load to the equal release net
driven nearest to it with room under the fanout limit of 8. Sign-off's
register-by-register equivalence check is the proof of the cut.

The match gave the figures below for the 156 gate outputs in the cones.

.. table:: Functional match of the ECO 1 cones

   ===========================================  =====
   Cone gate outputs                            Count
   ===========================================  =====
   equal to a release net                       97
   equal only to a complemented release net     10
   without a release net                        49
   nets at which the cut stops (all equal)      18
   gates built above the cut                    39
   ===========================================  =====

The 39 gates are the counter (2 sg13g2_xor2_1, 2 sg13g2_nand2_1,
2 sg13g2_xnor2_1, 1 sg13g2_nor2b_1) and an sg13g2_a22oi_1 with an
sg13g2_inv_1 for each of the 16 record bits. The record bits take their
select terms from the release nets of the per-entry reserve logic, the
counter takes ``reserve`` from the release net that already feeds the
other record bits, and the new flops take the core reset from the
nearest buffered copy. No load had to go onto a net at the fanout limit.

One further fault was found on the way. The new flops took their scan
enable from the scan_en port's own net, because the port reaches its
tree through a hold delay cell that the search for buffered copies does
not pass, and sign-off's port buffer check failed. Scan enable now comes
from the nearest leaf of the scan_en tree. The stage's timing after
repair is treated in section 3.

3 Stage Timing
==============

After the first run the stage read func slow setup at +0.370 ns where
sign-off read +0.889 ns. The data path delays of the new cells were
larger in the stage. The database of the first run was timed
again in a scratch session of the layout tool with the stage's
extraction and scenes, with the results below.

.. table:: func slow setup on the first ECO layout, by source of parasitics

   ============================================================  ==========
   Parasitics of the scenes                                      Setup (ns)
   ============================================================  ==========
   extraction read once                                          +0.846
   after ``estimate_parasitics -global_routing``                 +0.522
   extraction read again under the same SPEF name                +0.522
   extraction read under a new name, scenes defined on it again  +0.846
   sign-off                                                      +0.889
   ============================================================  ==========

Once repair has estimated parasitics from the global route, reading the
extraction again under the same name leaves those estimates in force, so
the stage's figures after repair were global-route figures. Each
extraction is now read under its own name (start, routed, repaired) and
the eight scenes are defined on it again. The remaining 0.04 ns is the
known gap between the two extractions (flow/dlu/eco.tcl). The same fault
also reached the figures before repair. With the new cut and the old
reading, the stage saw 128 slew and 18 capacitance violations over all
scenes and added 4 buffers, and with the new reading it saw none. Sign-off
found none on the layout without those buffers.

4 Results
=========

The final run of the stage printed the following.

.. code-block:: text

   eco1: 20 registers, 156 gate outputs in their cones, 97 equal to a layout net, 10 only to a complemented one
   eco1: cut at 18 equal and 0 complemented nets, 39 gates left to build
   eco1: 16 dead cells removed (8 sg13g2_and2_1, 8 sg13g2_nor2b_1)
   eco1: 43 cells legalized, 81 filler cells taken out, farthest 36.7 um from its place
   eco1: chain lengths 640 639 639 639 640 640 640 640
   eco1: 93 nets routed again, 0 routing violations
   eco1: nothing to repair

The table below compares the two runs with sign-off's counts and the
goals.

.. table:: ECO 1 layout change, first and final run

   ==================  =====  =========  =========
   Figure              Goal   First run  Final run
   ==================  =====  =========  =========
   cells added         175    154        43
   cells removed       20     16         16
   cells resized       none   1          0
   cells moved         0      0          0
   nets rerouted       380    388        139
   nets routed, stage  none   296        93
   ==================  =====  =========  =========

Timing of the final layout in the stage (after the change) and in
sign-off is given below. The stage read the same figures before the
change, within 1 ps.

.. table:: Worst slack of the final layout in ns

   =======  ======  ==========  ===============  =========  ==============
   Mode     Corner  Setup, ECO  Setup, sign-off  Hold, ECO  Hold, sign-off
   =======  ======  ==========  ===============  =========  ==============
   func     slow    1.078       1.078            0.350      0.348
   func     fast    2.751       2.752            0.090      0.092
   shift    slow    13.502      13.523           0.255      0.260
   shift    fast    15.847      15.852           0.090      0.088
   capture  slow    1.021       1.020            0.350      0.348
   capture  fast    1.799       1.799            0.090      0.092
   mbist    slow    1.078       1.078            0.350      0.348
   mbist    fast    2.751       2.752            0.090      0.092
   =======  ======  ==========  ===============  =========  ==============

Sign-off was run as ``signoff run signoff/dlu_eco1.toml --only
frozen,goals,equiv,structure,crossings,slack,electrical,clocks,placement,routing,antenna``.
Every check passed but goals, whose three bench figures are not measured
in such a subset. The four ECO goals and the die area passed.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 39 s
   PASS  frozen       7 of 7 items passed, 45 s
           note: placement: frozen.except allows 16 changes
           note: clock_tree: frozen.except allows 4 changes
   PASS  slack        78 of 78 items passed, 139 s
   PASS  electrical   37 of 37 items passed, 139 s
   PASS  routing      6 of 6 items passed, 163 s
   PASS  clocks       38 of 38 items passed, 233 s
   ERROR goals        5 of 8 items passed, 0 s

The 16 removed gates are those that the first run removed, so the
``except`` list of ``[frozen]`` stays as it was.

5 Open Points
=============

DRC and LVS were run on the first run's layout only and must be run on
this one. The bench, gate-level simulation, power, IR drop and the other
checks outside the subset were not run. Two new flops are linked into
chains 4 and 5 with 1357 um and 836 um of added wire, because each of
chains 4 to 7 takes one flop to keep the lengths within one and no
chain passes nearer. Shift setup stays above +13.5 ns. Each record bit
keeps synthesis's sg13g2_a22oi_1 and sg13g2_inv_1, where one
sg13g2_mux2_1 would do, so that 16 cells and nets could still be saved.
