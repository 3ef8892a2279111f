.. ============================================================
..  integration.rst   Notes for the chip integration team
.. ============================================================

===========================
Gapan-DLU Integration Notes
===========================

The DLU is a hard block of the radar processor, placed between the Doppler
FFT and CFAR block (west) and the tracking DSP (east). It is delivered as a
routed macro of about 2,168 x 1,446 um (estimated, frozen after the first
full layout) that contains about 33,000 cells and twelve two-port SRAMs. Its
ports and behaviour are given in the Gapan-DLU Interface Specification, and
its floorplan and budgets in the Gapan-DLU Design Plan.

1 Clocks
========

The block needs three free-running clocks. No phase relation between them is
assumed, and every crossing is synchronized inside the block. The
frequencies in each mode are listed below.

.. table:: Clock frequencies

   ============  ========  ======  =======  ==========================
   Clock         Function  Shift   Capture  Relation
   ============  ========  ======  =======  ==========================
   ``clk``       133 MHz   25 MHz  133 MHz  asynchronous to the others
   ``ring_clk``  20 MHz    25 MHz  133 MHz  asynchronous to the others
   ``tck``       20 MHz    25 MHz  133 MHz  asynchronous to the others
   ============  ========  ======  =======  ==========================

The core clock must be running in every mode. ``ring_clk`` must also run
whenever the core leaves reset, because the core takes its configuration
from the ring before it accepts the first packet.

The budgets below are the share of the clock period that the chip may use
outside the block. They count from the mean clock arrival at the block's port
registers, which the Liberty model gives as the insertion delay. The chip's
flops at the two stream interfaces should be balanced to that arrival.

.. table:: Port budgets

   =================================================  ======  ========================
   Ports                                              Budget  Modes
   =================================================  ======  ========================
   ``s_axis_*``                                       3.4 ns  all
   ``m_axis_*``                                       3.8 ns  all
   ring ports, ``tms``, ``tdi``, ``tdo``, ``trst_n``  20 ns   function and memory test
   ``scan_*``                                         20 ns   shift
   =================================================  ======  ========================

Every input is characterized as driven by ``sg13g2_buf_2``, and every output
as driving 20 fF.

2 Resets
========

Each clock domain has its own active-low reset, and the minimum lengths and
effects are given in the Interface Specification, section 9. ``rst_n`` can
be asserted and released at any time, because it is synchronized inside the
block. ``trst_n`` and ``ring_rst_n`` act directly, so the chip must release
each synchronously to its own clock within the 20 ns port budget, for
example from a flop on ``tck`` or ``ring_clk``. Their recovery and removal
are timed in the block's constraints on that assumption.

After ``rst_n`` the input stays closed until the configuration has been
reloaded from the ring (Interface Specification, section 5.4). The resets
may be released together or in any order. In test mode ``rst_n`` bypasses
its synchronizer and is controlled by the tester.

3 Supply
========

The block has one supply, ``VDD``, and one ground, ``VSS``. The array supply
of the SRAMs is joined to ``VDD`` inside the block. Each rail must be fed on
TopMetal2 at five points, one at the centre of the block and one at the
centre of each quadrant, at the positions of the LEF abstract. The block
uses every routing layer up to Metal5 and has its own straps on Metal5,
TopMetal1 and TopMetal2, so the chip grid connects to the block on
TopMetal2 at the feed points.

The block's static IR drop limit (Gapan-DLU Design Plan, section 5.6) is
counted from these feed points. The drop of the chip grid up to the feed
points adds to it and must come out of the chip's own share.

4 Pins
======

The stream input lies on the west side and the result output on the east
side, both centred on the block's middle channel. The ring, TAP and scan
ports lie on the south side under the west part of the block, and ``clk``
and ``rst_n`` at the south end of the block's central spine. The north side
has no pins. The exact positions are those of the LEF abstract.

5 Configuration Ring
====================

The ring is a daisy chain. ``ring_so`` of the block drives ``ring_si`` of the
next one, and ``ring_clk``, ``ring_en`` and ``ring_rst_n`` can be shared by
the whole chain. The block adds 80 bits to the chain. A write shifts the
whole chain with ``ring_en`` at 1 and then drops ``ring_en`` for at least
one rising edge, which updates every block at once. A further pass of the
same length reads back the values written. The shift and update rules are
given in the Interface Specification, section 5.2.

A written configuration applies to detections whose headers arrive after it
reaches the core. It can wait up to about 62 us while stored detections still
use the previous one, and a write made meanwhile replaces the waiting one
(Interface Specification, section 5.3).

6 TAP
=====

The block has its own IEEE 1149.1 TAP with a 4-bit instruction register
(Interface Specification, section 6). It can be chained in series with other
TAPs from ``tdi`` to ``tdo``. ``tdo`` is driven at all times and is 0
outside Shift-IR and Shift-DR, so a chip that needs a tri-state output must
add it. The manufacturer field of the IDCODE is 0 and is replaced by the
chip's own. The value is a constant in the netlist, so it must be given to
the block team before the netlist is handed off.

7 Scan
======

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
about 560 flops each (estimated), with lockup latches wherever a chain
changes clock domain. ``test_mode`` and ``scan_en`` are static and 0 in
function and during the memory test. ``test_mode`` at 1 opens every clock
gate, bypasses the core reset synchronizer, clocks the TAP output register
on the rising edge and holds the SRAM enables off. The SRAMs are therefore
not covered by scan, but by the memory test. ``scan_out`` is 0 in
functional operation.

Shift runs at 25 MHz on all three clocks, and capture at 133 MHz on all
three. The ring and TAP data ports are not timed in shift or capture and
must be held steady by the tester there. The chain order is delivered as a
view (section 9).

8 Memory Test
=============

The SRAMs are tested by March C- in the block, run through the TAP with
``test_mode`` and ``scan_en`` at 0 and every clock running. A run is made as
follows:

#. Load instruction ``MBIST_CTRL`` and write 1 to its data register.
#. Load ``MBIST_STATUS`` and read it until the done bit is 1. The run takes
   at most 6,000 ``clk`` cycles (about 45 us) from its grant, which waits
   for the end of a packet in progress.
#. Read the fail bits of the twelve memories from bits 12:1.
#. Write 0 to ``MBIST_CTRL`` before a further run.

The run overwrites the spectrum store. Every stored detection returns a
result with the ``ABORTED`` flag, and the input is closed until the run has
ended (Interface Specification, section 7.3). A ``trst_n`` during a run does
not stop it, and a ``rst_n`` does.

9 Hand-off Views
================

``make handoff`` builds the views below from a clean checkout into
build/handoff, all from the same routed database. Each corner's timing view
and parasitics come from a session with that corner's Liberty alone, and the
timing views are written from the functional SDC without its driving-cell
lines, so that the port driver is not counted into every arc.

.. table:: Hand-off views

   ====================  ==========================================================
   View                  Content
   ====================  ==========================================================
   routed GDS            full layout, merged with the kit's cell and macro layouts
   LEF abstract          outline, pins, routing obstructions on Metal1 to Metal5,
                         supply pins on TopMetal2
   Liberty timing model  one per corner (slow, typical, fast), with the clock
                         insertion delay at the port registers
   netlist               gate-level Verilog with scan flops, lockup latches and the
                         SRAM instances
   SPEF                  parasitics of the routed block, one per extraction corner
   SDC                   one per timing mode (``func``, ``shift``, ``capture``,
                         ``mbist``), with the reason of every exception
   scan chain order      the eight chains in shift order with their ports, lockup
                         latches and clock domains
   BIST description      instruction codes, register layout, memory numbering,
                         algorithm and run procedure
   ====================  ==========================================================

10 Known Limits
===============

The limits below follow from the design and should be allowed for at chip
level.

* Results wait for ``m_axis_tready``. A result is never dropped, so
  sustained back-pressure stops the sweep, fills the store and then closes
  the input.
* The memory test overwrites the store and aborts every stored detection.
  The run also starts only after their aborted results have entered the
  result queue, so the tracking DSP should keep taking results while a run
  is started.
* The input stays closed after ``rst_n`` until ``ring_clk`` has carried the
  configuration into the core.
* The throughput of the Interface Specification, section 4, holds with every
  ratio at most 1. Larger ratios are legal but can stall a lane and lengthen
  the sweep.
* The timing views leave out exceptions written with ``-through`` or
  ``-to``, so those paths are timed tighter at chip level than in the
  block. The kit's extraction rules are nominal only, so the three SPEF
  files carry the same RC. Timing of the SRAMs rests on the kit's Liberty
  views.
* The block's measured figures are those of the README, from the whole
  sign-off run 9 (runs/runs.rst). Its static drop of 0.98% at 79.6 mW is
  the block's own share and adds to the drop of the chip grid up to the
  five TopMetal2 taps of each rail.
