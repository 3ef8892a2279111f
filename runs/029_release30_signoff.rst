.. ============================================================
..  029_release30_signoff.rst   Release 3.0: sign-off, release run, hand-off
.. ============================================================

====================================================
Run Record 029: Release 3.0 Sign-off, Runs 54-56
====================================================

Release 3.0 is signed off on the locked testbench. Run 55, ``make
signoff`` from an empty build folder on a clean clone of commit c2c27a4,
gave SIGNOFF PASS for ``dlu`` with every goal met and every planted fault
caught, and all 16 items of ``make signoff`` passed. Run 56, the release
run on the same build in a folder of its own, passed. The RTL is frozen
at 24787b4 and the flow is the one that built run 50; the routed DEF and
the final netlist of runs 54 and 55 are byte-equal to run 50's.

The lock
========

The first step was to copy the locked files over main at commit
1dd76ad. It changed no file, so it made no commit. Before the counting run:

* the locked testbench was byte-equal to tb/dlu_tb.sv of commit 1dd76ad
  (``cmp``), sha256
  ``8864c4399d90d46ba5fad095b7e447096141aa1739c1a32f291ed1b2392a479a``;
* ``signoff lock`` gave LOCK PASS: "0 of 47 locked files are missing or
  changed", with the testbench among the 47.

Run 53 of record 028 had compared a lock that held no testbench, which is
why it was a trial only.

The release commit
==================

Commit c2c27a4 holds every change of this job that needed no run:

* Interface Specification: section 6.3 lists each step, read state by
  state from rtl/dlu_tap.sv, where the TAP departs from IEEE 1149.1, with
  its effect at the ports. Section 7.3 no longer says that no other step
  departs, and gives the cycle of a request still at 1 at ``rst_n``'s
  release: with the release in cycle K, the core reset ends after the
  edge of K + 2, the request's synchronizer gives 1 from R = K + 4, and
  the grant is K + 6. Section 9 agrees with both.
* ``make tap-check`` (tests/tap/dlu_tap_timing_tb.sv) simulates each of
  these steps on the RTL: 49 checks pass. A copy of rtl/dlu_tap.sv that
  clears the request in Test-Logic-Reset fails 8 of them (the request
  after Test-Logic-Reset, the request's synchronizer and the grant after
  ``rst_n``, and the request before ``trst_n``), and make then exits
  with an error. CI runs the check.
* Integration notes, section 7: the departures for chip-level test and
  BSDL.
* Design review, section 11: the testbench's points before its lock and
  the document points, each with its failing case, severity, fix or
  reason for none, and its test or run.
* README: the open list, with the TAP's departures and each known
  weakness of the testbench on a line of its own.

Runs
====

All three runs used 8 threads (``THREADS=8``), with build/ linked to an
empty folder under /var/cache.

.. table:: Runs of this record

   ===  ==================================================  =======  ======================================
   Run  Command                                             Commit   Folder of sign-off's verdict
   ===  ==================================================  =======  ======================================
   54   ``make signoff THREADS=8`` on a clean clone, empty  1dd76ad  build/signoff/dlu (trial, no record)
   ..   build folder, before the documents of this job
   55   ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``   c2c27a4  build/signoff/dlu
   ..   on a clean clone, empty build folder
   56   ``signoff run`` with ``--release`` and ``--out``    c2c27a4  build/signoff_release
   ..   build/signoff_release, on run 55's build
   ===  ==================================================  =======  ======================================

Run 54 was a trial on the locked testbench, to find any failure before
the counting run: SIGNOFF PASS, "31 passed; not applicable: frozen,
rebuilt, levels", and 0 of 16 items failed. It made no record.

Run 55, the counting run, started at 23:59 and ended at 00:31 UTC (32
minutes; the layout 170 s and sign-off 1,696 s, of which DRC 1,550 s).
Sign-off's verdict lines, as the run printed them; its report is
build/signoff/dlu/report.json in the run's own build folder (verdict
PASS, version 1.6d), and its lock check read "0 of 47 locked files are
missing or changed"::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 158 s
    PASS  gatesim      24 of 24 items passed, 313 s
    PASS  mutants      2 of 2 items passed, 349 s
    PASS  slack        78 of 78 items passed, 149 s
    PASS  lvs          10 of 10 items passed, 540 s
    PASS  drc          3 of 3 items passed, 1550 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       11 of 11 items passed, 141 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dlu: 30 passed; not applicable: frozen, rebuilt, levels, record

The other 19 checks passed as well (size, structure, placement, antenna,
grid, equiv, macros, crossings, parasitics, electrical, corners,
constrained, clocks, exceptions, sdc, routing, power, ir, rtl). The
goals: ``bench_detection_cycles`` 514 (at most 540),
``bench_max_result_latency_cycles`` 536 (560), ``bench_max_mbist_cycles``
5,146 (6,000), ``die_area_um2`` 3,221,445 (3,222,000, from the lock and
from signoff/dlu.toml), ``cell_area_um2`` 612,472 (662,500), ``power_mw``
40.184 (72) and ``hold_slack_ns`` +0.097 (at least +0.030). The eleven
faults, ``mbist_grant_late`` among them, were each caught. The recorded
figures equal those already in runs/signoff.csv, so the record changed
no line there. The summary of ``make signoff``::

    PASS  dlu       layout                 170 s  final handoff-views
    PASS  dlu       sign-off              1696 s
    PASS  dlu       scan-check ... area-report (14 items)
    0 of 16 items failed

Run 56, the release run, ran from the root of run 55's clone on its
build, with ``--out build/signoff_release``, a folder of its own, so that
run 55's folder was kept. It started at 00:31 and ended at 00:42 UTC.
Its report is build/signoff_release/report.json (verdict PASS, release
true, nothing not run). Its verdict lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        17 of 17 items passed, 89 s
    PASS  slack        78 of 78 items passed, 139 s
    PASS  coverage     3 of 3 items passed, 156 s
    PASS  lvs          10 of 10 items passed, 467 s
    PASS  drc          3 of 3 items passed, 507 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       11 of 11 items passed, 155 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dlu: 31 passed; not applicable: frozen, rebuilt, levels

The record check compared each of the 19 figures that run 55 wrote with
the figure that run 56 measured, and each was equal. The release run's
DRC ran 590 of the deck's rules, without the kit's extra rules; run 55's
DRC ran 862 and found no marker either.

Figures against runs 50 and 53
==============================

.. table:: Sign-off figures, runs 50, 53 and 55

   ===================================  ==============  ==============  ==============
   Figure                               Run 50          Run 53          Run 55
   ===================================  ==============  ==============  ==============
   commit                               d509810         402f459         c2c27a4
   testbench in the lock                no (old bench)  no              yes
   verdict                              SIGNOFF OPEN    SIGNOFF PASS    SIGNOFF PASS
   setup, slow (func, capture, mbist)   +0.073 ns       +0.073 ns       +0.073 ns
   hold, fast (shift)                   +0.097 ns       +0.097 ns       +0.097 ns
   cell area                            612,472 um2     612,472 um2     612,472 um2
   die area                             3,221,445 um2   3,221,445 um2   3,221,445 um2
   workload power                       40.18 mW        40.18 mW        40.18 mW
   static IR drop                       0.59%           0.59%           0.59%
   bench memory BIST cycles             none (failed)   5,146           5,146
   placed instances                     40,039          40,039          40,039
   DRC markers, LVS                     0, clean        0, clean        0, clean
   ``make signoff`` items               16 of 16        16 of 16        16 of 16
   ===================================  ==============  ==============  ==============

Sign-off's worst paths
======================

From sign-off's own timing reports of run 55
(build/signoff/dlu/timing/MODE/CORNER/setup.rpt and hold.rpt), the worst
path of each report, not the flow's single-corner figures:

.. table:: Worst setup path of each mode at the slow corner, and worst hold at the fast corner

   ==========  ========  ==============================================  ==============================================  ========  ===============
   Mode        Check     Start point                                     End point                                       Slack     Path class
   ==========  ========  ==============================================  ==============================================  ========  ===============
   func        setup     g_subframe[1].u_xbar.coefficients[27]           g_subframe[1].g_lane[1].u_interp.               +0.073    register to
   ..                                                                    inner_product[0][21]                                      register, clk
   capture     setup     the same path as func (clk at 6.666 ns)         ..                                              +0.073    ..
   mbist       setup     the same path as func                           ..                                              +0.073    ..
   shift       setup     ``scan_en`` (input, clk)                        u_ring.u_hold_gate.u_cell, SCE                  +13.629   input to clock
   ..                                                                                                                              gate, ring_clk
   func        hold      ``s_axis_tdata[6]`` (input, clk)                u_intake.skid_data[6]                           +0.108    input to
   ..                                                                                                                              register
   capture,    hold      the same path as func                           ..                                              +0.108    ..
   mbist
   shift       hold      ``scan_in[2]`` (input, clk)                     u_store.start[0][24], SCD                       +0.097    scan input to
   ..                                                                                                                              first flop
   ==========  ========  ==============================================  ==============================================  ========  ===============

The thinnest setup path, from func/slow_1p08V_125C/setup.rpt::

    1.7213 ^ g_subframe[1].u_xbar.coefficients[27]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    2.2230 ^ g_subframe[1].u_xbar.coefficients[27]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    2.9372 v _49576_/Y (sg13g2_xnor2_1)
    3.3804 ^ _49601_/Y (sg13g2_a221oi_1)
    5.2397 ^ _49754_/Y (sg13g2_a21oi_1)      first of eight a21oi carry stages
    6.9004 ^ _49907_/Y (sg13g2_a21oi_1)      last of them
    7.5841 ^ g_subframe[1].g_lane[1].u_interp.inner_product[0][21]$_DFF_P_/D
    8.1364 ^ ...inner_product[0][21]$_DFF_P_/CLK, less 0.200 uncertainty,
             plus 0.046 reconvergence, less 0.325 setup: 7.6569 required
    0.0728   slack (MET)

The shift hold path::

    0.6128 input external delay (scan_in[2], referred to a gated branch of clk)
    0.6801 v scan_in_2_buffer/X (sg13g2_buf_16)
    0.7096 v u_store.start[0][24]$_DFFE_PP_/SCD
    0.6572 ^ u_store.start[0][24]$_DFFE_PP_/CLK, plus 0.050 uncertainty,
             less 0.095 hold: 0.6122 required
    0.0975   slack (MET)

What limits the thinnest path
-----------------------------

The path is the 16 x 7 product ``taps[31:16] * coefficients[12:6]`` of
rtl/dlu_interp.sv, written into ``inner_product[0]`` in one cycle. Read
from the report, its 6.666 ns go as follows:

* 5.36 ns of data from the launching clock pin: 0.50 ns clock to output,
  2.82 ns in twelve mixed cells (2.22 to 5.04 ns), and 2.54 ns in a chain
  of nine ``a21oi`` stages of about 0.2 ns each followed by an ``a21o``,
  an ``a21oi``, a ``nor2`` and the ``xnor2`` that forms bit 21: a carry
  that ripples to the top bit of the product;
* 0.33 ns of setup and 0.20 ns of uncertainty;
* 0.21 ns of clock skew against the path: the coefficient register hangs
  on the crossbar's gated branch (clock gate 0.48 ns) and reaches its
  clock pin 0.25 ns after the product register on the interpolator's own
  gated branch, less 0.05 ns of reconvergence.

No stage drives more than 32 fF, so the wires do not limit the path; the
depth of the logic does. A faster grade has to shorten the product in
one cycle. A period of about 6.0 ns needs 0.6 ns more: balancing the two
gated branches gives back at most the 0.21 ns of skew, and the rest needs
a change in the RTL, either a register between the partial products and
the final adder (one more cycle of latency, within the 560-cycle limit,
which is at 536 cycles) or a final adder with a parallel prefix in place
of the ripple that synthesis builds now.

The product is not alone. Sign-off's endpoint table of the same report
(func/slow_1p08V_125C/sta.tsv) holds 54 setup endpoints within 0.3 ns of
the worst: 31 bits of the interpolators' products (the next,
``outer_product[1][18]``, at +0.091 ns), 13 bits of the intake's scaled
write data (``wr_data_even[31]`` from ``factor_current``, +0.162 ns), 6
bits of the hypothesis position (+0.207 ns), 2 of the intake's noise
compare (+0.298 ns) and 2 of the refinement's remainder (+0.352 ns). At
6.0 ns each of these classes would miss, so a faster grade must shorten
the noise scaling's multiply, the position's 24-bit add and the
refinement's division step as well, each in the RTL.

Hand-off views
==============

``make signoff`` wrote the hand-off views of run 55 into build/handoff,
and its item ``check-views`` passed on them (the item list above). Their
sha256 digests are given in the integration notes, section 17. Run 54's
views, written from the same DEF, have the same digests, except the GDS
and the three SPEF files: the SPEF files differ in their ``*DATE`` line
alone, and the GDS in 249 records, all of them the time stamps of the
library and structure headers. doc/pins.rst, regenerated with
scripts/pin_table.py from run 55's routed DEF, equals the committed
file.

What was not run, or ran only on an abstract or typical-only model
==================================================================

* The SRAMs are black boxes in DRC and LVS (sign-off's LVS note: "black
  boxes, not checked inside"), and the testbench and the gate-level runs
  use the project's model of the macro (tb/sram_model.sv), not the
  kit's; ``make mbist-check`` uses the kit's behavioural model.
* Corner parasitics are the kit's nominal extraction rules scaled by 1.12
  and 0.88 (sign-off's corners note).
* DRC runs the kit's deck without its density rules; the router's checker
  skips some LEF58_ENCLOSURE rules (sign-off's routing note).
* The gate-level runs and the power analysis's activity are simulated
  without cell delays, so glitch power is left out; no capture is
  simulated with back-annotated delays (R3-1), and there is no capture
  mask list (R3-2, H5).
* The IR drop is static, with ideal supplies at the five tap points.
* Equivalence compares with ``scan_en`` at 0 and leaves the scan outputs
  out. The RTL check's comparison is not a full proof: 257 of 16,776
  compare points, bits of the interpolators' products, rest on 20,000
  random cycles (sign-off's rtl note).
* The crossings check judges structure only: Gray coding, pulse widths
  and the data's stability are left to the testbench; ``rst_n`` and
  ``tms`` are listed with a reason and not proved.
* The multicycle path of constraints/dlu.sdc, lines 146 and 147
  (``scan_en`` to the scan outputs in shift), is not proved by sign-off;
  it stands on the scan testbench's assertion at every strobe, as the
  comment above it says.
* ``make tap-check`` runs on the RTL only. The grant after ``rst_n`` with
  the request at 1 is checked there, not in the locked testbench.
* The TAP's timing is not changed to follow IEEE 1149.1; its departures
  are listed in the Interface Specification, section 6.3.

What stays open
===============

* R3-1 and R3-2/H5: no capture simulation with back-annotated delays and
  no capture mask list.
* Survivors 8 and 18 and mutant 106 (tb/pending).
* The TAP's update timing against IEEE 1149.1, as documented.
* The testbench's known weaknesses, listed in the Gapan-DLU Design
  Review, section 11, and the README: B1 to B10.
