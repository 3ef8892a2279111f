.. ============================================================
..  018_release2_start.rst   Starting layout of release 2.0
.. ============================================================

=====================================
Run 018: Release 2.0 Starting Layout
=====================================

1 Run
=====

Run 23 builds the RTL of release 1.1, with the sequence number folded
into ``dlu_result``, through the flow of release 1.0 to a routed layout
(commit f6f8d03, ``make final THREADS=8`` from an empty build folder).
Sign-off judged it with ``--only power,ir,slack,placement,clocks``. Bench,
DRC, LVS and the other checks were not run on this layout, since it only
sets the baseline of the area and power levers (Gapan-DLU Design Plan,
section 7).

The first placement stopped in the chain stitching with "port scan_en
has no buffer of its own". Timing-driven global placement had put an
inverter (``rebuffer4153``, sg13g2_inv_4) in place of the port buffer of
``scan_en``, which the scan output gates join. The placement stage now
keeps that buffer as it is until the chains are stitched.

2 Results
=========

The figures below are set against release 1.1 (run 21).

.. table:: Run 23 against release 1.1

   ================================  =============  =================
   Figure                            Release 1.1    Run 23
   ================================  =============  =================
   standard-cell area                736,213 um2    736,950 um2
   die area                          3,441,427 um2  3,441,400 um2
   workload power                    80.05 mW       80.22 mW
   setup slack, worst, slow          +1.020 ns      +0.424 ns
   setup slack, func, slow           +1.078 ns      +0.820 ns
   hold slack, worst, fast           +0.088 ns      +0.087 ns
   static IR drop                    0.98%          within the limit
   ================================  =============  =================

The worst setup path of run 23 runs in capture mode from the TAP state
register to its data register (``u_tap.state[2]`` to ``u_tap.dr[7]``), with
``tck`` at the core period. The worst functional path is the input budget
of ``m_axis_tready`` into ``u_result.room``. Release 1.1 kept release
1.0's placement, so its slack differs.

The area by class and the power by group are given in the plan, section
7.1. Registers, clock network and macros take 91% of the power, and the
scan flops 44% of the area. ``make area-report`` gave the area, and the
power groups were summed from sign-off's instance power report.

3 Power estimate
================

``make power-estimate`` on the same layout gave the groups below, with the
RTL bench's workload activity on 4,861 of the 5,117 flops, all memory
outputs and 4,910 named nets, and the timer's propagation on the rest.

.. table:: Flow power estimate against sign-off, run 23 (mW)

   ==============  ===========  ===========  ========
   Group           Global rte.  Routed SPEF  Sign-off
   ==============  ===========  ===========  ========
   sequential      24.56        24.81        26.65
   combinational   23.89        23.93        7.20
   clock           11.57        11.37        11.37
   macro           35.00        35.00        35.00
   total           95.01        95.10        80.22
   ==============  ===========  ===========  ========

Propagated activity overstates combinational power by 3.3 times, and 7.5
times on XOR cells. Sign-off over the global-route estimate is 0.844, and
that factor calibrates the later estimates.

Both reports were seen to fail on bad input before use. ``make
area-report`` stopped on a copy of the DEF with one master renamed
(``instance _37596_ of unknown master sg13g2_inv_99``) and on a malformed
component line, and ``make power-estimate`` stopped on a missing stage
database and on a scope that holds no nets.
