.. ============================================================
..  026_release30_start.rst   Release 3.0 at 6.666 ns: runs 46 and 47
.. ============================================================

===================================================
Run Record 026: Release 3.0 at 6.666 ns, Runs 46-47
===================================================

Run 46: release 2.2's function at 6.666 ns on release 2.1's floorplan
=====================================================================

Run 46 is ``make final THREADS=8`` on the RTL and constraints of commit
24787b4 (release 2.2's function folded into rtl/, ``clk`` at 6.666 ns in
func, capture, mbist and the flow), with release 2.1's flow, floorplan
and outline. Its figures are the flow's own, at the slow corner for
setup and at the fast corner for hold after the tree.

.. table:: Run 46 by stage (ns)

   =========  ========  ========  =========
   Stage      WNS       TNS       Hold WNS
   =========  ========  ========  =========
   place      -0.047    -0.100    -0.331
   cts        -0.056    -0.112    +0.050
   grt        -0.010    -0.010    +0.051
   route      +0.207    0.000     +0.048
   eco        +0.003    0.000     +0.050
   =========  ========  ========  =========

Before its repair the ECO stage read -0.006 ns in func and mbist and
-0.840 ns in capture at the slow corner; 8 added and 4 resized cells
brought every mode to +0.003 ns. ``make check-routed`` on its DEF failed
one item: utilization 57.12% (612,839 um2 of cells on release 2.0's core
of 3,095,040 um2), over the band of 55% to 57%. The growth from the
scan-swapped synthesis cells (553,511 um2) is 10.72%, the figure that
the outline of release 3.0 is derived with (plan, section 10.3). Hold
cells took 2,447.6 um2 (0.40%).

The per-class path report (the store's read pointer into the hypothesis
positions, the intake's noise scaling, the crossbar into the
interpolators, ``m_axis_tready`` into ``u_result.room``, the TAP's
capture path, the SRAM read and BIST compare paths, the running maximum),
the endpoint counts by unit and the flow's area and power at this stage
were not made: the flow met the period without an RTL change, so no
class was judged from them. This is listed as open.

The bench at 6.666 ns
=====================

Sign-off's bench on commit 24787b4 passed 16 of its 17 items. Run
``test=mbist+seq_mbist+copy_mbist`` fails at cycle 68,936 with a
timeout of 4,800 cycles, 97 beats unsent. A monitor on a copy of the
bench (not committed) showed the cause: in ``seq_mbist``'s second abort
run the TAP write of the request ends at cycle 64,120, inside the
17-cycle gap in which the intake closes between two packets. The
bench's loop that waits for ``s_axis_tready`` to fall at the grant ends
at once, its wait for the end of the run ends when the gap does (cycle
64,136), and its drain of 4,800 cycles starts before the memory BIST
run of 5,146 cycles that the grant at cycle 64,230 then starts. The
design grants at the end of the packet and runs the test as the
interface specification gives. At 7.518 ns the request lands outside a
gap and the run passes; at 7.0 ns the same run fails in another way
(two results judged as not abortable came out ABORTED). The bench is
locked, so the run stays in as a listed miss (tb/pending), with
sign-off's coverage and mutants, which need every run to pass, the
gate-level runs of the same test and the goal on the memory BIST count
that this run measures.

Run 47: ``make signoff`` of release 3.0 from an empty build folder
==================================================================

Run 47 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clone
of commit 2856ce1 with an empty build folder (release 3.0's outline,
pins, taps, goals and hold margins). It took 28 minutes. Sign-off gave
SIGNOFF FAIL: 25 checks passed; gatesim failed on the two gate-level
runs of ``test=mbist+seq_mbist+copy_mbist``, and goals errored on
``bench_max_mbist_cycles``, which that run measures; bench, coverage and
mutants were open on the rows of tb/pending. Both are listed in
tb/pending since this run, so a run on the same build would give
SIGNOFF OPEN. Slack, hold, DRC, LVS, IR, power, clocks, crossings,
equivalence, the RTL checks and all ten planted faults passed.

.. table:: Release 3.0 (run 47) against release 2.2 (run 43)

   ======================================  ======================  ======================
   Figure                                  Release 3.0 (run 47)    Release 2.2 (run 43)
   ======================================  ======================  ======================
   Core clock                              6.666 ns                7.518 ns
   Setup, slow, func / capture / mbist     +0.138 ns               +0.181 ns
   Setup, shift, slow                      +13.621 ns              +13.410 ns
   Hold, fast, every mode                  +0.110 ns               +0.024 ns
   Hold, slow, func / shift                +0.335 / +0.299 ns      n/a
   Standard-cell area                      612,070 um2             606,607 um2
   Synthesis cells                         34,417                  34,109
   Placed instances                        39,739 (1.20 times)     39,344 (1.19 times)
   Core                                    2,177.28 x 1,451.52 um  2,154.72 x 1,436.40 um
   Die                                     3,221,445 um2           3,155,490 um2
   Utilization, routed                     55.92%                  56.92%
   Power, workload, memories counted       40.26 mW                36.05 mW
   Memories (0.35 / 0.31 mW added each)    4.82 mW                 4.27 mW
   Clock / sequential / combinational      7.33 / 21.31 / 6.80 mW  n/a
   Static IR drop                          0.59% (6.41 mV)         0.52%
   Hold cells                              3,373.0 um2 (0.551%)    0.587%
   Scan chains                             8 of 549 to 550         8 of 549 to 550
   Scan links at 3 cells (limit 2)         1                       0
   Memory BIST, final netlist              5,177 cycles            5,177 cycles
   Detection interval / latency (bench)    514 / 536 cycles        514 / 536 cycles
   Register tree, slow, insertion / skew   1.354-1.628 / 0.274 ns  n/a
   Memory branch lead, slow (means)        0.83 ns                 0.85 ns
   Core reset, stage2 to farthest pin      2.017 ns (limit 2.0)    1.29 ns
   ``scan_en`` tree, cells / levels        656 / 8                 653 / 8
   ``scan_en``, latest arrival, slow       2.406 ns                2.55 ns
   Scan shift power, random fill           12.10 mW                12.0 mW
   Timing views against the block          pass, within 10 ps      144 paths, 5.0 ps
   Spare cell groups                       58 on the 200 um grid   58
   ======================================  ======================  ======================

``make signoff``'s own items: 13 of 16 passed. Besides sign-off, two
failed:

* ``check-routed``: one scan link, ``u_mbist.bist_expect`` to
  ``g_bank[9].u_bank.rd_data[16]`` SCD, passes through 3 cells against
  the plan's limit of 2. It could not be put back on its source, whose
  net is at the fanout limit ("1 could not" in the ECO log). The cells
  are two inverters and a buffer of the functional tree on that net, not
  a hold buffer (run record 027). Utilization (55.92%) and every other
  item pass.
* ``reset-tree-report``: the core reset reaches its farthest pin
  2.017 ns after the synchronizer's second stage, over the plan's
  2.0 ns; the tree has 92 buffers in 16 levels. Sign-off's recovery and
  removal checks on the reset pass.

The ECO stage of run 47 read fast hold of +0.026 ns before its repair
and +0.109 ns after, with 185 cells added and 20 resized; sign-off read
+0.110 ns. The worst setup path and the worst path of each class were
not listed from this run.
