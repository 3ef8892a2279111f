.. ============================================================
..  009_closure_signoff.rst   Whole sign-off of the closed design
.. ============================================================

============================================
Run 009: Whole Sign-off of the Closed Design
============================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 838c8ec from an
empty build folder: synthesis, the layout flow with its ECO stage, the GDS
and every hand-off view, the whole sign-off, and then the project's own
checks. It is run 15 of the run table. Sign-off's last line was:

.. code-block:: text

   SIGNOFF PASS dlu: 30 passed; not applicable: frozen, rebuilt, levels, record

The project's checks that ``make signoff`` adds gave the summary below.

.. code-block:: text

   PASS  layout             95 s  final.gds and build/handoff
   PASS  sign-off         1027 s
   PASS  scan-check          1 s
   PASS  mbist-check         1 s
   PASS  reset-check         0 s
   PASS  reset-check-netlist      0 s
   PASS  check-routed        1 s
   PASS  hold-area           0 s
   PASS  scan-power          9 s
   PASS  clock-report        2 s
   PASS  chain-crossings      1 s
   PASS  check-views         8 s
   PASS  check-abstract      3 s
   0 of 13 items failed

2 Changes Since Run 9
=====================

The layout differs from that of run 9 in the points below, each with its
own record.

* Shift is timed on the tester's one waveform with 1.0 ns of pin skew
  between the three clocks, and ``scan_en`` as an input (run 008).
* The core reset now clears BIST_EN one edge after the BIST accesses
  (run 010). This is the only RTL change since the freeze.
* The ECO stage repairs every mode at both corners on the routed
  database (run 011). Here it repaired the shift hold from ``scan_en``
  into the TAP's SE pins:

.. code-block:: text

   eco: repaired hold; 4 cells added, 0 resized, 13 nets routed again, 0 routing violations
   mode     corner  setup (ns)         hold (ns)          slew         capacitance  fanout
                      before    after    before    after  before after  before after  before after
   shift    slow      14.817   13.497     0.185    0.255      0     0      0     0      0     0
   shift    fast      16.391   15.845    -0.436    0.090      0     0      0     0      0     0

* Scan links are kept on their own source and the link check holds them
  to two cells (run 012), with 16x scan input buffers and dont_touch
  nets from them to the chains.
* The routing guides are written after repair on global routes, and a
  delay cell that overshoots the memory clock branch's band is swapped
  for a buffer.
* A synchronizer's first stage is kept off the end of a clock domain in
  a chain, and the ring and TAP inputs and the resets are listed as held
  steady in shift as in capture.

3 Figures
=========

The main figures of the run are set against those of run 9 below.

.. table:: Run 9 against run 15

   ==========================================  ==================  ==================
   Figure                                      Run 9               Run 15
   ==========================================  ==================  ==================
   setup slack, worst mode (slow)              +0.541 ns capture   +1.020 ns capture
   setup slack, func (slow)                    +0.930 ns           +1.079 ns
   hold slack, worst mode (fast)               +0.083 ns           +0.088 ns shift
   shift hold across the clocks                not checked         +0.088 ns
   standard-cell area                          732,856 um2         735,761 um2
   utilization, routed                         55.89%              55.97%
   placed instances                            49,454              49,257
   hold buffers over cell area                 0.081%              0.292%
   workload power                              79.6 mW             80.0 mW
   static IR drop, worst rail                  0.98%               0.98%
   memory BIST, final netlist                  5,177 cycles        5,177 cycles
   random-fill scan shift power                14.4 mW             14.7 mW
   DRC markers, LVS                            0, clean            0, clean
   scan links deeper than 2 cells              14                  0
   scan_en, longest delay to SE (slow)         12.4 ns             5.417 ns
   ==========================================  ==================  ==================

4 Not Checked
=============

DRC ran with the kit's main and extra rules but without density rules,
and the SRAMs are the kit's black boxes in DRC and LVS. The kit's
extraction rules are nominal, and sign-off scales them by 1.12 and 0.88
for the slow and fast corners.
