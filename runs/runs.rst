.. ============================================================
..  runs.rst   Table of decisive layout runs
.. ============================================================

==========
Run Table
==========

Every decisive run of the layout flow is listed below, newest last. Timing
is at the slow corner with ideal clocks, 5% derates and 0.2 ns setup
uncertainty. Area is the standard-cell area without fill, decap and tap.

.. table:: Decisive runs

   ===  ============  =====  ========  ========  =========  ========  ===  ===========  ===============
   Run  Design        Stage  WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Cells (um2)  Record
   ===  ============  =====  ========  ========  =========  ========  ===  ===========  ===============
   1    stand-in top  place  -2.587    -83.3     -0.209     n/a       n/a  324,426      none
   2    dlu, LANES 2  place  +0.740    0.0       -0.455     n/a       n/a  710,568      001_place
   3    dlu, LANES 2  route  +0.902    0.0       +0.076     0         0    726,852      002_route
   4    dlu, LANES 2  route  +0.902    0.0       +0.076     0         0    726,852      003_handoff
   5    spine trunk   grt    +0.814    0.0       +0.079     n/a       n/a  n/a          004_clock_trunk
   6    dlu, LANES 2  sign   +0.746    0.0       +0.073     0         0    726,852      005_first_signoff
   7    dlu, LANES 2  sign   +0.541    0.0       +0.083     0         0    732,856      006_signoff_pass
   8    dlu, LANES 2  sign   +0.541    0.0       +0.083     0         0    732,856      006_signoff_pass
   9    dlu, LANES 2  sign   +0.541    0.0       +0.083     0         0    732,856      006_signoff_pass
   10   shift clocks  sign   +0.541    0.0       -0.273     0         n/a  732,856      008_shift_timing
   11   ECO stage     eco    +0.447    0.0       +0.082     0         0    732,856      011_eco_stage
   12   scan links    sign   +0.326    0.0       +0.088     0         n/a  733,132      012_scan_links
   13   views         route  +0.541    0.0       +0.083     0         0    732,856      013_views
   14   faults        route  +0.541    0.0       +0.083     0         0    732,856      015_faults
   15   closure       sign   +1.020    0.0       +0.088     0         0    735,761      009_closure_signoff
   16   release 1.0   sign   +1.020    0.0       +0.088     0         0    735,761      014_release
   17   ECO 1 first   eco    +0.889    0.0       +0.093     n/a       0    n/a          016_eco1_layout
   18   ECO 1 cut     eco    +1.020    0.0       +0.088     n/a       n/a  736,213      016_eco1_layout
   19   both, whole   sign   +1.020    0.0       +0.088     0         0    736,213      017_eco1_signoff
   20   release 1.1   sign   +1.020    0.0       +0.088     0         0    736,213      017_eco1_signoff
   21   both, whole   sign   +1.020    0.0       +0.088     0         0    736,213      017_eco1_signoff
   22   release 1.1   sign   +1.020    0.0       +0.088     0         0    736,213      017_eco1_signoff
   23   2.0 start     sign   +0.424    0.0       +0.087     0         n/a  736,950      018_release2_start
   24   2.0 flow      sign   +0.178    0.0       +0.085     0         0    701,714      019_layout_area
   25   2.0 levers    sign   +0.353    0.0       +0.086     0         0    664,018      020_release2_levers
   26   likelihood    route  +0.389    0.0       +0.085     0         0    657,642      020_release2_levers
   27   RTL freeze    route  +0.249    0.0       +0.064     0         0    660,008      020_release2_levers
   28   2.0 whole     sign   +0.361    0.0       +0.088     0         0    660,008      021_release2_signoff
   29   widths        sign   +0.204    0.0       +0.084     0         0    586,120      021_release2_signoff
   30   store clock   sign   +0.340    0.0       +0.091     0         0    593,780      021_release2_signoff
   31   release 2.0   sign   +0.224    0.0       +0.078     0         0    590,939      021_release2_signoff
   32   2.0 release   sign   +0.224    0.0       +0.078     0         0    590,939      021_release2_signoff
   33   2.1 trees     route  +0.031    0.0       +0.032     0         0    606,681      022_release21_layout
   34   net names     route  +0.031    0.0       +0.032     0         0    606,681      022_release21_layout
   35   spare places  route  +0.116    0.0       +0.051     0         0    605,139      022_release21_layout
   36   clock roots   route  +0.143    0.0       +0.070     0         0    607,575      022_release21_layout
   37   tree spread   route  +0.002    0.0       +0.037     0         0    606,940      022_release21_layout
   38   reset tree    route  +0.085    0.0       +0.024     0         0    606,607      022_release21_layout
   39   release 2.1   sign   +0.181    0.0       +0.024     0         0    606,607      023_release21_signoff
   40   2.1 release   sign   +0.181    0.0       +0.024     0         0    606,607      023_release21_signoff
   41   2.2 ECO       eco    -0.000    0.0       +0.024     0         0    606,607      024_release22_eco
   42   2.2 selects   sign   +0.181    0.0       +0.024     0         0    606,607      024_release22_eco
   43   release 2.2   sign   +0.181    0.0       +0.024     0         0    606,607      025_release22_signoff
   44   2.2 release   sign   +0.181    0.0       +0.024     0         0    606,607      025_release22_signoff
   45   2.1 release   sign   +0.181    0.0       +0.024     0         0    606,607      025_release22_signoff
   46   3.0 fold      eco    +0.003    0.0       +0.050     0         0    612,839      026_release30_start
   47   release 3.0   sign   +0.138    0.0       +0.110     0         0    612,070      026_release30_start
   48   3.0 repairs   eco    +0.105    0.0       +0.108     0         0    n/a          027_release30_closure
   49   release 3.0   sign   +0.073    0.0       +0.097     0         0    612,472      027_release30_closure
   50   release 3.0   sign   +0.073    0.0       +0.097     0         0    612,472      027_release30_closure
   51   3.0 release   sign   +0.073    0.0       +0.097     0         0    612,472      027_release30_closure
   52   3.0 rebuild   final  n/a       n/a       n/a        0         n/a  n/a          028_release30_bench
   53   3.0 trial     sign   +0.073    0.0       +0.097     0         0    612,472      028_release30_bench
   54   3.0 trial     sign   +0.073    0.0       +0.097     0         0    612,472      029_release30_signoff
   55   release 3.0   sign   +0.073    0.0       +0.097     0         0    612,472      029_release30_signoff
   56   3.0 release   sign   +0.073    0.0       +0.097     0         0    612,472      029_release30_signoff
   57   3.0 rebuild   final  n/a       n/a       n/a        0         n/a  n/a          030_release31_eco
   58   3.1 one buf   sign   +0.073    0.0       +0.071     0         0    612,472      030_release31_eco
   59   3.1 repeater  eco    +0.001    0.0       +0.054     0         0    612,472      030_release31_eco
   60   release 3.1   sign   +0.073    0.0       +0.058     0         0    612,472      030_release31_eco
   61   3.1 release   sign   +0.073    0.0       +0.058     0         0    612,472      030_release31_eco
   62   3.1 rebuild   final  n/a       n/a       n/a        0         n/a  n/a          031_release32_test
   63   release 3.2   sign   +0.073    0.0       +0.058     0         0    612,472      031_release32_test
   64   3.2 release   sign   +0.073    0.0       +0.058     0         0    612,472      031_release32_test
   65   3.3 trial     sign   +0.314    0.0       +0.104     0         0    622,472      032_release33_handshake
   66   release 3.3   sign   +0.314    0.0       +0.104     0         0    622,472      032_release33_handshake
   67   3.3 release   sign   +0.314    0.0       +0.104     0         0    622,472      032_release33_handshake
   ===  ============  =====  ========  ========  =========  ========  ===  ===========  ===============

From run 3 on, hold is read at the fast corner and setup at the slow one,
with propagated clocks from the clock tree stage, and the routed figures
are taken from extracted parasitics. Overflow counts tracks over the real
capacity after global routing.

Run 4 is run 3 rebuilt from an empty build folder, with the hand-off views
and the checks that sign-off does not make. Run 5 tried a clock trunk up
the spine and was not adopted, since its skew on global routes was worse.

Runs 6 and 7 are whole sign-off runs ("sign" in the stage column), whose
slack is sign-off's own: the worst setup slack over every mode and corner
(capture mode at the slow corner in both) and the worst hold slack (fast
corner). Run 6 is the layout of run 3. Run 7 rebuilt the layout after the
RTL fixes that run 6 called for, and run 8 repeated it with the finished
bench on commit 6a25e7d. Run 9 repeated it on commit d6b075b, the frozen
RTL, and recorded its figures in runs/signoff.csv.

Run 10 timed the layout of run 9 with the new shift constraints (sign-off
timing groups only), whose hold miss the ECO stage then repaired. Runs 11
and 12 are the ECO stage and the scan link fix on the layouts of their
commits, 13 and 14 built the hand-off views and planted the project's
faults on the layout of run 9. Run 15 is the whole ``make signoff`` from
an empty build folder on the closed design, and run 16 the release run
on the same build.

Runs 17 and 18 are the functional ECO stage of release 1.1 on the routed
layout of release 1.0, judged by sign-off subsets on the ECO layout. Run
17 copied the whole cones and missed the bound on rerouted nets (388
against 380), and run 18 cut the cones at release nets of equal function
(runs/016_eco1_layout.rst). Run 19 is the whole ``make signoff`` from an
empty build folder on commit 03f1e56, which signs off release 1.0 and
then ECO 1, and run 20 the release run of ECO 1 on the same build. Their
figures in the table are those of the ECO layout. Release 1.0 in run 19
gave the figures of run 15. Runs 21 and 22 repeat 19 and 20 on commit
434f00a, after which ``make handoff`` also writes the views of release
1.1.

Run 23 builds release 1.1's RTL, with the sequence number folded in,
through release 1.0's flow, as the starting point of release 2.0. It was
judged by sign-off's power, drop, slack, placement and clock checks only.

Run 24 is the last trial of the layout flow toward the area of release
2.0 on release 1.1's RTL, judged by a sign-off subset (trial 11 of
runs/019_layout_area.rst). Runs 25 to 27 add the RTL levers, run 25 judged
by a sign-off subset and runs 26 and 27 by the flow's own reports only.

Run 28 is the whole ``make signoff`` from an empty build folder on commit
bd4090f, which failed sign-off's rtl and faults checks. Runs 29 and 30 are
sign-off subsets on the RTL changes that followed, run 31 the whole
sign-off of release 2.0 on commit b30e2c1, and run 32 the release run on
the same build.

Runs 33 to 38 are release 2.1's layout on release 2.0's outline and pins,
each judged by the ECO stage's own timing (the columns above), the
project's checks and a sign-off subset without faults and record
(runs/022_release21_layout.rst). Run 39 is the whole ``make signoff`` from
an empty build folder on commit 5f2fabb, and run 40 the release run on
the same build.

Runs 41 and 42 are release 2.2's metal-only ECO on the rebuilt layout of
release 2.1. Run 41's figures are the ECO stage's own timing, which lost
86 ps of setup on one record select, and run 42 is judged by sign-off's
logic, timing and layout groups and the project's checks
(runs/024_release22_eco.rst). Run 43 is the whole ``make signoff`` from
an empty build folder on commit 162c55a, which signs off release 2.1 and
then release 2.2, and runs 44 and 45 the release runs of release 2.2 and
of release 2.1 on the same build. Their figures are those of the ECO layout, and release 2.1 in run
43 gave the figures of run 39 but for its power, which now counts the
memories' access power.

Run 46 is release 2.2's function at 6.666 ns on release 2.1's flow,
floorplan and outline, judged by the flow's own timing (the ECO stage's
row above) and ``make check-routed``, whose utilization of 57.12% gave
release 3.0's growth of 10.72%. Run 47 is the whole ``make signoff`` of
release 3.0 from an empty build folder on commit 2856ce1, which gave
SIGNOFF FAIL on the bench's race at 6.666 ns and two project checks
(runs/026_release30_start.rst).

Run 48 is the first trial of the layout repairs of release 3.0 (reset
inverters, spare groups from the placed cells, room on a full scan
source), judged by the ECO stage's own timing and its spare reach.
Runs 49 and 50 are the whole ``make signoff`` from an empty build folder
on commits e55618d and d509810, whose layouts are the same, and run 51
the release run on run 50's build, which fails on the bench race alone
(runs/027_release30_closure.rst).

Run 52 is ``make final handoff-views`` of release 3.0 from an empty build
folder on commit 23f8f2d, whose routed DEF and netlist equal run 50's,
judged check by check by sign-off with the mended testbench. Run 53 is a
trial ``make signoff`` from an empty build folder on commit 402f459,
which gave SIGNOFF PASS with run 50's figures before the testbench had
rejoined the locked files (runs/028_release30_bench.rst).

Run 54 is a trial ``make signoff`` from an empty build folder on commit
1dd76ad with the testbench back in the locked files. Run 55 is the whole
``make signoff`` with sign-off's ``--record`` from an empty build folder
on a clean clone of commit c2c27a4, which signed off release 3.0, and run
56 the release run on run 55's build, in a folder of its own. The routed
DEF of runs 54 and 55 equals run 50's (runs/029_release30_signoff.rst).

Run 57 is ``make final handoff-views`` of release 3.0 from an empty
build folder on commit 60eed51, whose undated views equal run 55's and
whose GDS layer and DEF digests release 3.1 starts from. Run 58 is the
first ECO table of release 3.1, with one clock buffer, built three times
and judged by sign-off, which failed its clocks check at 156.06 to
150.44 ps. Run 59 is the table with a repeater, built in a clone of its
own, judged by the ECO stage's timer (its row) and sign-off's frozen,
electrical, slack and clocks checks. Run 60 is the whole ``make
signoff`` with ``--record`` from an empty build folder on a clean clone
of commit 0adc72a, which signed off release 3.1 with release 3.0
rebuilt, and run 61 the release run of ``dlu_eco3`` on its build
(runs/030_release31_eco.rst).

Run 62 is ``make final handoff-views eco3-sources eco3 eco3-handoff``
from an empty build folder on commit 52a76fe, which rebuilt release 3.0
and release 3.1. Release 3.1's 22 undated views equal integration notes
section 18 and release 3.0's 23 equal section 17. Its ECO GDS layer
digests and routed DEF digest are runs/release31_gds_layers.txt and
runs/release31_def.sha256, which release 3.2's build must give again
(runs/031_release32_test.rst).

Run 63 is the whole ``make signoff`` with ``--record`` from an empty
build folder on a clean clone of commit 6c0f542, which signed off
release 3.2 with releases 3.0 and 3.1 rebuilt, the ECO's GDS equal to
run 62's layer by layer, and run 64 the release run of ``dlu_eco3`` on
its build (runs/031_release32_test.rst).

Run 65 is the trial implementation of release 3.3 from the patched copy,
judged by sign-off's timing, layout and logic checks and the project's
checks. Run 66 is the whole ``make signoff`` with ``--record`` from an
empty build folder on a clean clone of commit d9747cd, whose routed DEF
equals run 65's, and run 67 the release run on its build at commit
49d780e, whose layout inputs are unchanged
(runs/032_release33_handshake.rst).
