.. ============================================================
..  031_release32_test.rst   Release 3.2: bench, patterns, mask
.. ============================================================

===================================================================
Run Record 031: Release 3.2 Testbench and Test Hand-off, Runs 62-64
===================================================================

Release 3.2 keeps release 3.1's layout and mends the testbench's known
weaknesses, simulates the scan patterns with delays, and adds SDF views
and a capture mask to the hand-off. Nothing that builds the layout
changed: rtl/, constraints/, flow/, eco/tap_update/rtl.patch and the
connection table are release 3.1's.

The lock
========

tb/dlu_tb.sv left the locked files, which now number 66. Copying them
over main at 52a76fe changed no file, and ``signoff lock`` gave LOCK PASS
("0 of 66 locked files are missing or changed").

Run 62: release 3.1 rebuilt
===========================

Run 62 is ``make final handoff-views eco3-sources eco3 eco3-handoff
THREADS=8`` from an empty build folder on commit 52a76fe. Release 3.0
started the ECO equal to its digests ("PASS start: final.def equal to
runs/release30_def.sha256"), and both releases' views equal the
integration notes::

    make release30-views         PASS check-digests: 23 files equal to the table, 4 dated files left out
    make eco3-release31-views    PASS check-digests: 22 files equal to the table, 4 dated files left out

Its ECO GDS layer digests, routed DEF digest and SPEF digests without
the date line are runs/release31_gds_layers.txt,
runs/release31_def.sha256 and runs/release31_spef.sha256 (``make
release31-digests``). Run 60's build gives the same three. Release 3.0's
GDS fails the layer comparison on its nine metal and via layers, and a
SPEF with one line changed fails ``make eco3-release31-views``.

The testbench
=============

Each mend below makes a check that can fail, and each is shown by a
planted fault of signoff/dlu.toml (release 3.0's core and TAP) or
signoff/dlu_eco3.toml (release 3.1's TAP), caught by the line given.
B6 and B8 change no checked outcome. The twelve runs stay twelve: the
new tests join run 3 (memory BIST) and run 11 (TAP), and run 3 now
takes ``mbist`` before ``mbist_phases`` (B7).

.. table:: Bench changes, their faults and the lines that caught them

   =====  ==============================  ======================  ======================  =======  ==============================================
   ID     Check                           Old value               New value               Section  Planted fault and the line that caught it
   =====  ==============================  ======================  ======================  =======  ==============================================
   B1     Results at a grant against the  at most 5 kept          exactly those complete  7.3      abort_kept_result: "full store: packet 71
          bench's queue model                                     at the grant, in                 ABORTED, though its result was complete at the
                                                                  order, with fields               grant at 120032"
   B2     No second run after a request   the bench's own run     s_axis_tready 1 for     7.3,     mbist_second_run: "s_axis_tready 0 at cycle
          raised in a run                 state                   300 cycles, no ABORTED  8.2      33141, 16214 cycles after the last header,
                                                                  result, status done 1            after the run with a request raised in it: a
                                                                                                   second run"
   B3     Grant after rst_n with the      not checked             run ends at K + 6 +     7.3      request_sync_port_reset: "run that follows
          request at 1                                            the idle run's length            rst_n: s_axis_tready back at cycle 43275,
                                                                  (5,135)                          expected K + 6 + 5135 = 43277 with rst_n
                                                                                                   released in cycle K = 38136"
   B4     March C- minimum against        5,120 cycles after the  5,115 after it is       7.3      mbist_start_early: "full store: run ended 4819
          traffic                         last ABORTED result is  taken (5,120 after its           cycles after the last ABORTED result entered
                                          taken                   earliest entry)                  the queue, a March C- run needs 5120"
   B5     Scale-factor stall              at least 10 cycles      0 to 20 cycles after    2.3      factor_stall_long: "s_axis_tready 0 21 cycles
                                                                  the header                       after the header, beyond the scale-factor
                                                                                                   stall of 20"
   B6     +seed in every process          one generator shared    each process seeded,             None: no checked outcome; run at seeds 1 and 2
                                                                  seed and first draw
                                                                  logged
   B7     Waiting packet of the full-     header count            the packet's number;    8.2      header_at_full_store: "packet 72: expected
          store phase                                             run 3 places the phase           ABORTED 186c9c0000000000, got
                                                                  after mbist                      1869f40000000000"
   B8     Run's start against traffic     bounded from the port   unchanged               7.3      None: no port shows the start
   B9     LENGTH result behind a sweep    no such phase           LENGTH after the        2.4,     abort_length_result: "malformed behind a
          at the grant                                            ABORTED result, in      7.3      sweep: packet 92 ABORTED, though its result
                                                                  header order                     was complete at the grant at 128500"
   B10    Request edges within 1.0 ns of  none simulated          0.485 ns before and     7.3      request_sync_one_stage: "update edge 0.485 ns
          a clk edge                                              0.057 ns after; grant            before the clk edge of cycle E = 16173: grant
                                                                  E + 3 or E + 4 only              at cycle 16176 and s_axis_tready 0 from 16175,
                                                                                                   expected both at E + 3 = 16176 or E + 4 =
                                                                                                   16177"
   T1     TAP model after tap_reset       out of step             in Test-Logic-Reset,    6.1, 9   tap_reset_idle: "IDCODE 00000000 read from
                                                                  tms held 1; IDCODE               Test-Logic-Reset in the first tck cycle after
                                                                  read there                       trst_n, expected 2d1a0001"
   T2     Clear in Test-Logic-Reset,      not tested              RTL and netlist ports,  6.1,     request_clear_test_mode: "MBIST_CTRL after
          test_mode 1                                             through tms and trst_n  7.3      Test-Logic-Reset through tms with test_mode 1:
                                                                                                   0001, expected 0000"; clears_off_in_test_mode
   R31-3  test_mode change rule           not simulated           18 RTL cases with edge  6.3      clock_mux_swapped: "test_mode case 6: 1 to 0
                                                                  counts, 3 at the                 with tck high in Update-DR with bit 1:
                                                                  netlist's ports                  instruction 1000, request 1, 1 rising edges,
                                                                                                   expected 1000, 0, 0"
   F1     Results after an ABORTED one    any kept complete       swept ones ABORTED,     7.3      abort_queue_head: "packet 69: expected ABORTED
                                          result (first mend)     kept ones by grant +             e845f40000000000 after an earlier abort, got
                                                                  kept, as locked                  e045f40b6aff640d"
   F4     6,000-cycle limit against       5,995 cycles after the  5,999 after it          7.3      A run started 870 cycles late: "run ended 6004
          traffic                         last ABORTED result is                                   cycles after the last ABORTED result entered
                                          taken                                                    the queue at the latest, limit 6000" (not
                                                                                                   committed)
   F5     Test-mode load before each      not shown               MBIST_CTRL read all     6.3      update_blocked_in_test_mode: "MBIST_CTRL
          clear, at the ports                                     ones before the clear            loaded with test_mode 1, before Test-Logic-
                                                                                                   Reset: 3d1a0001, expected ffffffff"
   F6     request_edges from any place    needed a TAP in Run-    brings the TAP there    6.1      None: request_edges alone and after
          in a run                        Test/Idle               through tms                      seq_tap_reset pass
   =====  ==============================  ======================  ======================  =======  ==============================================

The planted faults of the testbench were run again on the final
testbench (runs 3, 4 and 11, the simulator, seed 1), and each failed on
the line above. Sign-off's faults check ran every fault of both
configurations in run 63.

B6 is shown by the workload run at two seeds: Verilator logs "seed:
workload, seed 1, first draw 24800459" and "seed 2, first draw
516497e1", whose first results are 005fb90a1be1a002 and
00358582d1d091f8, where the locked testbench gave 004e9888a8c0719b at
both seeds in the simulator, which keeps a generator per process.

Release 3.1's TAP check grows from 109 to 138 checks on the patched RTL
and from 35 to 44 at the final netlist's ports. The release 3.1 test
patch was made again with ``diff -u`` on the final testbench; its changed
lines equal the earlier patch's with one more, in ``request_edges``,
which places the update edge by the falling ``tck`` edge in Update-DR as
``phase_plan`` does, so that release 3.1 grants at E + 3 and E + 4.

The readings
============

The mended testbench and test patch were read three times, each time
given only the locked and mended files, the two patches, the Interface
Specification and the release's requirements (Design Review, section
13). The first reading gave F1 to F6, the second G1 to G5, and the third
found the taking back of F2's sweep tracking exact. The files of run 63
are those of the third reading::

    tb/dlu_tb.sv                981e031d9673d9afd0ecfc2ba7e1c228df642a2837bbe245a68224489aa279dd
    eco/tap_update/test.patch   675078309ad2b4e138903e06e3594b88222ba9daf27fe43585b9496b5df8232c

A run of run 3's tests in the order mbist, seq_mbist, mbist_phases,
copy_mbist fails on the RTL with "CONFIG 0, expected 1". The cause is
in the design: ``mbist_phases`` ends with a ``rst_n`` of four cycles, and
``copy_mbist`` asserts its own one cycle after ``s_axis_tready`` rises
from the reload. The ring is still in its offer (``req`` at 1, its
synchronized ``ack`` not yet seen), so after the release the core takes
that offer again and the reload request starts a second one; the core
takes two configurations and ``CONFIG`` inverts. A directed run on the
RTL alone gave 35 of 50 clock phases with a second take at that spacing
and none at 2 to 41 cycles. The locked testbench passed the same order
because its reset fell at another phase of ``ring_clk``. Run 3 keeps the
order mbist, mbist_phases, seq_mbist, copy_mbist, which passes; the
departure is N1 of the Design Review and Interface Specification 5.4.

The capture mask
================

``make eco3-capture-mask`` traces the final netlist from every macro
output, undriven net, open input and unchained state element, with
``test_mode`` at 1, ``scan_en`` at 0 and every scan cell's output free::

    memory RM_IHPSG13_2P_256x32_c2_bm_bist/A_DOUT  384 pins  0 cells
    memory RM_IHPSG13_2P_256x32_c2_bm_bist/B_DOUT  384 pins  384 cells
    bank capture registers with a memory source 384, plan 384
    PASS capture-mask: 384 scan cells from 1 source kind (memory), each named by the plan

.. table:: Capture mask by source

   ==================================  =====  ======================================
   Source                              Cells  Chains
   ==================================  =====  ======================================
   memory read data ``B_DOUT``         384    2 (8), 3 (111), 4 (158), 5 (99), 6 (8)
   any other                           0
   ==================================  =====  ======================================

Each cell is ``g_bank[b].u_bank.rd_data[k]`` with the same bank's
``B_DOUT[k]``, so the plan's 384 bank capture bits and the list agree.
A flop fed from an undriven net fails the tracing ("source undriven
fault_floating is not in scripts/capture_mask_sources.txt").

Patterns with delays
====================

``make eco3-sdf-views`` writes the two SDF files from the hand-off
SPEF, each in about 1.5 s; two builds give the same digests. ``make
eco3-pattern-sim`` annotates each on the final netlist (38,817 of
38,817 cells matched, every IOPATH and INTERCONNECT row applied) and
runs twelve patterns at each corner against the same patterns at zero
delay. The 209 crossing endpoints of the shift constraints (173
core_from_ring, 1 core_from_tap, 2 ring_from_core, 33 tap_from_core)
check D only with ``SCE`` at 0, through a copy of the cell model made at
run time.

.. table:: Pattern simulation of run 63, per corner

   ===============  ========  =============  ===========  ==========  ===========================  ==========  ========
   Corner           Patterns  Bits compared  Bits masked  Mismatches  Unknown outside the mask     Violations  Wall (s)
   ===============  ========  =============  ===========  ==========  ===========================  ==========  ========
   slow_1p08V_125C  12        48,252         4,608        0           0                            0           61
   fast_1p32V_m40C  12        48,252         4,608        0           0                            0           60
   ===============  ========  =============  ===========  ==========  ===========================  ==========  ========

Each domain was captured four times (patterns n with n mod 3 = 0, 1, 2
on ``clk``, ``ring_clk`` and ``tck``), and pattern n shifted with skew
setting n mod 4: ``ring_clk`` 1.0 ns late, ``ring_clk`` 1.0 ns early,
``tck`` 1.0 ns late, ``clk`` 1.0 ns late.

The captures changed 3,242 unmasked bits on ``clk``, 219 on ``ring_clk``
and 31 on ``tck``, and 864 masked bits were unknown at zero delay. The
simulator reports a margin only for a violation, so a passing run gives
none. The three planted faults fail:

* ``scan_en_in_capture_hold``, ``scan_en`` rising 0.05 ns after the first
  capture edge: "FAIL pattern-sim: slow_1p08V_125C timing-check
  violations (61), ... mismatches (72), ... unknown bits outside the mask
  (37), fast_1p32V_m40C timing-check violations (26), ..."
* ``scan_link_without_delay``, the link from ``u_tap.dr[21]`` into
  ``u_tap.ir[1]`` without its eight delays in the fast view: "FAIL
  pattern-sim: fast_1p32V_m40C mismatches (817)". The data reaches
  ``ir[1]`` before its late clock does, so the bit passes on in the same
  edge and no window check fires.
* ``capture_mask_short``, bank 0's ``rd_data[0]`` out of the mask: "FAIL
  pattern-sim: slow_1p08V_125C unknown bits outside the mask (1),
  fast_1p32V_m40C unknown bits outside the mask (1)".

A first form of the capture procedure gave a launch and a capture pulse.
Its launch pulse loaded the memories' unknown output into the bank
capture registers, and the capture pulse carried it into 176 crossbar
taps and 7 BIST error bits, which no single-cycle mask names. The
procedure is one pulse, as the integration notes give it.

R31-5: trst_n removal by mode
=============================

``make eco3-removal-by-mode`` times the ``tdo`` flop's ``trst_n`` removal
with the modes loaded in the ECO stage's order and one by one::

    removal-by-mode: func,shift,capture,mbist mbist    fast     0.070 ns  trst_n budget from tck'
    removal-by-mode: func                     func     fast    25.060 ns  trst_n budget from tck
    removal-by-mode: mbist                    mbist    fast    25.060 ns  trst_n budget from tck
    removal-by-mode: mbist,shift,capture,func func     fast     0.070 ns  trst_n budget from tck'

The TAP port budgets come from ``at_mean_arrival tck``, which picks the
register whose clock arrival lies nearest the mean in every scene of the
session. Read after shift and capture, whose scenes clock the ``tdo``
flop on tck's rising edge, the helper picks that flop, and in the mode
being read (``test_mode`` at 0) its clock is tck's falling edge through
``u_tdo_clock``, so every TAP input and output budget of that mode counts
from ``tck'``. The path report shows the reference arrival through
``u_tdo_clock.u_invert`` and ``u_select``. Alone, func and mbist read the
same. The constraints are right in a session of one mode, which is how
sign-off and the hand-off views load them (sdc/dlu_func.sdc and
sdc/dlu_mbist.sdc are byte-equal), so no constraint changed. The ECO
stage's func scene, read first, times the TAP ports correctly, and the
mbist scene only adds a view half a period off.

Run 63: ``make signoff`` on commit 6c0f542
==========================================

Run 63 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an
empty build folder on a clean clone of commit 6c0f542, in 58 minutes. It
rebuilt release 3.0, made release 3.1's ECO on it and wrote release 3.2's
views, and gave::

    SIGNOFF PASS dlu: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS dlu_eco3: 31 passed; not applicable: rebuilt, levels, record
    0 of 42 items failed

Sign-off's faults check caught 21 of 21 planted faults for ``dlu`` and 12
of 12 for ``dlu_eco3``, and its goals were met, 8 of 8 and 13 of 13. The
19 figures that ``--record`` wrote for each configuration equal those of
runs/signoff.csv, so the file did not change. The items that release 3.2
adds gave::

    eco3-release31-views    PASS check-digests: 22 files equal to the table, 4 dated files left out
                            PASS release31-views: spef/dlu_slow_1p08V_125C.spef equal below its date line (and the other two)
    eco3-release31-layout   PASS gds-layers: no layer differs
                            PASS release31-layout: final.def equal to runs/release31_def.sha256
    eco3-capture-mask       PASS capture-mask: 384 scan cells from 1 source kind (memory), each named by the plan
    eco3-pattern-sim        PASS pattern-sim: 2 corners, 12 patterns, no mismatch, unknown or violation outside the mask
    eco3-tap-check          TAP CHECK PASS: 138 checks
    eco3-tap-check-netlist  TAP CHECK PASS: 44 checks

The testbench and test patch of the clone were those of the third
reading (tb/dlu_tb.sv 981e031d..., eco/tap_update/test.patch
675078309...). The figures are release 3.1's.

.. table:: Release 3.2 (run 63) against release 3.1 (run 60)

   ==========================  ============  ============
   Figure                      Run 63        Run 60
   ==========================  ============  ============
   setup, slow                 +0.073 ns     +0.073 ns
   hold, fast (shift)          +0.058 ns     +0.058 ns
   workload power              40.19 mW      40.19 mW
   static IR drop              0.59%         0.59%
   cell area                   612,472 um2   612,472 um2
   placed instances            40,039        40,039
   nets rerouted by the ECO    51            51
   bench memory BIST cycles    5,143         5,143
   ``make signoff`` items      42 of 42      38 of 38
   ==========================  ============  ============

Run 64: the release run
=======================

Run 64 is ``signoff run signoff/dlu_eco3.toml --release --out
build/signoff_release_eco3`` on run 63's build. It took about 22 minutes
and gave::

    PASS  faults       12 of 12 items passed, 126 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dlu_eco3: 32 passed; not applicable: rebuilt, levels

As in release 3.1's release run, DRC ran without the kit's extra rules
("this is a release of over 10,000 cells"), where run 63 ran them; both
found no marker.

Not run or open
===============

* Fault grading and a fault-coverage figure were not made: the flow has
  no pattern generator, and the specification sets no coverage. The
  twelve patterns are random fills, not a test set.
* Each capture procedure is one pulse, so no at-speed launch and
  capture pair was simulated, and the capture mask holds for one pulse.
* The conditioned D checks at the 209 crossing endpoints never acted:
  the same patterns with the kit's unconditioned model gave no
  violation either.
* The slow SDF view has 12 negative-limit offsets that the simulator
  reports infeasible, and each memory model keeps 24 path rows without
  an SDF entry (tb/pending). 5,871 arcs that the timer does not time
  are written with a delay of 0.
* The testbench's queue model still assumes slots in header order from 0
  and an unswept result complete 512 cycles after the sweep ahead starts
  (F2, G4); the grant after ``rst_n`` is judged through the run's end,
  assuming that run is as long as the idle run (F3); near-edge requests
  are simulated with the block idle; the instruction's update edge shows
  only inside the design (T3).
* The core reset hazard of N1 is a departure of the frozen RTL; no
  committed run places a reset in its window.
* The new bench faults of the memory BIST phases were run on the final
  testbench in the simulator and, through sign-off's faults check, in
  run 63. The F4 and F2 trial faults of the record's table were not
  committed.
* Mutants 8, 18 and 106 stay listed (tb/pending); no test within the
  specification reaches them.
* The caveats of earlier releases stand: DRC without the density rules,
  the SRAMs as black boxes in DRC and LVS, scaled nominal extraction,
  hand-off views that cannot carry every exception, one domain per
  capture procedure, and 257 (``dlu``) and 258 (``dlu_eco3``) of 16,776
  RTL compare points resting on random cycles in run 63.
