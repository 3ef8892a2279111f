.. ============================================================
..  028_release30_bench.rst   Release 3.0: memory BIST grant in the testbench
.. ============================================================

=======================================================
Run Record 028: Release 3.0, Memory BIST Grant, 52-53
=======================================================

The locked run ``test=mbist+seq_mbist+copy_mbist`` failed on release 3.0's
frozen RTL (24787b4) at 6.666 ns and at 7.0 ns, and passed at 7.518 ns
(run record 026). Both failures lie in the testbench. The testbench now
finds the grant from its own clocks and ports, the interface specification
gives the grant to the cycle (sections 7.3 and 8.2), and a new test,
``mbist_phases``, places the request at each phase of the traffic. The RTL
is unchanged.

The two failures
================

At 6.666 ns, in ``test_seq_mbist``'s second abort run, the TAP write of the
request ended inside the stall of up to 20 cycles in which the intake holds
``s_axis_tready`` at 0 after a header beat while it computes the scale
factors. The testbench's loop that waited for ``s_axis_tready`` to fall took
the stall for the grant and ended at once, and its wait for the end of the
run ended with the stall. The design granted at that packet's last beat,
as section 7.3 gives, and the drain of 4,800 cycles then expired inside the
run of 5,146 cycles.

At 7.0 ns the same run failed in both of ``test_seq_mbist``'s abort runs
on a result that the testbench had not marked as abortable. The trace
below was taken with the simulator and repeated with Verilator at commit
23f8f2d (the same packets and cycles, other data words). Cycle numbers
count ``clk`` edges.

.. table:: Run test=mbist+seq_mbist+copy_mbist at 7.0 ns, commit 23f8f2d

   ====================================================  =================  ==================
   Event                                                 First abort run    Second abort run
   ====================================================  =================  ==================
   first ``may_abort`` loop, newest packet               55297, packet 63   63911, packet 71
   request ``tck`` edge leaving Update-DR                2.9 ns into 55408  4.9 ns into 64022
   synchronizer's second stage at 1                      edge 55410         edge 64024
   last beat of the packet before                        packet 63, 55410   packet 71, 64024
   second ``may_abort`` loop, newest packet              55409, packet 63   64024, packet 71
   header of the failing packet                          packet 64, 55411   packet 72, 64025
   its last beat, the grant                              55524              64138
   results ``ABORTED``                                   49 to 64           70 to 72
   ====================================================  =================  ==================

::

    BENCH FAIL 390894.6 ns cycle 55842: packet 64 (header cycle 55411, configurations 4 to 4 from 4): expected 903bf8866291c904, got 983bf88000000000
    BENCH FAIL 448994.6 ns cycle 64142: packet 72 (header cycle 64025, configurations 4 to 4 from 4): expected 100f748757cf1b55, got 180f748000000000
    BENCH FAIL 481914.9 ns cycle 68845: timeout after 4800 cycles: 97 beats unsent, 0 results outstanding

The testbench marked as abortable only the detections in its queue when
the TAP write returned, 10 ns after the request's edge. ``s_axis_tready`` is
registered and its value for the cycle after the synchronizer's second
stage was computed before the store saw the rise, so the header at the
next edge was taken. The store then waited for that packet's last beat,
and its detection, in the store at the grant, came out ``ABORTED`` as
section 7.3 requires. The TAP write takes 16 ``tck`` cycles, 114.3 cycles at
7.0 ns, which is the spacing of the headers in these runs, so both requests
landed at the end of the packet that the first loop had seen. The time-out
in the second abort run has the race of 6.666 ns as its cause. The design
meets the specification in both runs. Section 7.3 gave no cycle count for
the request's crossing, and now does.

The grant in the specification and the testbench
================================================

The TAP drives the request from the rising ``tck`` edge that leaves
Update-DR, half a ``tck`` period after the falling edge at which IEEE 1149.1
updates a data register. Where that edge falls in cycle C, the
synchronizer's second stage is 1 from the edge of cycle R = C + 2.
``s_axis_tready`` still follows the traffic in cycles R and R + 1. The grant
is the edge of R + 2 when no packet is in progress after cycle R + 1, else
the edge after the last beat. Results complete before the grant keep their
values, and every other detection taken before it is ``ABORTED``.

The testbench keeps its own copy of the TAP's instruction and request
registers and takes C from the ``tck`` edge at which the request rises.
Every request edge is placed at least 1.0 ns from both ``clk`` edges
(``mbist_phases`` uses the middle half of the cycle), so the
synchronizer's outcome is decided on the netlists as well. From C and the
handshakes at the port the testbench computes the grant, checks
``s_axis_tready`` at 0 from the grant to the end of the run, and marks as
abortable exactly the detections whose header was taken before the grant.
Each run is then judged:

* kept results leave by the cycle after the grant with the sink ready
  (one cycle later for each result ahead), at most five wait behind a
  stalled sink, and ``ABORTED`` results leave from the second cycle after
  the grant, in header order;
* a well-formed detection whose last beat was taken less than 512 cycles
  before the grant must be ``ABORTED``;
* an idle run holds ``s_axis_tready`` at 0 for at least 5,120 cycles from
  the grant and ends within 6,000 cycles of the request's edge;
* against traffic the run ends at least 5,120 cycles after the last
  ``ABORTED`` result is taken and within 6,000 cycles of it entering the
  result queue, taken as five cycles before it is taken, with the sink
  ready over those cycles;
* the first packet after the run is taken from the cycle in which
  ``s_axis_tready`` returns to 1, and its result is checked.

The old checks and time-outs stay. The changes are listed below.

.. table:: Checks and time-outs changed in tb/dlu_tb.sv

   ==========================================  ===============================  ===============================
   Item                                        Before                           After
   ==========================================  ===============================  ===============================
   start of a run in ``mbist_run_cycles``      first 0 on ``s_axis_tready``     the computed grant
   ..                                          after the request                ..
   ``mbist_run_cycles`` time-outs              2,000 to the fall, 3 x 6,000     2,000 to the grant, 3 x 6,000
   ..                                          to the end                       to the end
   ``low_cycles`` (at least 5,120)             from the first 0                 from the grant, never earlier
   ``FIGURE mbist_cycles``                     Update-DR entry to the end       unchanged (5,146 at 6.666 ns)
   wait in ``mbist_abort_run`` and             fall or 2,000 cycles, then       grant within 2,000 cycles,
   ``test_copy_mbist``                         ``s_axis_tready`` 1              end within 3 x 6,000, or fail
   drains after those runs                     count x 700 + 2,000 and          unchanged
   ..                                          30 x 700 + 2,000                 ..
   abortable detections                        queue before and after the       headers taken before the grant
   ..                                          TAP write                        ..
   run judged (every run)                      none                             the list above
   request rising during a run                 cycle count of 4 detections      unchanged, and no grant follows
   watchdog                                    3,000 us                         unchanged
   ==========================================  ===============================  ===============================

Verilator inlines every task that a process calls, and with the new
checks the process that held every test grew to C++ that did not compile
in 40 minutes. Each test now runs in a process of its own, and the
testbench compiles in about 1.5 minutes.

Phases
======

``mbist_phases`` runs first in the chain ``mbist_phases+mbist+seq_mbist+copy_mbist``
and ends with a core reset, so that ``mbist`` finds no earlier run. It
places no event with ``$urandom``. For each phase it prints the request
edge's offset and cycle, R, the beat at R and the grant, and fails where
the placed beat or the grant differs from section 8.2. The table gives
Verilator's run at 6.666 ns from sign-off's build (run 52).

.. table:: Phases at 6.666 ns

   ============================  =======================================  =======  ============  ======
   Phase                         At R                                     Grant    ``ABORTED``   Cycles
   ============================  =======================================  =======  ============  ======
   idle                          no packet, ``s_axis_tready`` 1           R + 2    0 of 0        5,139
   header at R - 1               beat 1 of the packet taken               R + 113  1 of 1        5,133
   header at R                   beat 0 taken                             R + 114  1 of 1        5,133
   header at R + 1               no packet, header taken at R + 1         R + 115  1 of 1        5,133
   header at R + 2               no packet, header taken at the end       R + 2    0 of 0        5,139
   scale-factor stall            after beat 2 (header at R - 8),          R + 106  1 of 1        5,133
   ..                            ``s_axis_tready`` 0 at R and R + 1       ..       ..            ..
   last beat at R - 1            beat 0 of the next packet taken          R + 114  2 of 2        5,133
   last beat at R                beat 96 taken, next header at R + 1      R + 115  2 of 2        5,133
   last beat at R + 1            after beat 95, next header waits         R + 2    1 of 1        5,133
   mid-packet                    beat 43 taken                            R + 54   1 of 1        5,133
   between packets               no packet, source idle                   R + 2    3 of 3        5,133
   full store, sink stalled      header waiting, ``s_axis_tready`` 0      R + 2    16 of 21      5,131
   rise in a run                 no packet                                R + 2    0 of 0        5,139
   ============================  =======================================  =======  ============  ======

Cycles are counted from the request's edge for runs that abort nothing and
from the last ``ABORTED`` result otherwise. In the full-store phase five
results were complete at the grant and kept their values. In the last
phase the request written 0 and then 1 in the run started nothing, and
``s_axis_tready`` stayed 1 for 100 cycles after it.

Runs at three periods
=====================

All twelve runs pass on the RTL at 7.518, 7.0 and 6.666 ns
(``period_ns`` as the testbench takes it) in Verilator, from sign-off's
build of commit bcd5359, one run at a time. Only the 6.666 ns figures
count for release 3.0. ``design.json`` keeps 40 seconds: the twelve runs
take 10.6 s together on the RTL at 6.666 ns, and sign-off's gate-level
runs passed with it, the longest taking 42.5 s on the final netlist.

.. table:: Seconds per run, RTL at three periods and netlists at 6.666 ns (seed 1)

   ================================================  =====  ====  =====  =====  =====
   Run                                               7.518  7.0   6.666  synth  final
   ================================================  =====  ====  =====  =====  =====
   ``test=workload``                                 0.58   0.60  0.44   0.99   4.63
   ``test=latency``                                  0.50   0.49  0.33   1.33   3.75
   ``test=mbist_phases+mbist+seq_mbist+copy_mbist``  3.17   3.05  2.66   7.66   40.60
   ``test=mbist_fault`` (memory 7, bit 7)            0.32   0.31  0.22   0.86   3.57
   ``test=stalls``                                   0.67   0.67  0.64   0.87   5.36
   ``test=edges``                                    0.32   0.25  0.23   0.50   3.47
   ``test=backpressure+seq_hold``                    1.21   0.96  0.82   2.62   12.53
   ``test=config+seq_ring_reset+copy_ring_reset``    3.33   3.71  2.35   4.38   20.38
   ``test=resets+seq_core_reset+copy_core_reset``    1.68   1.67  0.99   2.55   13.17
   ``test=malformed+seq_wrap+copy_unswept``          0.85   0.82  0.47   1.00   5.69
   ``test=tap+seq_tap_reset``                        0.33   0.22  0.25   0.70   3.03
   ``test=cases``                                    1.88   1.28  1.23   3.90   15.77
   ================================================  =====  ====  =====  =====  =====

Coverage, mutants and gate-level runs
=====================================

Run 52 is ``make final handoff-views`` of the frozen design from an empty
build folder (commit 23f8f2d, 8 threads). Its routed DEF and netlist are
byte for byte those of run 50. On it, sign-off was run check by check,
each with its own ``--out``:

* ``--only design,bench`` (commit bcd5359): PASS, 17 of 17 items, 51 s.
* ``--only coverage,mutants``: coverage 99.813% of lines (1,070 of 1,072)
  and 99.307% of branches (430 of 433), the misses in ``dlu_mbist`` and
  ``dlu_ring``; mutants 28 of 30 caught and 20 of 20 in
  control logic, with survivors 8 and 18 and mutant 106 set aside by
  rule, as before. No new survivor.
* ``--only gatesim``: every run passes on the synthesized and the final
  netlist from three random starts and from all ones, 24 items, 140 s.

The rows of tb/pending for the bench, coverage, mutants, gatesim and the
goal on memory BIST cycles failed nothing any more and were removed.

Planted fault
=============

``mbist_grant_late`` (tests/cases/faults/mbist_grant_late.patch) delays the
store's view of the request by one flop, so that ``s_axis_tready`` still
follows the traffic in R + 2 and the grant is one cycle late: the row
"header offered in cycle R + 2" of section 8.2 changes outcome. In the
simulator, the new testbench fails at the idle phase::

    BENCH FAIL 6933.3 ns cycle 1040: s_axis_tready 1 at the memory BIST grant, cycle 1040 (request edge in cycle 1036)

and at the phase "header at R + 2", whose header is taken and aborted. The
testbench of commit 23f8f2d passes the patched RTL at 7.518 ns, where its
run passed on the sound RTL.

Sign-off's faults check (``--only faults`` with its own ``--out``, on
run 52's build) caught all eleven planted faults in 278 s. It reports
``mbist_grant_late`` as caught by ``test=mbist_phases+mbist+seq_mbist+copy_mbist``::

    caught by bench:run/test=mbist_phases+mbist+seq_mbist+copy_mbist: BENCH FAIL 6933.3 ns cycle 1040: s_axis_tready 1 at the memory BIST grant, cycle 104...

Of the other runs, ``test=mbist_fault`` fails as well, because its runs are
judged by the same grant computation (``s_axis_tready 1 at the memory BIST
grant, cycle 905``). The other ten runs pass with the fault.

Run 53: trial ``make signoff`` on commit 402f459
================================================

Run 53 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clone of
commit 402f459 with an empty build folder. It took 31 minutes and is
recorded as a trial: the locked files that its lock check compared hold
no testbench, since the amended testbench has not yet rejoined them.
Sign-off gave SIGNOFF PASS::

    PASS  bench        17 of 17 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 127 s
    PASS  mutants      2 of 2 items passed, 315 s
    PASS  gatesim      24 of 24 items passed, 291 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       11 of 11 items passed, 179 s
    SIGNOFF PASS dlu: 30 passed; not applicable: frozen, rebuilt, levels, record

All 16 items of ``make signoff`` passed. Its routed DEF equals run 50's,
and its figures are run 50's (setup +0.073 ns, hold +0.097 ns, 612,472
um2 of cells, 40.18 mW, a drop of 0.59%, die 3,221,445 um2). Recording
added ``bench_mbist_cycles`` (5,146) to runs/signoff.csv, which run 50
could not measure; ``make mbist-check`` gave 5,177 cycles on the final
netlist.

What stays open
===============

R3-1 and R3-2/H5 stand: no simulation of capture with back-annotated
delays, and no capture mask list.

The grant checks have known limits. With the sink stalled at the grant
the testbench only bounds the kept results (at most five), since it
cannot see which queued results were complete. The run's start against
traffic is bounded from the port, five cycles before the last
``ABORTED`` result is taken, not seen. The order check (no kept result
after an ``ABORTED`` one) holds for well-formed traffic; a malformed
packet queued behind a sweep at the grant, whose ``LENGTH`` result would
rightly follow an ``ABORTED`` one, is not placed by any phase. Requests
are placed only in the middle of a ``clk`` cycle in ``mbist_phases`` and
at least 1.0 ns from an edge elsewhere, so the synchronizer's outcome for
an edge near a ``clk`` edge is not simulated. Survivors 8 and 18 and mutant 106 keep
their rows. No row of section 8.2 departs from the design in these runs.
