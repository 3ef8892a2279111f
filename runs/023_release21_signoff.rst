.. ============================================================
..  023_release21_signoff.rst   Release 2.1 sign-off runs
.. ============================================================

================================
Run 023: Release 2.1 Sign-off
================================

1 Run 39
========

Run 39 is the whole ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from
an empty build folder on commit 5f2fabb, whose flow, constraints and RTL
equal those of run 38 (runs/022_release21_layout.rst). The flow's stages
repeated run 38's results exactly. Sign-off ended with SIGNOFF PASS, and
``make signoff`` with all 16 items passed.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1302 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       9 of 9 items passed, 159 s
   SIGNOFF PASS dlu: 30 passed; not applicable: frozen, rebuilt, levels, record
   scan-check PASS: 8 chains of 549 to 550 flops, 2 lockup latches, capture test of u_result.m_axis_tdata
   PASS scan-enable-tree (slow): 653 buffers, depth 8, latest within 5.0 ns on build/flow/final.def
   PASS reset-tree: delay within 2.0 ns on build/flow/final.def
   0 of 16 items failed

The nine planted faults include the two of release 2.1: a patch that
reads every bank on every cycle of a sweep fails the bench, and the
clock gates' test enable moved back to ``test_mode`` in the routed
netlist fails the scan bench's capture test
(``u_result.m_axis_tdata kept 0 of 64 bits``). The swapped scan inputs
now shorten chain 3 from 549 to 548 flops.

The pin table written from run 39's DEF equals doc/pins.rst of release
2.0 in every row, and the LEF abstract of the hand-off has release 2.0's
size and the same port shapes on all 164 signal pins.

2 Run 40
========

Run 40 is ``signoff run signoff/dlu.toml --release`` on the build of run
39. It ended with SIGNOFF PASS: 31 checks passed, the record's 21
figures within 2% of runs/signoff.csv and the nine planted faults
caught. As for every release of over 10,000 cells, sign-off left out the
kit's extra DRC rules there; run 39 included them.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dlu: 31 passed; not applicable: frozen, rebuilt, levels

3 Release 2.1 against Release 2.0
=================================

Release 2.0 is run 31 (commit b30e2c1). Area classes come from ``make
area-report`` on each routed DEF. Release 2.0's ``scan_en`` tree was
built by repair, and its buffers count among the repair buffers there.
Power groups are sign-off's, on the same workload, mode and corner.

.. table:: Standard-cell area by class (um2)

   ===================================  ==========  ==========
   Class                                Run 31      Run 39
   ===================================  ==========  ==========
   scan flops                           275,417     275,417
   latches and clock gates              1,045       1,045
   synthesis logic                      233,858     232,916
   synthesis buffers and inverters      18,463      18,443
   synthesis cells resized by repair    2,107       2,186
   repair buffers and logic             37,175      31,083
   port buffers                         1,083       1,109
   clock tree                           12,244      12,828
   hold cells                           1,245       3,368
   tie cells                            7,504       7,468
   scan stitching and antenna diodes    798         934
   ``scan_en`` tree                     (repair)    10,444
   spare cells                          none        9,366
   total                                590,939     606,607
   ===================================  ==========  ==========

.. table:: Workload power by group (mW)

   ==========================  ======  ======
   Group                       Run 31  Run 39
   ==========================  ======  ======
   registers (sequential)      18.66   18.94
   clock network               6.40    6.68
   combinational               5.98    6.16
   macros, sign-off            0.55    0.55
   total, sign-off             31.59   32.33
   macros, counted in window   4.24    4.24
   ==========================  ======  ======

The counted macro figure is that of the workload's reads and writes
(Gapan-DLU Design Plan, section 8.6). The RTL reads and writes the
memories alike in both releases, so the figure holds for both.

.. table:: Slack by mode (ns)

   ========  =================  =================  =================  =================
   Mode      Setup slow, 31     Setup slow, 39     Hold fast, 31      Hold fast, 39
   ========  =================  =================  =================  =================
   func      +0.224             +0.181             +0.078             +0.024
   shift     +13.271            +13.420            +0.078             +0.024
   capture   +0.224             +0.181             +0.078             +0.024
   mbist     +0.224             +0.181             +0.078             +0.024
   ========  =================  =================  =================  =================

.. table:: Layout figures

   ======================================  ===================  ===================
   Figure                                  Run 31               Run 39
   ======================================  ===================  ===================
   routed utilization                      56.42%               56.92%
   placed instances                        38,948               39,344
   wire length                             2,681,235 um         2,699,217 um
   static IR drop, worst rail              0.48%                0.48%
   hold buffers over cell area             0.211%               0.587%
   scan chains                             542 to 543           549 to 550
   ``scan_en`` cells, pin to SE pin        1,353                653
   ``scan_en`` depth                       35                   8
   ``scan_en`` worst slew, slow            0.601 ns             0.474 ns
   ``scan_en`` earliest arrival, fast      0.829 ns             0.521 ns
   ``scan_en`` latest arrival, slow        6.081 ns             2.545 ns
   core reset tree buffers                 96                   32
   core reset, stage2 to farthest pin      1.813 ns             1.286 ns
   timing views, worst of 144 paths        4.8 ps               5.0 ps
   ======================================  ===================  ===================

The ``scan_en`` figures of run 31 were taken with ``make
scan-enable-report`` on that layout; they count every buffer and inverter
from the pin, hold cells of the ECO stage included, and fail its limits.
In run 39 the count includes two inverters that repair put ahead of the
port buffer, so the tree below the port buffer is 651 cells and 6 levels
deep. The hold slack of run 39 is one functional path at the fast corner,
the same in every mode. The hold cells grew from 168 to 372.

4 Not Checked
=============

The change of ``scan_en`` around a capture was not simulated with
back-annotated delays. No metal-only change was made on the spare cells.
The drop was not rerun with the counted macro power.
