.. ============================================================
..  032_release33_handshake.rst   Release 3.3: handshake mend
.. ============================================================

===============================================================
Run Record 032: Release 3.3 Configuration Handshake, Runs 65-67
===============================================================

Release 3.3 mends the configuration handshake between the ring and the
core under a reset of either side, and is a new implementation of the
patched RTL on release 3.0's floorplan, scripts and settings (Gapan-DLU
Design Plan, section 12). Release 3.1's TAP change is now part of the
netlist, and the IDCODE reads version 4.

Cause and fix
=============

Three faults of every earlier release share the handshake's reset
states. ``rst_n`` cleared the core's acknowledge and left the ring's
offer standing, so after the release the core took that offer, a
superseded one where an update was kept behind it, and the reload
request that the reset set had already been answered with the
configuration offered last. The core's request synchronizer reset to 0,
so the acknowledge fell at once after a release while the ring still
held a request that the core had taken, and the core took it again.
The ring's acknowledge synchronizer reset to 0, so a ring reset wrote
the reset configuration into the holding register at its first edge,
while the core could still take the offer for two ``clk`` cycles.

The mend (eco/handshake/rtl.patch) sets the acknowledge with ``rst_n``
and resets both synchronizers to 1, so each side's reset withdraws an
offer without a take. The tests (eco/handshake/test.patch) reproduce
each fault on release 3.2's RTL:

.. table:: New tests on release 3.2's RTL and on release 3.3's

   =======================  ==================================================  ========
   Test                     First failure on release 3.2's RTL                  3.3
   =======================  ==================================================  ========
   reload_power_up          first result matches the reset configuration        pass
   reload_kept_update       first result matches C, the superseded offer        pass
   reload_twice             ``CONFIG 0, expected 1``                            pass
   ring_reset_take          result matches the reset configuration              pass
   reset_sweep_update       ``CONFIG 0, expected 1`` at 22 and 23 cycles        pass
   reset_sweep_reload       ``CONFIG 0, expected 1`` at 26.0 and 27.5 cycles    pass
   reset_sweep_reload_ring  passes; never seen to fail                          pass
   =======================  ==================================================  ========

Every reload is timed. The worst of 923 was 411.3 ns after the later
release at clk 6.666 ns and ring_clk 50.26 ns, a second ``rst_n`` 13
cycles into a reload, against the bound of 8 ``ring_clk`` periods and 20
``clk`` cycles (535.4 ns there) that Interface Specification, section
5.4, now gives.

Run 65: trial implementation
============================

Run 65 is ``make final THREADS=8`` of the patched copy in a working
tree ahead of commit d9747cd, then ``make handoff``, sign-off's timing,
layout, logic and front-end checks, and the project's checks. The flow
took about five minutes to the GDS. The ECO stage of the flow repaired
hold alone::

    eco: repaired hold; 204 cells added, 3 resized, 404 nets routed again, 0 routing violations
    func     slow       0.252    0.252     0.198    0.343      0     0      0     0      0     0
    func     fast       1.882    1.882     0.041    0.105      0     0      0     0      0     0

Sign-off's slack check gave setup +0.314 ns and hold +0.104 ns. Every
project check and the timed patterns passed, and the mutants' survivors
were release 3.2's (8 and 18, with 106 set aside).

Run 66: ``make signoff``
========================

Run 66 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from an
empty build folder on a clean clone of commit d9747cd, in 73 minutes.
Its routed DEF and final netlist equal run 65's byte for byte. 19 of its
20 items passed. Sign-off passed 29 checks and failed ``faults`` on one
item::

    FAIL  faults       33 of 34 items passed, 1216 s
            fail scan_inputs_swapped: the command exited with 2 and did not print 'chain 3: measured 550, listed 551'
    figures: ... cell_area_um2=6.2247e+05 ... power_mw=40.745 period_ns=6.666 setup_slack_ns=0.31418 hold_slack_ns=0.10367 ...

The fault was caught: on a copy of run 66's netlist the scan check
printed "chain 3: measured 549, listed 550", since release 3.3's chain
3 holds 550 flops where release 3.0's held 551. Commit 49d780e gives the
new message. The bench's runs took 51 s in all on the loaded machine
(sign-off notes that over 40 s slows gatesim and mutants), and gatesim
passed 24 of 24. The recorded figures are runs/signoff.csv.

The bench prints a detection interval of 514 cycles, the mean of the
workload test's gaps rounded twice. A simulation of run 66's sources with
the gaps printed, not committed, gave 513 cycles for each of the 27
gaps, and the README gives 513.

Run 67: release run
===================

Between runs 66 and 67 the tests took the mends of the fresh reading
(Gapan-DLU Design Review, section 14), and the fault's message and the
record changed. No input of the layout changed: on run 66's build
checked out at commit 49d780e, ``make final`` rebuilt nothing and the
routed DEF kept its digest (a3927931...). Run 67 is ``signoff run
signoff/dlu.toml --release --out build/signoff_release`` on that build:

    PASS  faults       34 of 34 items passed, 1364 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dlu: 31 passed; not applicable: frozen, rebuilt, levels

It took 38 minutes. The bench's runs took 42 s in all. The release bars
leave out the kit's extra DRC rules ("this is a release of over 10,000
cells"), which run 66 ran and passed in 2,552 s.

``make tap-check`` and ``make tap-check-netlist`` on the same build gave
138 and 44 checks passed. CI passed on a clean clone of fba11cb with an
empty HOME: "11 passed, 0 failed", in 7 min 4 s.

Before and after
================

The table compares release 3.3 with release 3.2 (run 63).

.. table:: Release 3.2 against release 3.3

   ===============================  ================  ================
   Figure                           Run 63 (3.2)      Run 66 (3.3)
   ===============================  ================  ================
   setup, slow                      +0.073 ns         +0.314 ns
   hold, fast                       +0.058 ns         +0.104 ns
   standard-cell area               612,472 um2       622,472 um2
   placed instances                 40,039            41,239
   power, workload                  40.19 mW          40.75 mW
   spare groups, farthest cell      68, 212.9 um      66, 228.5 um
   IDCODE                           0x3D1A0001        0x4D1A0001
   ===============================  ================  ================

Not run or not met
==================

The spare reach misses the plan's 222 um by 6.5 um (Gapan-DLU Design
Plan, section 12.3). Findings H4 and H7 to H10 of the fresh reading are
open, two sweeps were never seen to fail on release 3.2's RTL, and the
tests ran at seed 1 only. Gate-level runs of the new tests ran only in
sign-off's gatesim. No independent reading was made of the mended tests
after the mends.

