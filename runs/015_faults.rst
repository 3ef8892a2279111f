.. ============================================================
..  015_faults.rst   Project faults under sign-off
.. ============================================================

======================================
Run 015: Project Faults Under Sign-off
======================================

1 Faults
========

Run 007 showed by hand that the chain shift simulation, memory BIST on the
netlist and the reset check fail on bad inputs. Those demonstrations are now
``[[fault]]`` entries of ``signoff/dlu.toml``, together with one for the
floorplan and scan check of CI. Sign-off plants each fault in a copy of the
project and its build, runs the check there and on a clean copy, and counts
the fault as caught where the damaged copy fails with the expected message.
The patch and the build steps are kept in ``tests/cases/faults/``.

Four of the faults damage a built file, because the checks read the routed
netlist or the placed layout and a change to the sources would only reach
them through a new layout. The reset fault of the RTL is a patch. The
floorplan fault brings the placed layout up to date before it removes the
latch, so that a stage which the check rebuilt could not undo the damage.

The table below lists each fault with the check it targets and the message
that the check must print.

.. table:: Faults

   ==========================  ==============================  ==================================================  =======================================================
   Fault                       Check                           Damage                                              Message
   ==========================  ==============================  ==================================================  =======================================================
   scan_inputs_swapped         ``make scan-check``             scan inputs of flops 101 and 102 of chain 3         ``chain 3: measured 638, listed 639``
                                                               exchanged in ``final.v``
   error_lines_swapped         ``make mbist-check``            error lines of memories 6 and 7 exchanged at the    ``fail 000001000000, expected done 1 fail 000010000000``
                                                               controller in ``final.v``
   result_valid_reset_rtl      ``make reset-check``            reset of ``m_axis_tvalid`` removed from             ``tvalid=x tlast=x``
                                                               ``rtl/dlu_result.sv``
   result_valid_reset_netlist  ``make reset-check-netlist``    ``m_axis_tvalid`` flop of ``final.v`` without       ``tvalid=x tlast=x``
                                                               reset, holding its value
   lockup_latch_bypassed       ``make check-floorplan``        lockup latch ``scan_lockup_0_2`` (ring_clk to       ``without a lockup latch``
                                                               clk) taken out of ``place.def``
   ==========================  ==============================  ==================================================  =======================================================

The two memories of the BIST fault are both in the second half of the test.
A memory of the other half would have its error masked by the enables, and
the fault bit would then read 0 rather than move.

2 Results
=========

``signoff run signoff/dlu.toml --only faults --out build/sig_faults`` on the
files of commit aaf71f5 caught all five faults in 6 s, clean copies included. Each
damaged copy exited with 2 from make. The lines below are from the run.

.. code-block:: text

   PASS  faults       5 of 5 items passed, 6 s
           pass result_valid_reset_rtl: the command exited with 2 and printed 'tvalid=x tlast=x'
           pass result_valid_reset_netlist: the command exited with 2 and printed 'tvalid=x tlast=x'
           pass lockup_latch_bypassed: the command exited with 2 and printed 'without a lockup latch'
           pass scan_inputs_swapped: the command exited with 2 and printed 'chain 3: measured 638, listed 639'
           pass error_lines_swapped: the command exited with 2 and printed 'fail 000001000000, expected done 1 fail 000010000000'

The table below compares each check on the clean and on the damaged copy,
as the checks printed them when the faults were first planted by hand in a
copy of the build. Every check took about a second.

.. table:: Clean and damaged copies

   ==========================  ======================================  ==========================================================
   Check                       Clean copy                              Damaged copy
   ==========================  ======================================  ==========================================================
   scan-check                  PASS, 8 chains of 639 to 640 flops      FAIL, chain 3 measured 638, no SCAN PASS
   mbist-check                 PASS, 5,177 cycles, fail bit 7 alone    FAIL, fault run reads fail bit 6 for the stuck bit in 7
   reset-check                 XCHECK PASS                             FAIL, 5 unknown samples up to 3 cycles after release
   reset-check-netlist         XCHECK PASS                             FAIL, 402 unknown samples
   check-floorplan             PASS check_floorplan                    FAIL scan_chains, ring_clk to clk without a lockup latch
   ==========================  ======================================  ==========================================================

The floorplan fault passes the shift simulation, where the three clocks
run in phase without delays, so only the structural check catches it.

3 Hand-off Test Views
=====================

``make handoff`` now writes ``test/dlu_scan_chains.txt`` with
``scripts/scan_view.py`` from the routed netlist. The script checks the
cell types against ``final.def`` and the order against
``scan_chains.txt``. ``test/dlu_bist.rst`` takes its cycle count from the
log of ``make mbist-check``, which the target runs first. Each script was
run once on the bad inputs below, and each failed as listed.

.. table:: Hand-off scripts on bad inputs

   ======================  =================================================  ==============================================
   Script                  Input                                              Result
   ======================  =================================================  ==============================================
   scan_view.py            an extra line in the chain file                    FAIL, unparsed line 5124
   scan_view.py            clock pin of one TAP flop moved to ``tdi``         FAIL, clock comes from tdi, not a clock port
   scan_view.py            scan input of one chain 7 flop moved to            FAIL, chain 7 ends after 636 flops, 3 flops in
                           ``scan_en``                                        no chain
   scan_view.py            netlist file missing                               FAIL, missing file
   bist_description.py     no netlist BIST check log                          FAIL, log missing
   bist_description.py     status capture with done and fail bits swapped     FAIL, no status capture found
   ======================  =================================================  ==============================================

The Makefile change of the hand-off target changed the content keys of
every stage, so the layout was rebuilt with ``make THREADS=4 final``.
Every DEF, the netlists, the SPEF and ``scan_chains.txt`` came out equal
to the previous build byte for byte, and KLayout's ``strmcmp`` found the
two GDS files equal.

4 Open Items
============

The faults were not run with ``--release``. Sign-off refuses it together
with ``--only`` ("a release runs every check"), and no whole run was made
here. No fault is marked ``release``, since all of them run in seconds, so
a whole release run plants the same five. The message of the
scan fault names the length of chain 3 and must follow a new layout that
changes it.
