.. ============================================================
..  019_layout_area.rst   Layout flow toward the area of release 2.0
.. ============================================================

================================================
Run 019: Layout Flow toward the Release 2.0 Area
================================================

1 Design
========

The RTL is that of release 1.1 (commit cd4e9c8), unchanged. The reference
is release 1.0's flow on this RTL, run 23 of the run table, whose routed
cell area is 736,953 um2 against 667,436 um2 of synthesis plus scan swap.
The flow was changed one cause at a time and judged at placement, global
route and the ECO stage, whose extraction and modes are those of sign-off.
Every run below is a whole flow to ``final.gds`` with ``THREADS=6`` unless
its stage says otherwise.

2 Causes and Fixes
==================

The extra area of run 23 splits as below, from the flow's area report on
the routed DEF. The same report on the final layout of this record is
given beside it.

.. table:: Cell area by class

   ==================================  ===========  ===========
   Class                               Run 23       Trial 11
   ==================================  ===========  ===========
   scan flops                          324,950      324,950
   synthesis logic                     284,264      285,616
   synthesis buffers and inverters     21,876       22,473
   synthesis cells resized by repair   4,460        3,435
   repair buffers                      48,497       37,090
   repair logic                        6,858        4,919
   clock tree                          19,928       12,115
   hold cells                          1,934        541
   tie cells                           21,911       8,310
   ports, scan, gates, latches         2,276        2,266
   total                               736,953      701,714
   ==================================  ===========  ===========

Tie cells. Repair gave nearly every constant memory pin a tie of its own
(2,079 ties for 2,760 pins), and neither ``share_tie_cells`` nor the merge
in ``repair_design`` joins them, since the layout tool parts any tie net into a
block that carries wire. The placement now joins pins of one value that lie
within 20 um along a memory edge, up to the fanout limit of 8, centres the
tie under them and keeps each such net dont_touch from then on. This
removes 1,872 ties.

Clock tree. The tree builder aimed its leaves at 84 ps, the pace of the
libraries, and built them of ``sg13g2_buf_4`` and ``sg13g2_buf_8``. With
``sg13g2_buf_2`` allowed and a slew aim of 150 ps at the slow corner, 636
leaves are ``sg13g2_buf_2``. Sign-off's clock check, which holds clock-pin
slew at the typical corner to 150 ps, passes.

Setup repair. The placement's repair of slew, capacitance, fanout and
setup was kept, since every other setting tried cost area or timing
(section 3). On global routes, after setup repair, ``repair_timing
-recover_power 100`` gives the slack above 0.25 ns back as smaller cells
and fewer buffers, ahead of hold repair on the same routes. Scan stitching
needed two fixes for the new repair results: the net of ``scan_en``'s own
buffer is dont_touch until the chains are stitched, and a scan output
gate's dont_touch mark is lifted while its link is put back on its source.

Core reset. The layout constraints bound the paths from
``u_reset_sync.stage2`` to 3.0 ns (section 4).

Outline. The routed cells came to 4.9% over synthesis plus scan, so
``cell_growth`` is 0.05 (section 5).

3 Runs
======

The runs are listed in order. Area is the standard-cell area without
fill. WNS, TNS and hold at placement and global route are those of the
flow constraints (slow corner for setup, both corners for hold after the
tree), and the ECO columns are the stage's worst setup at the slow corner
and worst hold at the fast corner over the four modes, after its repair.
Global route overflow was 0 in every run after the router's own reroute
(52 overflowed edges were reported before it in each, run 23 included), and detailed
routing left 0 violations.

.. table:: Run table

   =====  =====  ===========  ========  ========  =========  ========  ========  ===================================
   Trial  Stage  Area (um2)   WNS (ns)  TNS (ns)  Hold (ns)  ECO WNS   ECO hold  Change
   =====  =====  ===========  ========  ========  =========  ========  ========  ===================================
   23     place  711,691      +0.773    0.0       -0.451     n/a       n/a       release 1.0 flow, reference
   23     route  736,953      +0.905    0.0       +0.074     +0.437    +0.086
   1      route  725,992      +0.662    0.0       +0.088     +0.575    +0.066    reset bound 3.0 ns
   2      place  709,853      +0.769    0.0       -0.473     n/a       n/a       ties: no separation, share_tie_cells
   3      place  707,696      +0.769    0.0       -0.446     n/a       n/a       noise cures off (not kept)
   4      place  705,809      -0.940    -27.1     -0.465     n/a       n/a       no repair in placement (not kept)
   5      place  711,209      +0.117    0.0       -0.467     n/a       n/a       spend_slack (not kept)
   6      route  714,972      +0.687    0.0       +0.088     +0.621    +0.093    memory ties shared
   7      route  708,766      +0.698    0.0       +0.055     +0.613    +0.074    clock leaves of buf_2
   8      grt    701,394      +0.179    0.0       +0.072     +0.130    +0.094    recover_power to 0.15 ns
   9      route  710,831      +0.196    0.0       +0.045     +0.187    +0.095    reset bound 2.5 ns (not kept)
   10     route  701,345      +0.385    0.0       +0.059     +0.245    +0.076    recover_power to 0.25 ns
   --     place  696,116      -0.181    -3.36     -0.463     n/a       n/a       area_per_period 0.5 (not kept)
   --     place  706,339      +0.537    0.0       -0.472     n/a       n/a       placement not timing-driven (not kept)
   --     route  703,650      +0.276    0.0       +0.095     +0.181    +0.078    recover_power at placement too (not kept)
   11     route  701,714      +0.281    0.0       +0.084     +0.115    +0.086    cell_growth 0.05, scan_in hold fold
   =====  =====  ===========  ========  ========  =========  ========  ========  ===================================

Trial 2 changed nothing: both tie commands keep the memory ties apart
(tools/README.rst, log excerpts). Trial 3 saved 2,100 um2 by turning off the layout tool's repairs
against crosstalk on resets and memory inputs, and was not kept, since it
removes protection from the reset nets for little area. Trial 4 left the
synthesis buffers in place and needed 3,552 new ones. Synthesis at high
effort gave the same netlist as medium effort and is not used.

In trial 11 hold repair in shift mode put two buffers between ``scan_in[4]``
and its own buffer, and the routed floorplan check failed that link at
three cells against two. The ECO stage now folds such buffers into one
``sg13g2_dlygate4sd3_1``, as it does on links between flops.

4 Core Reset Tree
=================

The flow constraints bound every path from ``u_reset_sync.stage2`` to
3.0 ns. From the clock edge at stage2 this holds clock-to-Q (0.35 ns),
recovery (0.31 ns) and setup uncertainty, and leaves about 2.0 ns for the
tree. ``make reset-tree-report`` traces the tree through buffers,
inverters and the test bypass mux on the routed DEF and its SPEF, in func
mode at the slow corner, and fails above 2.0 ns from stage2's Q to the
farthest reset pin. Its figures are below.

.. table:: Core reset tree, routed, func, slow corner

   ===========================  ======================  ======================
   Figure                       Run 23                  Trial 11
   ===========================  ======================  ======================
   buffers in the tree          110                     51
   depth (buffers to a sink)    19                      7
   worst slew                   0.391 ns                0.364 ns
   stage2 Q to farthest pin     4.129 ns                1.702 ns
   sinks (reset pins)           213 (209)               214 (209)
   report                       FAIL                    PASS
   ===========================  ======================  ======================

The report also failed on a missing DEF and on a truncated one. A bound of
2.5 ns (trial 9) gave 118 buffers at depth 10, since repair met it by
rebuffering the string rather than building a tree, and was not kept.

5 Outline and Taps
==================

Synthesis gave 594,125 um2 with 5,117 flops, and the scan swap adds
74,274 um2. With ``cell_growth`` 0.05 the floorplan script derives the
outline below, and the macro columns, channels, spine and pin sides follow
from it as before.

.. table:: Outline

   ============================  ==============================
   Figure                        Value
   ============================  ==============================
   core                          2228.16 x 1485.54 um
   core area                     3,310,021 um2
   die                           2247.36 x 1500.66 um
   die area                      3,372,523 um2
   channels                      210.79 um
   routed utilization            56.10%
   ============================  ==============================

The feed points of each rail, from flow/pdn.tcl, are listed below and are
``sources`` in signoff/dlu.toml.

.. table:: TopMetal2 feed points (um)

   ===============  ===================  ===================
   Point            VDD                  VSS
   ===============  ===================  ===================
   core centre      1123.680, 739.360    1123.680, 777.160
   south-west       566.640, 361.360     566.640, 399.160
   south-east       1680.720, 361.360    1680.720, 399.160
   north-west       566.640, 1117.360    566.640, 1155.160
   north-east       1680.720, 1117.360   1680.720, 1155.160
   ===============  ===================  ===================

6 Sign-off Subset
=================

``signoff run signoff/dlu.toml --only
slack,electrical,clocks,placement,power,ir -j 4`` on trial 11 passed every
item of the six checks, in 8 minutes:

.. code-block:: text

   figures: die_area_um2=3.3725e+06 core_area_um2=3.31e+06 cell_area_um2=7.0171e+05 power_mw=76.925
            period_ns=7.518 setup_slack_ns=0.17818 hold_slack_ns=0.084941

Setup is +0.178 ns in func, capture and mbist at the slow corner, and
hold +0.085 ns in func and mbist at the fast corner. Static drop is 0.95%
on VDD and 0.93% on VSS. ``make check-routed``, ``make hold-area``
(0.081%) and ``make clock-report`` pass on the same layout.

7 Open Items
============

The flow alone does not reach the goals of release 2.0. The cell area is
701,714 um2 against 662,500, the power 76.9 mW against 72.0, and the die
3,372,523 um2 against 3,310,000, which follows the cell area at 56%. The
RTL levers of the plan (bank reads, clock gates on enabled registers,
pipeline registers) are needed for all three, and ``cell_growth`` must be
measured again once they are merged.

The ``scan_en`` tree holds 929 buffers at a depth of 27 (1,201 at 24 in
run 23) under its 5.0 ns bound, and was not changed.
The whole sign-off, DRC, LVS, antenna, the bench and the netlist checks
were not run on this layout, nor the equivalence check.
