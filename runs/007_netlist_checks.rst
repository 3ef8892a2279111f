.. ============================================================
..  007_netlist_checks.rst   Netlist checks on bad inputs
.. ============================================================

=====================================
Run 007: Netlist Checks on Bad Inputs
=====================================

1 Checks
========

Three of the project's checks simulate a netlist or the RTL rather than
read a report: the chain shift simulation (``make scan-check``), memory
BIST on the netlist (``make mbist-check``) and the four-state reset check
(``make reset-check``). Each was first run on the placed netlist of run 2
and the RTL of that time, where all three passed, and then on the bad
inputs below. The damaged copies were written under build/, never into
the repository.

2 Bad Inputs
============

Every bad input below failed the check as listed.

.. table:: Checks on bad inputs

   ============  ===========================================================  ==========================================
   Check         Bad input                                                    Result
   ============  ===========================================================  ==========================================
   scan-check    one link of chain 3 cut (a flop's scan input tied to 0)      FAIL, chain 3 measured -1 against 639
   scan-check    scan inputs of two neighbouring flops of chain 3 exchanged   FAIL, chain 3 measured 638 against 639
   scan-check    an extra line in the chain file                              FAIL, unparsed line 5122
   scan-check    netlist file missing                                         FAIL, missing file
   scan-check    simulator command not found                                  FAIL, simulator did not start
   mbist-check   fault expected in memory 7, none planted                     FAIL, fail bits 000000000000
   mbist-check   fault planted in memory 3, expected in memory 7              FAIL, fail bits 000000001000
   reset-check   reset of ``m_axis_tvalid`` removed from a copy of the RTL    FAIL, ``m_axis_tvalid`` and ``tlast`` x
   reset-check   the same on a copy of the final netlist (reset pin tied      FAIL, 402 unknown samples
                 high and the flop made to hold its value)
   ============  ===========================================================  ==========================================

3 Results on the Final Netlist
==============================

On the routed netlist of run 9 the chain shift simulation measured every
chain at its listed length (seven of 639 flops and one of 640, two lockup
latches in chain 0), with no unknown bit once the chains were flushed.
Memory BIST took 5,177 core cycles from the TAP request to
``s_axis_tready`` and read a stuck bit planted in memory 7 back as fail bit
7 alone. The reset check found no unknown control output in the 400
cycles after the resets were released, on the RTL and on the final
netlist (``make reset-check-netlist``, which CI also runs on the placed
netlist).
