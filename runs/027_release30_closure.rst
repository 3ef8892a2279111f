.. ============================================================
..  027_release30_closure.rst   Release 3.0: runs 46 (classes) and 48 to 51
.. ============================================================

===================================================================
Run Record 027: Release 3.0, Path Classes and Layout Repairs, 48-51
===================================================================

Path classes of run 46
======================

``make path-classes`` (commit 0a13003) was run on the placed database of
run 46, release 2.2's function at 6.666 ns on release 2.1's floorplan,
which was kept from that run. It times func, capture and mbist at the
slow corner with placement parasitics and ideal clocks.

.. table:: Run 46 after placement, worst setup path by class (ns)

   ==============================================  =======  ======
   Class                                           Mode     Slack
   ==============================================  =======  ======
   store read pointer to hypothesis positions      func     +0.268
   intake noise scaling to bank write data         func     +0.181
   intake beat to bank write data, worst path      func     -0.047
   crossbar coefficients to inner products         func     +0.257
   ``m_axis_tready`` to ``u_result.room``          func     +0.637
   west inputs to registers                        func     +0.282
   registers to east outputs                       func     +1.612
   SRAM read to bank read registers                func     +0.274
   registers to SRAM inputs                        func     +1.748
   running maximum compare and update              func     +5.293
   TAP state to data register                      capture  -0.463
   bank read register to BIST compare              mbist    +3.606
   BIST expect to BIST compare                     mbist    +2.234
   ==============================================  =======  ======

Three endpoints were below 0 ns in func, all in the intake, and none
below -0.5 ns. The worst, ``u_intake.out_data[13]`` to
``wr_data_even[13]``, starts at a drive-1 flop that drives 0.17 pF with
1.09 ns of slew::

     2    0.174    1.092    1.018    1.018 ^ u_intake.out_data[13]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     5    0.037    0.438    0.629    1.647 v rebuffer5199/Y (sg13g2_inv_1)
    ...
                                    -0.047   slack (VIOLATED)

Capture added five endpoints of the TAP's data register, on ``tck`` at
7.518 ns with 1.5 ns of uncertainty. The flow times ``tck`` at its
functional 50 ns, so that path is repaired only by the ECO stage. On
run 46's routed database, timed alone at the slow corner with its SPEF,
capture missed only on such paths (``u_tap.state[2]`` to
``u_tap.dr[4]``, -0.383 ns, through drive-1 buffers with 0.6 to 0.9 ns
of slew); no path between the clock domains failed. The flow reported
603,581 um2 of standard cells after placement and 99.7 mW with its
default activity and ideal clocks, which is not sign-off's workload
power. No class needed an RTL change: each recovers in the stages that
follow (run 46's ECO stage ended at +0.003 ns).

The flow's own setup after the ECO stage, with both corners loaded,
reads below sign-off's: +0.085 against +0.181 ns in release 2.2 (run
43), +0.066 against +0.138 ns in run 47 and +0.001 against +0.073 ns in
run 49.

Run 48: first trial of the layout repairs
=========================================

Run 48 is ``make final THREADS=8`` on a working tree ahead of commit
e55618d, with three of its changes: the reset inverter pair bypassed,
the spare groups placed from the globally placed cells without the
reach rule, and a full scan source given room. Its ECO stage read
+0.105 ns of setup and +0.108 ns of hold. It placed 53 spare groups and
left a placed cell 318.1 um from the nearest group, over the reach of
222 um, because squares over the macros had no cells and centres within
100 um of an earlier one were dropped. The groups added for reach and
the stream pins' move with the channel centre were then written, and
the same build folder ran the flow again with them (its database equals
run 49's DEF byte for byte).

Run 49: ``make signoff`` on commit e55618d
==========================================

Run 49 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clone
of commit e55618d with an empty build folder (26 minutes). Sign-off gave
SIGNOFF FAIL: 24 checks passed; faults failed on one item; bench,
coverage, mutants, gatesim and goals were open on the rows of
tb/pending. The failed fault was caught, since the scan check reported
"chain 3: measured 550, listed 551", but its expected message still
named the old chain lengths (548 of 549), so commit 28f7f1e updates it.
All 16 items of ``make signoff`` but sign-off itself passed.

.. table:: Flow by stage, run 49 (slow corner, ns)

   =========  ========  ========  =========
   Stage      WNS       TNS       Hold WNS
   =========  ========  ========  =========
   place      -0.356    -3.491    -0.279
   cts        -0.019    -0.039    +0.081
   grt        +0.188    0.000     +0.087
   route      +0.237    0.000     +0.075
   eco        +0.001    0.000     +0.108
   =========  ========  ========  =========

The ECO stage read -0.029 ns before its repair (181 cells added, 18
resized, 369 nets routed again, no routing violation). Lines from the
logs::

    reset tree: 202 loads of 1 inverter pairs moved onto the reset source
    spares: 19 grid squares without cells, 52 centres
    spares: 16 centres added for reach, farthest cell 212.2 um from a centre
    spares: 68 groups placed
    spares: farthest placed cell 212.9 um from a group
    floorplan: middle channel centred at 735.655 um, 726.205 um on the pin table's die
    scan: 1 links put back on their source, 0 left behind a full source net
    reset tree: 33 buffers, depth 4, 206 sinks of which 201 reset pins
    reset tree: delay from stage2 Q 1.275 ns to g_bank[1].u_bank.read_pending$_DFF_PN0_/RESET_B
    PASS scan_links: 4415 links ..., cells between source and scan input: 4249 at 0, 125 at 1, 41 at 2 (limit 2)
    scan enable tree (slow): first cell input72 (sg13g2_buf_16)

Run 47's scan link miss had another cause than its record gave: a trace
of its ECO database shows the link from ``u_mbist.bist_expect`` passing
two inverters and a buffer of the functional tree that the ECO stage's
setup repair built, with the flop's net at eight loads, and no hold
buffer. The ``scan_en`` port buffer ``input72`` was the only load of the
port in every stage of run 47 as well (H4). ``make scan-enable-report``
now also fails when the first cell on ``scan_en`` is not a buffer: on
release 2.2's routed layout it reports ``rebuffer8129``
(``sg13g2_inv_8``) and fails.

Run 50: ``make signoff`` on commit d509810
==========================================

Run 50 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clone
of commit d509810 with an empty build folder: the design of run 49 with
the fault's expected message and the reason of the bench row mended.
It took 31 minutes. Sign-off gave SIGNOFF OPEN: 25 checks passed, the
ten planted faults included, and bench, coverage, mutants, gatesim and
goals were open on the rows of tb/pending, all from the bench race
below. All 16 items of ``make signoff`` passed, and its figures equal
run 49's (runs/signoff.csv)::

    SIGNOFF OPEN dlu (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, goals; ...
    figures: ... cell_area_um2=6.1247e+05 ... power_mw=40.184 period_ns=6.666 setup_slack_ns=0.072769 hold_slack_ns=0.097477 ...
    0 of 16 items failed

One spare group stands at the south-west corner of the core, where the
eight ``scan_in`` port buffers and a lockup latch lie farther than
222 um from every other group; the other corners have no cells and no
group.

Run 51: release run on run 50's build
=====================================

Run 51 is ``signoff run signoff/dlu.toml --release`` on run 50's build,
with its own output folder (about 17 minutes). It gave SIGNOFF FAIL with
26 checks passed, the ten planted faults and the 20 recorded figures
within their bars among them. The release bars take no pending row, so
the bench race failed bench and gatesim, and coverage, mutants and goals
could not run::

    SIGNOFF FAIL dlu (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, goals; ...

Release 3.0 against release 2.2
===============================

The table gives release 3.0 (runs 49 and 50, whose layouts are the same)
against release 2.2 (run 43). Timing is sign-off's worst per mode and
corner, the cell areas by class are ``make area-report``'s (release
2.2's from release 2.1's routed layout, whose cells the ECO kept), and the path classes are the flow's single-corner timing of the
routed database with its SPEF (``make path-classes PATH_STAGE=eco``),
which reads 0.08 to 0.13 ns above sign-off's worst.

.. table:: Release 3.0 against release 2.2

   ==========================================  =========================  =========================
   Figure                                      Release 3.0 (runs 49-50)   Release 2.2 (run 43)
   ==========================================  =========================  =========================
   core clock                                  6.666 ns                   7.518 ns
   setup, slow, func / capture / mbist         +0.073 ns                  +0.181 ns
   setup, slow, shift                          +13.629 ns                 +13.410 ns
   setup, fast, func / capture                 +1.793 / +1.739 ns         n/a
   hold, fast, func / capture / mbist          +0.108 ns                  +0.024 ns
   hold, fast, shift                           +0.097 ns                  +0.024 ns
   hold, slow, func / shift                    +0.335 / +0.279 ns         n/a
   class: store read pointer to positions      +0.446 ns                  +0.313 ns
   class: intake noise scaling                 +0.270 ns                  +0.316 ns
   class: crossbar to inner products           +0.149 ns                  +0.345 ns
   class: ``m_axis_tready`` to result queue    +0.504 ns                  +0.673 ns
   class: west inputs to registers             +0.544 ns                  +1.526 ns
   class: registers to east outputs            +1.713 ns                  +2.278 ns
   class: SRAM read to bank read registers     +0.468 ns                  +1.182 ns
   class: running maximum                      +5.594 ns                  +6.401 ns
   class: TAP state to data register, capture  +2.098 ns                  +2.490 ns
   class: BIST expect to BIST compare, mbist   +1.726 ns                  +1.967 ns
   standard-cell area                          612,472 um2                606,607 um2
   of which scan flops                         275,417 um2                275,417 um2
   of which repair buffers and logic           36,281 um2 (5.92%)         31,083 um2 (5.12%)
   of which clock tree                         12,140 um2 (1.98%)         12,828 um2 (2.11%)
   of which hold cells                         2,502 um2 (0.41%)          3,368 um2 (0.56%)
   of which ``scan_en`` tree                   10,716 um2 (1.75%)         10,444 um2 (1.72%)
   of which spare cells                        10,981 um2 (1.79%)         9,366 um2 (1.54%)
   registers (scan flops)                      4,337                      4,337
   placed instances (without fill)             40,039                     39,344
   synthesis cells                             34,417                     34,009
   die                                         3,221,445 um2              3,155,490 um2
   utilization, routed                         55.93%                     56.92%
   power, workload, memories counted           40.18 mW                   36.05 mW
   sequential / clock / combinational          21.27 / 7.33 / 6.77 mW     n/a
   memories                                    4.82 mW                    4.27 mW
   static IR drop, worst rail                  0.59% (6.37 mV)            0.52%
   scan chains                                 8 of 550 to 551            8 of 549 to 550
   spare groups                                68, none used              58, 7 cells used
   core reset, stage2 to farthest pin          1.275 ns (limit 2.0)       1.29 ns
   register tree, slow, insertion / skew       1.344-1.608 / 0.264 ns     n/a
   memory branch lead, slow (means)            0.80 ns                    0.85 ns
   memory BIST, final netlist                  5,177 cycles               5,177 cycles
   latency / detection interval (bench)        536 / 514 cycles           536 / 514 cycles
   random-fill scan shift power                12.00 mW                   12.02 mW
   ==========================================  =========================  =========================

Not run or not met
==================

* The locked bench's run ``test=mbist+seq_mbist+copy_mbist`` still
  fails at 6.666 ns, so sign-off's coverage and mutants did not run, the
  gate-level runs of that test fail and the goal on the memory BIST count
  has no figure (tb/pending). A trace of the run on a copy of the RTL
  with a monitor (not committed) gave, in ns: a packet's last beat taken
  at 427,389 and the next packet's first beat at 427,402, the TAP's
  request at 427,409, ``s_axis_tready`` low at 427,415, the synchronized
  request at 427,422 and the grant state pending at 427,429,
  ``s_axis_tready`` high again at 427,529 (the bench's wait ends), the
  packet's last beat at 428,148, the grant at 428,155 and the run from
  428,182. The request thus lands in the intake's stall after a
  packet's first beat, and the design grants at that packet's end as the
  interface specification gives.
* ``make ir-sustained`` (sign-off's power and drop with the memories at
  the sustained rate's 0.44 mW an instance) on run 50's build gave
  5.90 mW of memories, 41.26 mW in all and a drop of 0.60%, against
  4.82 mW, 40.18 mW and 0.59% at the workload; it is an estimate
  outside sign-off.
* No simulation of capture with delays and tester skew (R3-1), no
  capture mask list (R3-2, H5).
