.. ============================================================
..  plan.rst   Design plan, floorplan and budgets of the DLU
.. ============================================================

=====================
Gapan-DLU Design Plan
=====================

The DLU resolves the Doppler ambiguity of each radar detection. Three
sub-frames with different chirp periods give three folded Doppler spectra of
128 bins. The block steps through 1,024 velocity hypotheses, interpolates
every spectrum at the bin that each hypothesis maps to, sums the three
noise-scaled powers and reports the hypothesis with the largest sum after
parabolic refinement. It lies between the Doppler FFT and CFAR block (west)
and the tracking DSP (east), and the radar processor has one instance.

The block is implemented flat as one level, ``dlu`` (top module ``dlu``,
every other module ``dlu_*``), in IHP SG13G2 at 133 MHz. It contains about
33,000 placed instances and twelve ``RM_IHPSG13_2P_256x32_c2_bm_bist``
two-port SRAMs. A partition would add boundary budgets without relieving any
path. Ports, formats, registers and behaviour are given in the Gapan-DLU
Interface Specification, and this plan does not repeat them.

1 Units and Pipeline
====================

1.1 Units
---------

The RTL has one module per file. The units below are the whole design, with
the region of the floorplan (section 3) that holds each.

.. table:: Units

   ====================  =============================================================  ===========
   Module                Function                                                       Region
   ====================  =============================================================  ===========
   ``dlu_intake``        stream slave with skid buffer, header capture, scale factors,  west strip
                         scaling multipliers, store write requests
   ``dlu_store``         slot manager for 16 detections, header queue, write sequence   west strip
   ``dlu_bank``          wrapper of one macro, gated read capture register, BIST        channel
                         compare
   ``dlu_sram_2p``       kit macro instance with unused pins tied                       channel
   ``dlu_hyp``           hypothesis counter, bin and phase per lane and sub-frame,      spine
                         window start, read slot and word per bank, read enable per
                         bank, lane stall, result credits
   ``dlu_xbar``          window crossbar of one sub-frame, four taps and their          channel
                         coefficients (64 x 4 ROM, 20 bits) per lane
   ``dlu_interp``        four-tap interpolator, unsigned multipliers                    channel
   ``dlu_likelihood``    sum of the three interpolated powers per lane                  spine
   ``dlu_peak``          running maximum with both neighbours                           east strip
   ``dlu_refine``        parabolic refinement with a serial divider, result record      east strip
   ``dlu_result``        result queue and stream master                                 east strip
   ``dlu_ring``          configuration ring, holding registers, core handshake          west strip
   ``dlu_tap``           IEEE 1149.1 TAP with the memory BIST registers                 west strip
   ``dlu_mbist``         March C- controller                                            west strip
   ``dlu_clock_gate``    wrapper of ``sg13g2_slgcp_1``, 32 instances                    everywhere
   ``dlu_clock_mux``     inverted or true clock for the TAP output register             west strip
   ``dlu_sync``          two-flop synchronizer                                          everywhere
   ``dlu_reset_sync``    core reset synchronizer with test bypass                       west strip
   ====================  =============================================================  ===========

1.2 Pipeline
------------

Each cycle ``dlu_hyp`` issues the next ``LANES`` hypotheses of the sweep. The
pipeline of one hypothesis has the stage budget below, 10 cycles in all. The
stages that cross the floorplan (transport to a channel and back to the
spine) have a register at each end.

.. table:: Pipeline stage budget

   ====================================================================  ======
   Stage                                                                 Cycles
   ====================================================================  ======
   bin, phase, window and read addresses, then transport to the channel  2
   SRAM read, then read data captured at the macro pins                  2
   crossbar to the tap registers, coefficient lookup                     1
   interpolator (multiply, then add and round)                           2
   likelihood sum at the spine                                           1
   lane maximum, then running maximum                                    2
   ====================================================================  ======

The crossbar looks up the four coefficients of each lane beside its taps,
so the interpolator multiplies the tap and coefficient registers directly.
The Catmull-Rom weights of the two outer taps are never positive and those
of the two inner taps never negative. The crossbar therefore registers a
3-bit magnitude for each outer weight (at most 5) and a 7-bit value for
each inner one (at most 64), 20 bits a lane in place of 32. The
interpolator multiplies without sign, with products of 19, 22, 22 and 19
bits, and subtracts the two outer products from the sum.
The interpolator output registers stand next to the spine and feed the
likelihood sum without a transport register. Release 1.0 and 1.1 had 12
stages, with a sample register in the interpolator and a transport
register ahead of the sum.

The running-maximum compare and update takes exactly one cycle. The peak
tracker takes the first maximum in hypothesis order, within a cycle and
across cycles, and keeps both neighbours of the maximum.

The result queue gives credits to ``dlu_hyp``. A slot starts its sweep only
when the queue has room for every detection already between ``dlu_hyp`` and
``dlu_result``, so back-pressure on the result stream stops the sweep and
never overwrites a result.

1.3 Store layout
----------------

The twelve macros form three groups of four, one group per sub-frame, and
the bin pairs of a spectrum are spread over the four banks of its group as
given in the Interface Specification, section 7.1. Each input beat writes two
words into two banks of one sub-frame through port A. A read window is four
consecutive bin pairs, one from each bank, so every bank gets its own read
address on port B. Read data is captured in ``dlu_bank`` beside the macro
pins, which keeps the read data net short and gives the memory test its
compare point with a single load on each output pin.

A bank is read only when its word changes. A sweep moves the window by half
a bin to one and a half bins a cycle, so each bank keeps its address for
several cycles. ``dlu_hyp`` compares the next word of each bank with its
last one and enables the read only on a difference. The capture register
keeps the last word, because its clock gate opens only for a pending read,
functional or BIST. The first cycle of a sweep and the first cycle after a
gap read every bank, since the slot may have been written in between.
Every bank reads from the same slot, and a new slot always begins with the
first cycle of a sweep, so the twelve read addresses share one 4-bit slot
register and only the words are compared. Release 1.0 and 1.1 read every
bank on every cycle of a sweep.

Byte masks are tied high because every write is a full pair. ``A_DLY`` and
``B_DLY`` are tied to 1. The macro allows no access in the cycle before and
after a change of ``A_BIST_EN`` or ``B_BIST_EN``, so both memory enables are
held low around every such change.

1.4 Lanes
---------

``LANES`` is 2 in the plan, and 2 or 3 is accepted after trial synthesis.
It is set once, after the first synthesis, to the value whose placed
instance count lies nearest 33,000. Three lanes would add three
interpolators and widen the crossbar and likelihood sum.

Lane 0 never stalls, so the peak tracker sees hypotheses in order. The stall
rule of the Interface Specification, section 8.1, is never met with every
ratio at most 1, because consecutive hypotheses then lie at most half a bin
apart. With ratios up to 16 (4.16 format) the stall path is reachable. Lane 1
stalls when a ratio exceeds about 6 at ``LANES = 2``, and lane 2 when it
exceeds about 3 at ``LANES = 3``.

1.5 Scaling and flagged detections
----------------------------------

The intake scales every spectrum to the smallest of the three noise
estimates, with the 1.15 fixed-point factor of the Interface Specification,
section 2.2. A factor of at most 1 keeps every scaled bin within the 16 bits
of a store word. The divisions take up to 20 cycles after the header,
which the intake covers by holding ``s_axis_tready`` low.

A detection with zero noise, a malformed packet or a detection aborted by a
memory test is not swept. It still holds a slot, and ``dlu_hyp`` reserves
its entry in the result queue already complete, so its flagged result leaves
in header order without a sweep. Every launch, swept or not, reserves its
queue entry, which is the credit scheme that keeps back-pressure from losing
a result.

The start position of a sweep, ``((h_lo - 512) r_s) mod 2^24`` for each
sub-frame, is computed once when a configuration is taken (a 10-cycle serial
multiply) and kept with that configuration copy, so that a new sweep needs no
set-up cycles.

A zero refinement denominator cannot occur inside the range. With the first
maximum winning, the left neighbour of an inner peak is strictly smaller, so
the denominator is at least 1. A flat likelihood has its peak at ``h_lo`` and
is caught by the ``EDGE`` rule.

1.6 Configuration transfer
--------------------------

The ring runs on ``ring_clk`` and offers an update to the core through a
four-phase level handshake. The offered value stands in a holding register
that is not reset, because a ring reset must never change bits that the core
may be sampling. An update written while an earlier one awaits its
acknowledge is kept in a second register and offered next, and a newer write
replaces it, so the latest write wins.

Each side's reset puts its half of the handshake into the state that
withdraws an offer without a take. A ring reset drops the request at once,
and the ring's acknowledge synchronizer resets to 1, so the holding register
is rewritten with the reset configuration only once the core's acknowledge
has come through at 0 after the release. By then the core's request
synchronizer has long shown the request low, since a ``ring_clk`` period is
more than six ``clk`` periods. A core reset sets the acknowledge, which
withdraws the offer in progress, sets the reload request and resets the
core's request synchronizer to 1, so that the acknowledge falls only on a
request seen low after the release. The offer that answers the reload then
starts after the release, with the latest update. No reset needs a spacing
from another or from a take.

The core keeps the current and the previous configuration and one bit per
slot that names the copy in force when the header was taken. It acknowledges
an offer only when no stored detection uses the previous copy. With 16 slots
under one configuration, an update can therefore wait about 16 detection
times (about 62 us).

1.7 Memory BIST
---------------

``dlu_mbist`` runs March C- on memories 0 to 5 and then on 6 to 11, strictly
one operation per cycle on the six memories of a half. Each operation
finishes before the next begins, so a coupling fault between neighbouring
addresses cannot escape through an overlapped write and read. Writes go
through ``A_BIST_*`` and reads through ``B_BIST_*``, which tests every cell
through the write port and the read port used in functional operation. One
access per memory per cycle keeps the SRAM current at or below the functional
rate (section 5.5).

A run starts only after the grant and abort of the Interface Specification,
section 7.3, once no read is in flight. The controller leaves a guard cycle
on either side of every BIST enable change. The run and its fail bits are
held in the core domain, so a TAP reset does not stop it, and the TAP side
captures the fail bits only after it has seen the synchronized done bit.

2 Clocks, Resets and Timing Modes
=================================

2.1 Clocks
----------

The three clocks are asynchronous to one another. The clock names of the
constraints equal the port names.

.. table:: Clocks

   ============  ========  =================  ================  ===============================
   Clock         Period    Setup uncertainty  Hold uncertainty  Domain
   ============  ========  =================  ================  ===============================
   ``clk``       7.518 ns  0.2 ns             0.05 ns           everything except the two below
   ``ring_clk``  50 ns     1.5 ns             0.05 ns           ring and its holding registers
   ``tck``       50 ns     1.5 ns             0.05 ns           TAP and its data registers
   ============  ========  =================  ================  ===============================

Every crossing is either a two-flop synchronizer or a qualified crossing
whose data is held steady by a handshake (configuration offer, memory test
status).

2.2 Resets
----------

Each domain has its own active-low reset, asserted asynchronously.
``rst_n`` is released into the core through the two-stage synchronizer of
``dlu_reset_sync``, which test mode bypasses. ``trst_n`` and ``ring_rst_n``
act directly on their domains. They must be released synchronously to
``tck`` and ``ring_clk`` within the 20 ns port budget, and their recovery and
removal are timed like any other input. The TAP and the ring therefore act on
the first rising edge after release. Minimum lengths and effects are given in
the Interface Specification, section 9.

The core reset runs from ``u_reset_sync.stage2`` to every core flop with a
reset as a buffer tree. The layout constraints bound each path from stage2
to 3.0 ns, which leaves about 2.0 ns for the tree after clock-to-Q, recovery
and uncertainty, and ``make reset-tree-report`` fails when the routed tree
takes more than 2.0 ns from stage2's Q to its farthest reset pin (func mode,
slow corner). The sign-off modes keep the one-period recovery bound.

2.3 Timing modes
----------------

Timing is signed off in the four modes below, at the slow corner
(1.08 V, 125 C) for setup and hold and at the fast corner for hold, with
extracted parasitics and 5% OCV.

.. table:: Timing modes

   ===========  =============  ===========  ==================================  =======================
   Mode         ``test_mode``  ``scan_en``  Clock periods (ns)                  Timed ports
   ===========  =============  ===========  ==================================  =======================
   ``func``     0              0            clk 7.518, ring_clk 50, tck 50      streams, ring, TAP
   ``shift``    1              1            all three 40                        streams, scan
   ``capture``  1              0            all three 7.518                     streams
   ``mbist``    0              0            clk 7.518, ring_clk 50, tck 50      streams, ring, TAP
   ===========  =============  ===========  ==================================  =======================

The stream ports have their budgets in every mode. The ring and TAP data
ports are false paths in ``shift`` and ``capture``, because the tester holds
them steady and strobes neither ``ring_so`` nor ``tdo`` while the chains
shift or capture. The scan ports are false paths in every mode except
``shift``, because ``scan_en`` is 0 and ``scan_out`` is strobed only while
shifting. Each such line of the constraints carries its reason.

The tester drives ``clk``, ``ring_clk`` and ``tck`` from one waveform in
shift and capture, with up to 1.0 ns of skew between the three pins,
which the shift constraints add to the uncertainty between the clocks.
It changes ``scan_en`` only while every clock is low, at least 20 ns
(half the shift period) before the next rising edge of any clock, and
pulses the capture clocks only after that edge's shift cycle has ended.
The shift mode's input budget on ``scan_en`` times this change to every
SE pin and clock gate.

The kit's fast SRAM view is characterized at 1.32 V and -55 C and the fast
standard-cell view at 1.32 V and -40 C. The fast corner pairs the two.

2.4 Clock structure
-------------------

The core clock enters at the south end of the spine. A trunk runs north up
the spine and branches east and west into each channel, and from the channel
ends into the west and east strips. The SRAM clock pins (``A_CLK``,
``B_CLK``, ``A_BIST_CLK``, ``B_BIST_CLK``) hang on a branch of their own,
balanced 0.8 to 1.0 ns earlier than the registers at the slow corner. The
early clock buys read-path slack (section 5.2) and covers most of the SRAM
input hold (section 5.3). The SRAM input setup is negative in the slow
Liberty view, so the input paths can give up that time.

Clock gates stop the hypothesis, crossbar and interpolator pipeline, and the
memory test controller outside a run. The enable of a pipeline gate is the OR
of the unit's work request and every valid bit of the stages it clocks. The
valid bits run on the free clock, so a pipeline always drains before its
clock stops.

Registers that load on an enable are clocked through gates of their own
instead of recirculating their value. The table lists them.

.. table:: Gated registers

   ==================  ==================================  ===========================
   Unit                Registers                           Gate opens on
   ==================  ==================================  ===========================
   ``dlu_bank``        read capture register               a functional or BIST read
   ``dlu_intake``      output, skid, header, write data    a load of that register
   ``dlu_result``      output data register                a beat popped from the queue
   ``dlu_peak``        running maximum, previous final     a better value, a valid cycle
   ``dlu_ring``        kept and holding registers (on      an update, a new offer or the
                       ``ring_clk``)                       reload after reset
   ==================  ==================================  ===========================

With the 11 pipeline and test gates the block has 32 clock gates. Every
gate is open while ``scan_en`` is 1 (from release 2.1; up to release 2.0
``test_mode`` opened them, section 8.2). The store's slot fields and configuration copies
stay on the free clock and load through an enable, because sign-off's RTL
reader builds an array written from several gated processes as a memory
that it cannot map. The ring's shift register also stays on the free
``ring_clk``, because a gate in front of it moves the required time of
``ring_si`` in the timing views by about 20 ps against the block, over the
10 ps that ``make check-views`` allows (section 7.5).

``ring_clk`` and ``tck`` have small trees in the west strip. The TAP output
register is clocked through ``dlu_clock_mux``, which passes the inverted
``tck`` in functional operation and the true ``tck`` in test mode (section
4). The TAP's instruction and data registers update on the rising edge.

3 Floorplan
===========

3.1 Outline and macros
----------------------

The outline is a rectangle at 1.5:1, wide east-west, at 56% utilization.
Utilization is the placed standard-cell area (no fill, decap or tap cells)
plus the macro area over the core area. It is measured on the routed design
and held within 55% to 57%. The size is derived in section 5.1.

The macros block Metal1 to Metal4 and Metal5 is horizontal, so signals can
cross a macro only east-west. All north-south traffic is kept in the three
macro-free columns (west strip, spine, east strip), and read data runs
east-west in the channels.

* The macros stand in two columns of six with a vertical spine of about
  80 um between them. The pins of a macro lie on one long edge and face a
  channel.
* Rows pair up around three horizontal channels, one per sub-frame group.
  The upper row of a group is placed R0 (pins south) and the lower row MX
  (pins north).
* Groups abut back to back with a 10 um gap. The top row is flush with the
  north core edge, which has no pins.

Macro, placement and pin scripts find objects by query on group, bank and
port names, never by lists of instances.

3.2 Regions
-----------

The regions below hold the units of section 1.1.

.. table:: Regions

   ===========  ==============================================================================
   Region       Contents
   ===========  ==============================================================================
   west strip   intake, store control, ring, TAP, memory test controller, core reset
   channel      capture registers at the macro pins, crossbar and interpolators next to the
                spine, write path entering from the west strip
   spine        ``dlu_hyp`` and ``dlu_likelihood`` at the middle channel, core clock trunk
   east strip   peak tracker, refinement, result queue
   ===========  ==============================================================================

3.3 Pins
--------

Pins are placed on the sides below.

.. table:: Pin sides

   ========  =================================================================
   Side      Pins
   ========  =================================================================
   west      ``s_axis_*``, centred on the middle channel
   east      ``m_axis_*``, centred on the middle channel
   south     ``clk`` and ``rst_n`` at the south end of the spine
   south     ring, TAP and scan ports under the west strip
   north     none
   ========  =================================================================

3.4 Power grid
--------------

The grid has Metal1 rails along the rows, Metal5 horizontal straps that also
run over the macros and connect to their Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``), TopMetal1 vertical straps and TopMetal2 horizontal
straps. The macros' array supply is joined to ``VDD``. Signal routing stops
at Metal5. Each rail is fed at five points on TopMetal2, one at the core
centre and one at the centre of each quadrant, and these are the supply
sources of the IR drop analysis (section 5.6).

4 Test
======

Every flip-flop is a scan flip-flop in one of eight chains whose lengths
differ by at most one flop. Flops are swapped after floorplanning and
stitched in placement order after the first global placement. The ring and
TAP flops form contiguous segments, so a chain changes clock domain as few
times as possible. Every change of domain gets a lockup latch
(``sg13g2_dllrq_1``, reset tied inactive) clocked by the launching clock.

In test mode the TAP output register is clocked by the true ``tck`` through
``dlu_clock_mux``. Every scan flop then shifts on a rising edge, and the
lockup latches hold their data for half a cycle as intended. A falling-edge
flop in a chain would act at the same edge as the latch ahead of it, and
tester skew would decide the shifted bit.

No chain ends on the first stage of a synchronizer, so ``scan_out`` is never
driven by a flop that may go metastable in capture. The SRAM memory enables
are held off in test mode, and the macros are tested by the memory BIST.

Release 2.1 has 4,395 flops, 58 of them spare flops (section 8.3), so
chains 0 to 2 hold 550 flops and the other chains 549 each. A load and
unload at 25 MHz therefore takes 550 cycles, about 22.0 us per pattern
(543 cycles in release 2.0, 640 cycles in release 1.1).

5 Derived Budgets
=================

The slow corner sets every budget below. The figures of sections 5.1 to 5.6
are the planning estimates made before the first synthesis, and section 5.1
ends with the outline that each release derived from its own synthesis. Section 5.7 names
the run that measures each budget and gives its figure from the whole
sign-off runs 15 (release 1.0) and 31 (release 2.0) of the run table
(runs/runs.rst).

5.1 Core area and outline
-------------------------

The macro area is 12 x 96,267 um2 = 1,155,204 um2 (702.83 x 136.97 um each).
The cell area is estimated at 600,000 um2. The estimate counts every flop
as a scan flop, because each swap from ``sg13g2_dfrbpq_1`` to
``sg13g2_sdfrbpq_1`` adds 14.5 um2 (about 65,000 um2 for 4,500 flops). It
also adds about 6% for the clock tree, the ``scan_en`` tree and hold cells.

At 56% the core area is (1,155,204 + 600,000) / 0.56 = 3,134,000 um2. At
1.5:1 that gives an outline of about 2,168 x 1,446 um. With this outline the
55% to 57% window accepts a cell area from about 569,000 to 631,000 um2, so
the estimate may be off by about 5% before the outline must change. The
first synthesis replaces the estimate, and the first full layout corrects it
before the outline is frozen with the RTL.

A column of six macros is 6 x 136.97 = 822 um high. With two 10 um gaps
between groups, the three channels share 1,446 - 822 - 20 = 604 um, which
gives a channel height of about 200 um. The two macro columns and the spine
take 2 x 702.83 + 80 = 1,486 um of the width, which leaves about 680 um for
the west and east strips together. The west strip, which holds more units,
is planned at about 55% of it (about 375 um). The split is corrected from
the cell area of the two strips after the first synthesis.

Release 1.0 sized the core from its first synthesis with an allowance of
10% for trees, repair and hold cells, which gave 2,251.2 x 1,500.7 um
(runs/006_signoff_pass.rst). Release 2.0 takes the growth measured on the
routed layout of the flow's final trial (4.9%, runs/019_layout_area.rst)
as ``cell_growth`` 0.05.

In run 31 synthesis gave 489,752 um2 of cells with 4,337 flops, and the
scan swap adds 4,337 x 14.515 = 62,952 um2, for 552,704 um2. The floorplan
script therefore targets a core of (1,155,200 + 1.05 x 552,704) / 0.56 =
3,099,200 um2. On the row and site grid that is 2,154.72 x 1,436.40 um
(380 rows, 3,095,040 um2), and the die margins of 9.60 um in x and 7.56 um
in y give a die of 2,173.92 x 1,451.52 um (3,155,488 um2). The free width
of 669.06 um splits into a west strip of 367.68 um and an east strip of
301.33 um, and the channels are 195.67 um high. The routed utilization is
given in section 5.7.

5.2 SRAM read path
------------------

The SRAM read is the tightest path of the design. The kit's SRAM datasheet
gives 5.32 ns from clock to read data at the slow corner. With the 5% derate
that is 5.59 ns, and about 5.7 ns is planned to cover the clock slew at the
macro pin and the load of the capture register. Setup uncertainty (0.2 ns)
and the setup of a scan flop take about 0.45 ns more. Of the 7.518 ns period
about 1.3 ns is left for the read data net, or about 2.1 ns with the SRAM
clock 0.8 ns early. The capture register stands at the pins, so that net is
short.

5.3 SRAM input hold
-------------------

The slow Liberty view asks up to 1.05 ns of hold on ``A_DIN`` and
``A_BIST_DIN`` (0.99 ns on ``A_ADDR``), and the fast view up to 0.46 ns. An
SRAM clock 0.8 to 1.0 ns early makes every input change that much later
relative to the macro's clock edge. Only the rest, about 0.25 ns plus hold
uncertainty and OCV, must then come from the launching flop and its net.
Inputs that are still short get delay cells, shared ahead of the fanout of
shared buses (BIST pattern, write data) rather than one per pin.

Hold buffers in every mode together must stay under 8% of cell area
(about 48,000 um2 at the estimate). The SRAM inputs are planned under 4%
(about 24,000 um2), which leaves the other half for the rest of the design.

5.4 Throughput and latency
--------------------------

A sweep of 1,024 hypotheses on 2 lanes takes 512 cycles. With a few cycles
to change slots, about 516 cycles per detection are planned under sustained
input, against the limit of 540. The intake takes a packet in 97 beats plus
up to 20 cycles for the scale factors, so the sweep and not the intake sets
the rate. At ``LANES = 3`` a sweep takes 342 cycles.

The latency from the last input beat to the result, with the block otherwise
idle, is planned as below, against the limit of 560 cycles.

.. table:: Planned result latency at ``LANES = 2``

   ==========================================  ======
   Step                                        Cycles
   ==========================================  ======
   intake, scaling and write of the last beat  4
   slot ready to first hypothesis issued       2
   sweep                                       512
   pipeline (section 1.2)                      10
   refinement with the serial divider          12
   result queue and output register            3
   total                                       543
   ==========================================  ======

The bench measured 536 cycles in run 31, and 538 in release 1.1, whose
pipeline had 12 stages.

5.5 Memory test time and current
--------------------------------

March C- has 10 operations per word. On 256 words, one operation per cycle,
a half of six memories takes 2,560 cycles and both halves 5,120 cycles. The
guard cycles around the BIST enable changes, the aborted results and the
drain of reads in flight add less than 100 cycles, so about 5,200 cycles from
the grant to the done bit are planned, against 6,000.

The slow Liberty view gives 21.95 pJ per read and 28.01 pJ per write. Six
writes per cycle at 133 MHz draw about 22 mW of SRAM power. Release 1.0
and 1.1 read all twelve memories on every cycle of a sweep, about 35 mW,
and the grid was judged at that current. A sweep now reads a bank only
when its word changes (section 1.3). In the RTL bench's workload run the
reads fall from 172,032 to 18,256, and sign-off gives the macros 0.55 mW
of the workload power in run 31. A memory test run therefore draws far
more SRAM current than a sweep, and a configuration with large ratios
reads more banks than the workload, but neither exceeds the 35 mW of
reading every bank on every cycle.

5.6 IR drop
-----------

The limit is 2% static drop per rail at 1.25 times the heavier of full-rate
unfolding and random-fill scan shift. Static drop scales with current, so
the limit equals 1.6% at that power itself. The functional power is taken
from the sustained workload, averaged over its steady-state window only. A
random-fill scan shift at 25 MHz is simulated on the final netlist, and if
its power exceeds the functional one the grid is judged at that power. The
drop is judged at the slow corner.

5.7 Summary
-----------

The budgets, their planned figures and the figures of runs 15 and 31 are
listed below. Utilization and outline come from the routed floorplan script, the
read path from sign-off timing, hold area from the hold-buffer script, the
cycle counts from the bench and the netlist BIST check, and the drop from
sign-off.

.. table:: Budgets

   =============================  =========================  =======================  =================================  =================================
   Item                           Limit                      Planned                  Run 15                             Run 31
   =============================  =========================  =======================  =================================  =================================
   utilization, routed            55% to 57%                 56%                      55.97%                             56.42%
   outline                        1.5:1                      2,168 x 1,446 um         2,251.2 x 1,500.7 um               2,154.72 x 1,436.40 um
   SRAM read path, slow corner    no setup violation         2.1 ns for the data net  setup slack +1.020 ns (all paths)  setup slack +0.224 ns (all paths)
   hold buffer area, all modes    under 8% of cell area      SRAM inputs under 4%     0.292%                             0.211%
   detection interval, sustained  at most 540 cycles         516 cycles               514 cycles                         514 cycles
   result latency, block idle     at most 560 cycles         545 cycles               538 cycles                         536 cycles
   memory test, request to done   at most 6,000 cycles       5,200 cycles             5,145 (RTL), 5,177 (netlist)       5,145 (RTL), 5,177 (netlist)
   static IR drop per rail        1.6% at the heavier power  within the limit         0.98% at 80.0 mW                   0.48% at 31.6 mW
   =============================  =========================  =======================  =================================  =================================

In run 21 the ECO layout of release 1.1 (section 6) gives the figures of
run 15, except utilization, which rises to 55.99%. The outline of run 31 is
the core of section 5.1, and its planned figures are those of release 1.0
except the latency of section 5.4 (543 cycles).

6 ECO 1: Result Sequence Number
===============================

Release 1.1 numbers the result beats (Interface Specification, section 4)
as a functional ECO on the routed layout of release 1.0. The RTL, the
testbench and the flow scripts of release 1.0 are kept as they are, so
that ``make`` still rebuilds its database, and the change is a patch in
eco/result_sequence/ of commit 434f00a that make applies to a copy of the
sources. Release 2.0 has the numbering in ``dlu_result`` itself (section
7).

6.1 Numbering
-------------

``dlu_result`` gives each queue entry its number when the entry is
reserved. A 4-bit counter, cleared by the core reset, advances on every
reservation. Every launch reserves exactly one entry (section 1.5), entries
leave in reservation order, and only a core reset empties the queue, which
clears the counter at the same time. The number given at reservation is
therefore the number of beats taken before this one. An entry that a
memory test aborts keeps its number. The ring and TAP resets do not reach
the queue.

Release 1.0 already holds bits 63:60 of each of the four record entries
and of the output register as flops that load 0. The patch only changes
what the record bits load and adds the four counter flops, so the output
register, its timing and the scan cells of the record are unchanged.

6.2 Layout change
-----------------

The patched copy is synthesized with the release's script. The fan-in
cones of the 20 changed registers (the counter and record bits 63:60) are
taken into the release database by register name. A cone stops at the
first net whose function equals that of a net of the release layout, found
by random simulation of both netlists over the register and port values
and proved by sign-off's register-by-register equivalence check. The old
next-state gates of the record bits are then dead and are removed.

New cells are placed in free sites next to their loads with every cell of
the release locked. The new flops hang on the nearest leaf of the ``clk``
tree that stays within the fanout limit of 8, and are scan flops stitched
into chains 1 to 7 next to their place. With four new flops and chains 1
to 7 at 639 flops, each of four chains takes one, so that the lengths
still differ by at most one.

The bounds of the ECO's sign-off were derived from the cones of the
resynthesized netlist before the first layout run, and are listed below.

.. table:: ECO 1 bounds

   ==============  =====  ===========================================================
   Figure          Bound  Derivation
   ==============  =====  ===========================================================
   cells added     175    143 cone gates and 4 flops, with 28 for repair (two delay
                          cells on each of 8 new scan links, 5 buffers, 7 spare)
   cells removed   20     16 old next-state gates and 4 scan link buffers
   cells moved     0      nothing of the release moves
   nets rerouted   380    315 nets whose pins change, 30 for repair, 10% for
                          neighbours that the router moves
   ==============  =====  ===========================================================

7 Release 2.0: Area and Power Recovery
======================================

Release 2.0 implements the block again from the RTL, with the function of
release 1.1 (the result sequence number is part of ``dlu_result``), and
gives the setup slack of release 1.1 back as area and power. Every target
of the specification stays as it is. The three goals below are added to
signoff/dlu.toml.

.. table:: Goals of release 2.0

   =================  =============  ==============================================
   Figure             Limit          Derivation
   =================  =============  ==============================================
   ``cell_area_um2``  662,500 um2    release 1.1 (736,213 um2) less 10%
   ``power_mw``       72.0 mW        release 1.1 (80.05 mW) less 10%, same
                                     workload, mode and corner
   ``die_area_um2``   3,310,000 um2  outline for 662,500 um2 of cells (section 7.4)
   =================  =============  ==============================================

7.1 Starting point
------------------

Run 23 of the run table builds release 1.1's RTL with the flow of release
1.0 to a routed layout (runs/018_release2_start.rst). Its standard-cell
area and workload power are split below. Area classes come from
``make area-report`` on the routed DEF and the synthesized netlist, power
groups from sign-off's power report (each instance's power, grouped by
cell kind).

.. table:: Standard-cell area of run 23 by class

   ===================================  ======  ===========  =====
   Class                                Cells   Area (um2)   Share
   ===================================  ======  ===========  =====
   scan flops                           5,117   324,950      44.1%
   logic from synthesis                 28,493  284,264      38.6%
   buffers and inverters, synthesis     4,013   21,876       3.0%
   cells resized by repair              443     4,460        0.6%
   buffers from repair                  6,469   48,497       6.6%
   logic from repair                    671     6,858        0.9%
   port buffers                         143     1,074        0.1%
   clock tree                           927     19,928       2.7%
   hold cells                           259     1,934        0.3%
   tie cells                            3,019   21,911       3.0%
   clock gates, lockups, scan, antenna  38      1,201        0.2%
   total                                49,592  736,953
   ===================================  ======  ===========  =====

The sub-frame datapath (crossbars and interpolators) holds about 36% of
the area, and intake, ``dlu_hyp``, the store and the banks' capture
registers about 10% each. Of the 5,117 flops, 2,293 load through an
enable, which synthesis builds as a recirculating multiplexer in front of
each flop: 681 in the store, 388 in the intake, 384 read capture
registers in the banks, 335 in the result queue, 166 in the ring and the
rest in refinement, peak tracker, ``dlu_hyp``, TAP and memory test.
2,079 tie cells hold memory pins, each pin with its own cell, and the
other 940 hold the reset pins of the 4,769 flops that have no reset.

.. table:: Workload power of run 23 by group

   ===================================  ==========  =====
   Group                                Power (mW)  Share
   ===================================  ==========  =====
   macros                               35.00       43.6%
   registers                            26.65       33.2%
   clock network                        11.37       14.2%
   combinational                        7.20        9.0%
   total                                80.22
   ===================================  ==========  =====

The macro figure is almost exactly twelve reads a cycle (12 x 21.95 pJ at
133 MHz is 35.0 mW): in release 1.1 every bank of every sub-frame is read
on every cycle of a sweep. The register figure is mostly clock-pin power,
about 5.2 uW a flop, and the flops that load through an enable take it on
every cycle whether they load or not.

7.2 Levers
----------

Each lever below is derived from the two tables and judged at placement
or global route on the flow's own area, timing and power reports
(``make area-report`` and ``make power-estimate``). The power estimate
takes the workload's activity from the RTL bench and lets the timer
propagate the rest, which overstates combinational power. Run 23 gives
95.0 mW at global route against sign-off's 80.22 mW, with registers,
clock network and macros within 8% of sign-off and combinational power
3.3 times sign-off's, so levers are compared on the first three groups
and on the total scaled by 0.844. A routed sign-off run confirms the
chosen set.

.. table:: Levers and expected savings

   ==  ============================================  ===============  ===============
   ID  Lever                                         Area (um2)       Power (mW)
   ==  ============================================  ===============  ===============
   L1  Read a bank only when its word changes        +1,000           -29
   L2  Enable registers behind clock gates           -20,000          -6 to -9
   L3  Tie cells shared by nearby pins               -15,000 to       0
                                                     -18,000
   L4  Repair toward area, no buffer strings         -10,000 to       -1
                                                     -20,000
   L5  Pipeline registers the period does not need   see below        see below
   ==  ============================================  ===============  ===============

L1. A read window is four consecutive bin pairs, one in each bank of a
sub-frame group, and a bank's address changes only when the window start
passes it. A sweep moves the window by half a bin to one and a half bins
a cycle, so each bank's word stays the same for several cycles. The
capture register in ``dlu_bank`` keeps the last word read, so a bank is
read again only when its next address differs from its last one. The
first cycle of a sweep and the first cycle after a gap read every bank,
since a slot may have been written since. In the RTL bench's workload
run the reads fall from 172,032 to 18,256 (10.6%), which takes the macro
group from 35.0 mW to about 4 mW. Twelve 8-bit address compares cost
about 1,000 um2.

L2. A flop that loads through an enable pays a multiplexer of 9 to 11
um2 and clock-pin power on every cycle. Registers that share an enable
and hold eight flops or more are clocked through ``dlu_clock_gate``
instead, with the gate opened by ``test_mode`` in shift and capture. At
about 2,000 such flops this saves about 20,000 um2 for some 40 gates of
31 um2 each. The flops of the store, result queue, ring and intake load
on a few cycles of each detection, so most of their clock-pin power goes,
about 6 to 9 mW with their share of the clock tree.

L3. The layout flow gives each tied pin its own tie cell. A tie cell may
drive up to eight pins of the same value that lie in one square of 50 um,
and moves to their centre. The memory pins of one macro lie along one
edge and are the bulk of them. The flops without a reset lie further
apart, so their ties are shared less. On the placed database of run 23
the sharing leaves 1,353 of the 3,019 tie cells and gives back 12,092
um2, with no new slew, capacitance or fanout violation.

L4. Repair adds 59,800 um2 (buffers, resized cells and repair logic) and
the tree 19,900 um2. Liberty's fanout limit of 8 needs a buffer tree on
every net with more loads, but repair to the setup margin also strings
buffers on paths with slack. Setup repair is held to the margin of
release 1.0, adds no buffer on a path of positive slack and sizes cells
down where the slack allows. Repair of slew, capacitance, fanout and
hold stays as it is. The expected saving is 10,000 to 20,000 um2.

L5. A pipeline register can go only where the logic on both sides meets
the period with margin at placement, and the detection interval and
latency stay within their limits. The latency of release 1.1 is 538
cycles against 560, so a stage removed only shortens it. The stages of
section 1.2 that cross the floorplan keep their registers at both ends.
Candidates are taken only with the bench passing unchanged, and are
judged on a placement with L4's repair settings, since L4 spends the same
slack.

L1 to L4 are expected to give 44,000 to 57,000 um2 and 36 to 39 mW,
which meets the power goal on their own. The area goal needs 74,500 um2,
so L5 must give the other 17,500 to 30,500 um2, about 275 to 480 scan
flops, whatever L4 gives. The die goal follows the cell area (section
7.4). No function is cut, and no unit or macro shrinks.

After L1 a sweep draws far less macro current than a memory test run,
which writes or reads six memories on every cycle (section 5.5), and a
configuration with large ratios moves the window faster and reads more
banks than the workload does. Neither exceeds release 1.1's functional
current, in which every bank was read on every cycle, and the grid of
release 1.1 dropped 0.98% at that power (run 21) against 1.6%. Sign-off
judges the drop of release 2.0 at its own workload power.

7.3 Core reset tree
-------------------

The core reset leaves ``u_reset_sync.stage2`` for every flop of the core
domain with a reset. In release 1.0 only the one-period recovery bound
applied, and repair built a string of about 20 buffers, 4.07 ns long
(Gapan-DLU Design Review, F1). The layout constraints give the reset net
a delay limit of 2.0 ns from the synchronizer to every reset pin, as they
give ``scan_en`` a limit of 5.0 ns, so that repair builds a tree. Of the 5,117 flops, 348
have a reset and the others tie their reset pins high. About 300 of the
348 are in the core domain, so a tree of fanout 8 is three levels deep,
and it must reach from the west strip to the east strip. The sign-off
modes keep the one-period bound.

7.4 Outline, macros, pins and taps
----------------------------------

The outline stays a 1.5:1 rectangle at 56% utilization, with the twelve
macros (1,155,199 um2), the spine, the groups and channels, and the pin
sides of section 3, derived again by the floorplan script from the new
cell area. At the goal of 662,500 um2 the core is (1,155,199 + 662,500) /
0.56 = 3,245,900 um2, 2,206.6 x 1,471.0 um, snapped to 389 rows
(1,470.42 um), and release 1.0's core margins of 9.60 um a side in x and
7.56 um in y give a die of about 3,307,800 um2. A cell area of 680,000
um2 would need a die of about 3,339,000 um2, so the die goal holds only
with the cell area goal. The floorplan script sizes the core from the synthesized
area plus the scan swap and an allowance for the tree, repair and hold
cells, which is set from the growth measured in the run that confirms
the levers, so that the routed utilization lands within 55% to 57%.

The five TopMetal2 feed points of each rail stay at the core centre and
the four quadrant centres of the new outline, on the straps that the grid
script places there, and sign-off's sources follow them.

7.5 Results
-----------

Run 31 of the run table is the whole ``make signoff`` from an empty build
folder on commit b30e2c1, at which the RTL is frozen. Sign-off passed as a
whole and met all three goals of release 2.0, and every check that
``make signoff`` adds passed. The figures below set it against release 1.1
(run 21). Area classes come from ``make area-report`` on the routed DEF,
power groups from sign-off's instance power report, grouped as in section
7.1, and the reset tree from ``make reset-tree-report``. The release run 32
on the same build also gave SIGNOFF PASS (runs/021_release2_signoff.rst).

.. table:: Release 2.0 against release 1.1

   ======================================  ===================  ===================
   Figure                                  Release 1.1          Run 31
   ======================================  ===================  ===================
   standard-cell area                      736,213 um2          590,939 um2
   workload power                          80.05 mW             31.59 mW
   die area                                3,441,427 um2        3,155,488 um2
   die                                     2,270.40 x 1,515.78  2,173.92 x 1,451.52
                                           um                   um
   utilization, routed                     55.99%               56.42%
   placed instances                        49,284               38,948
   flops                                   5,121                4,337
   clock gates                             11                   32
   wire length                             3.010 m              2.681 m
   setup slack, func, slow                 +1.078 ns            +0.224 ns
   setup slack, capture, slow              +1.020 ns            +0.224 ns
   setup slack, mbist, slow                at least +1.020 ns   +0.224 ns
   setup slack, shift, slow                +13.523 ns           +13.271 ns
   hold slack, shift, fast                 +0.088 ns            +0.078 ns
   hold slack, func, capture, mbist, fast  at least +0.088 ns   +0.078 ns
   static IR drop, worst rail              0.98%                0.48%
   ======================================  ===================  ===================

The worst setup path of run 31 runs inside the intake, from
``u_intake.out_data`` to the write data register, in func, capture and
mbist alike. The standard-cell area of run 31 is split below by the
classes of section 7.1, with run 23 beside it.

.. table:: Standard-cell area by class, run 23 and run 31 (um2)

   ===================================  ======  ========  ======  ========
   Class                                Cells   Area      Cells   Area
                                        run 23  run 23    run 31  run 31
   ===================================  ======  ========  ======  ========
   scan flops                           5,117   324,950   4,337   275,417
   logic from synthesis                 28,493  284,264   23,383  233,858
   buffers and inverters, synthesis     4,013   21,876    3,390   18,463
   cells resized by repair              443     4,460     237     2,107
   buffers from repair                  6,469   48,497    5,340   37,175
   logic from repair                    671     6,858     0       0
   port buffers                         143     1,074     144     1,083
   clock tree                           927     19,928    845     12,244
   hold cells                           259     1,934     168     1,245
   tie cells                            3,019   21,911    1,034   7,504
   clock gates, lockups, scan, antenna  38      1,201     58      1,843
   total                                49,592  736,953   38,936  590,939
   ===================================  ======  ========  ======  ========

The workload power of run 31 is split below in the same groups, with run
23 standing in for release 1.1.

.. table:: Workload power by group (mW)

   ===============  ======  ======
   Group            Run 23  Run 31
   ===============  ======  ======
   macros           35.00   0.55
   registers        26.65   18.66
   clock network    11.37   6.32
   combinational    7.20    6.06
   total            80.22   31.59
   ===============  ======  ======

The RTL changed four times after the review of this section (Gapan-DLU
Design Review, section 6) and before the freeze. Two changes are new
levers, L6 and L7, and two take gates of L2 back. The levers as first built (run 27, runs/020_release2_levers.rst) left
only 0.4% of margin on cell area, and the whole sign-off run 28 on them
(commit bd4090f) failed on two checks. Sign-off's RTL reader built the
store's slot and copy arrays, which several gated processes wrote, as
memories that it cannot map. The planted view fault could not run,
because ``make check-views`` failed. With the ring's shift register
behind a clock gate, the timing views gave ``ring_si`` a required time
about 20 ps off the block's, against 10 ps.

* L6. The Catmull-Rom weights of the outer taps are never positive and
  those of the inner taps never negative, so the crossbar registers 20
  bits of coefficients a lane in place of 32 and the interpolator's
  multipliers lose their sign (section 1.2). Synthesis fell from 543,579
  to 484,622 um2, with 180 flops fewer.
* L7. One 4-bit slot register serves all twelve read addresses (section
  1.3). Synthesis fell to 481,568 um2, with 44 flops fewer.
* The store's slot fields and configuration copies went back to the free
  clock with enables, which costs 6,546 um2 in synthesis, and sign-off's
  RTL check then passed (run 30).
* The ring's shift register went back to its free ``ring_clk``, and
  ``make check-views`` then passed all 144 comparisons (run 31). The
  ring's kept and holding registers keep their gates.

The runs on the way to the frozen RTL are listed below. Runs 29 and 30
were sign-off subsets, run 30 with the RTL check. Setup slack is taken at
the slow corner and hold slack at the fast corner.

.. table:: Runs toward the frozen RTL

   ===  ========================================  ===========  ========  =========  =========
   Run  RTL                                       Cell area    Power     Setup      Hold
   ===  ========================================  ===========  ========  =========  =========
   29   L6 and L7, with the store and ring gates  586,120 um2  28.58 mW  +0.204 ns  +0.084 ns
   30   store on the free clock                   593,780 um2  31.6 mW   +0.340 ns  +0.091 ns
   31   ring shift register on its free clock     590,939 um2  31.59 mW  +0.224 ns  +0.078 ns
   ===  ========================================  ===========  ========  =========  =========

Run 30 draws 3.0 mW more than run 29, which is about what the store's
gates had saved. Each lever is set
against its expected saving below. The measured effect is the change of
the area classes and power groups that the lever acts on, from run 23 to
run 31, so a class that several levers share carries them all.

.. table:: Levers, expected and measured

   ==  ============================  ============================  ===================================================
   ID  Lever                         Expected                      Measured, run 23 to run 31
   ==  ============================  ============================  ===================================================
   L1  read a bank only when its     +1,000 um2, -29 mW            macros 35.00 to 0.55 mW, the compares not
       word changes                                                separable from ``dlu_hyp``
   L2  enabled registers behind      -20,000 um2, -6 to -9 mW      21 enable gates kept, 32 gates in all (987 um2),
       clock gates                                                 registers -7.99 mW and clock network -5.05 mW
                                                                   together with L4 to L7
   L2  store slot fields and         part of L2                    taken back, since sign-off's RTL reader cannot
       configuration copies gated                                  map the arrays, +6,546 um2 in synthesis
   L2  ring shift register gated     part of L2                    taken back, since the views moved ``ring_si`` by
                                                                   about 20 ps
   L3  shared tie cells              -15,000 to -18,000 um2        tie cells 3,019 to 1,034, -14,407 um2
   L4  repair toward area            -10,000 to -20,000 um2        repair, resized cells and clock tree -28,217 um2
   L5  pipeline registers removed    -17,500 to -30,500 um2        two stages, 420 flops (run 25) and 116 flops
                                                                   (run 26)
   L6  coefficient and product       not planned                   180 flops, synthesis -58,957 um2
       widths
   L7  one slot register for the     not planned                   44 flops, synthesis -3,054 um2
       read addresses
   ==  ============================  ============================  ===================================================

L5, L6 and L7 together take the flops from 5,117 to 4,337 and the scan
flop class down by 49,533 um2. Synthesis logic fell by 50,406 um2, which
holds the multiplexers that L2 removed, the compares that L1 added, the
logic that L5 moved and the narrower multipliers of L6. L5 took out the
interpolator's sample stage and the likelihood's transport register and
shortened the pipeline to 10 cycles (section 1.2), and setup still has
+0.224 ns at the slow corner. L3 shares the memory ties only, with up to
eight pins of one value within 20 um along a memory edge. Sharing the
ties of the reset pins of flops without a reset was tried on the same
rule within 50 um squares and taken back, since it made the tie area
larger.

The core reset tree, bounded in the layout constraints to 3.0 ns from
``u_reset_sync.stage2`` (section 2.2), is set against the tree of run 23
below.

.. table:: Core reset tree, routed, func, slow corner

   ===========================  ===================  ===================
   Figure                       Run 23               Run 31
   ===========================  ===================  ===================
   buffers in the tree          110                  96
   depth (buffers to a sink)    19                   10
   worst slew                   0.391 ns             0.339 ns
   stage2 Q to farthest pin     4.129 ns             1.813 ns
   sinks (reset pins)           213 (209)            206 (201)
   report (limit 2.0 ns)        FAIL                 PASS
   ===========================  ===================  ===================

All three goals are met. The cell area is 590,939 um2 against 662,500,
which leaves 71,561 um2 (10.8%). The power is 31.59 mW against 72.0 and
the die 3,155,488 um2 against 3,310,000. The power goal is met by a wide
margin, since the macros fell far below the estimate of about 4 mW in
section 7.2. Gates forced open by ``test_mode`` still hide their enables
from stuck-at test (Gapan-DLU Design Review, R2-7).

8 Release 2.1: Spare Cells, Scan Enable Tree and Test Enable
=============================================================

Release 2.1 implements release 2.0's function again on release 2.0's
outline, so that a later change can be made in the metal layers alone.
It adds groups of spare cells, builds the ``scan_en`` net as a shallow
tree, and takes the clock gates' test enable from ``scan_en``. The
outline, the core, the macro places, the pins and the supply feed
points are release 2.0's, and the goals of section 7 stay, with the die
held to at most 3,160,000 um2 by the locked limits.

.. table:: Targets of release 2.1

   =====================  ================================  ==============================================
   Figure                 Limit                             Source
   =====================  ================================  ==============================================
   ``die_area_um2``       3,160,000 um2                     release 2.0's outline, 2,173.92 x 1,451.52 um
   ``cell_area_um2``      662,500 um2                       section 7, unchanged
   ``power_mw``           72.0 mW                           section 7, unchanged
   routed utilization     55% to 57%                        specification; 547,100 to 608,900 um2 of cells
   ``scan_en`` tree       760 buffers, 8 levels, 5.0 ns     section 8.4
   spare cells            1% to 2% of the cells             section 8.3
   =====================  ================================  ==============================================

8.1 Outline, pins and taps
--------------------------

The floorplan takes the core of 2,154.72 x 1,436.40 um as fixed figures
(the Makefile's ``CORE_WIDTH`` and ``CORE_HEIGHT``) instead of sizing it
from the synthesized area, so that the die is 2,173.92 x 1,451.52 um
whatever the netlist gives. The macro rows, the spine and the channels
follow from the outline as in section 3 and land where they were in
release 2.0. The pins are no longer placed by the pin placer: a
generated script puts each signal pin at release 2.0's layer and
centre, read from the pin table of release 2.0 (doc/pins.rst, written
from the layout of run 31 at commit a9a9485 and unchanged since), so
that the pin table of release 2.1 can be compared line by line. The
script is generated by ``make pin-places`` from the committed table, so
a clean checkout needs no history. The power grid is drawn from the core's figures, so its straps,
and the five TopMetal2 feed points of each rail in signoff/dlu.toml,
stay where they were.

On this core of 3,095,041 um2 with 1,155,199 um2 of macros, 55% to 57%
of routed utilization allows 547,100 to 608,900 um2 of standard cells.
Release 2.0 has 590,939 um2. The budget of section 8.3 and 8.4 keeps
release 2.1 within about 600,000 um2.

8.2 Clock gate test enable
--------------------------

The 32 clock gates of section 2.4 take their test enable (``SCE`` of
``sg13g2_slgcp_1``) from ``scan_en`` instead of ``test_mode``. This is
the only RTL change of release 2.1: ``dlu_clock_gate`` names the pin
``test_enable`` and each unit that holds a gate takes ``scan_en`` down
to it.

.. table:: Clock gates by mode, release 2.0 and 2.1

   ===========  ========  =========  ========================  ========================
   Mode         t. mode   scan_en    gate in release 2.0       gate in release 2.1
   ===========  ========  =========  ========================  ========================
   ``func``     0         0          functional enable         functional enable
   ``mbist``    0         0          functional enable         functional enable
   ``shift``    1         1          open                      open
   ``capture``  1         0          open                      functional enable
   ===========  ========  =========  ========================  ========================

In function and memory test nothing changes, since ``scan_en`` is 0
there as ``SCE`` was. In shift every gate is still open, so every chain
shifts as before. In capture a gated register now loads only where its
enable, computed from the scanned state and the inputs, is 1, so the
enable logic and the gate itself are tested. The memories stay disabled
in test mode as before, so the bank capture register loads the macro's
held output where ``read_pending`` is 1; a test pattern treats that
register's next state as unknown, as it did in release 2.0 with the
gate open.

Timing at the mode changes: ``scan_en`` now reaches 32 more pins, the
gates' ``SCE``. In shift the clock gating check from ``scan_en`` to each
``SCE`` is timed like the SE pins, against the 20 ns input budget. When
``scan_en`` falls before a capture pulse, each gate must see the fall
before the clock's rising edge; this is the same gating setup check in
shift mode. In capture mode ``scan_en`` is a constant 0, so the gates are
timed on their functional enable, as in function.

The scan bench gains a capture test (section 8.5).

8.3 Spare cells
---------------

A metal-only change needs cells that are already on the die. The
groups hold what a small logic fix uses: inverters to flip a polarity,
NAND2 and NOR2 to add a term, AOI21 and OAI21 to fold a term into an
existing cone, a MUX2 to select between an old and a new value, a buffer
to drive a long added wire, and a flop for a fix that needs state.

.. table:: Spare group

   ======================  ======  ===========  ============================
   Cell                    Count   Area (um2)   Use
   ======================  ======  ===========  ============================
   ``sg13g2_inv_1``        2       10.89        polarity
   ``sg13g2_nand2_1``      1       7.26         AND or OR term
   ``sg13g2_nor2_1``       1       7.26         AND or OR term
   ``sg13g2_a21oi_1``      1       9.07         term into a cone
   ``sg13g2_o21ai_1``      1       9.07         term into a cone
   ``sg13g2_mux2_1``       1       18.14        select old or new value
   ``sg13g2_buf_4``        1       14.52        repeater for an added wire
   ``sg13g2_sdfrbpq_1``    1       63.50        state, on a scan chain
   ``sg13g2_tielo``        2       14.52        ties for the inputs
   ``sg13g2_tiehi``        1       7.26         ties, flop reset held off
   total                   12      161.48
   ======================  ======  ===========  ============================

The 16 data inputs of the gates are tied low through the group's two
tie-low cells, 8 pins to each, and the tie-high cell holds the flop's
data input and its reset pin inactive. Gate outputs are left
open. The flop takes the core clock from the tree, its scan enable from
the ``scan_en`` tree, and is stitched into a chain like any scan flop,
since the specification asks for full scan. Its output drives only the
next flop's scan input.

Pitch. A fix joins a net to a spare and the spare to the loads, so it
adds at most twice the distance from the fix to the nearest group. At
the slow corner a drive-1 gate costs about 4.3 ns/pF (``sg13g2_nand2_1``,
Liberty table) and a routed signal wire about 0.173 fF/um (the
platform's wire model), that is 0.75 ps for each um of added wire. A
fix may spend 5% of the 7.518 ns period, 0.376 ns, in added wire, which
allows 500 um, so every point of the standard-cell area must lie within
250 um (Manhattan) of a group. Groups stand on a grid of 200 um over the
core. A grid point on a macro, or within 15 um above or below it where
its pins are, moves up or down its column to the middle of the nearest
channel (or to the nearest point of a strip), so that no group crowds a
macro's pins, and a point within 100 um of an earlier group is dropped.
On the routed layout of run 38 no point of the standard-cell area lies
farther than 200 um from a group (sampled every 4 um). The distance is
counted across macros, so a fix that must cross a macro column is routed
over it on Metal5 or around it.

Number and area. The grid gives 58 groups, 58 x 161.48 = 9,366 um2 or
1.5% of the cells, and 58 flops. The chains then hold 4,395 flops, 550
and 549 a chain, and a load takes 7 cycles more than in release 2.0
(550 cycles, 22.0 us at 25 MHz).

Spare cells carry no function until a change uses them. They are the
usual provision for a change in the metal layers alone, which otherwise
needs every mask, and they are listed with their places in the hand-off
(section 9 of the integration notes).

Placement. A script in the placement stage creates the groups before
global placement, on free sites that it finds by querying the rows
and the placed instances near each grid point. Every spare cell is
fixed in place from then on and named ``spare_<group>_<cell>``. Gates
and ties are ``dont_touch`` from their creation. The flops are stitched
like any scan flop, in the core clock's segment of their chain, so they
add no clock domain change and no lockup latch. They are ``dont_touch``
except while the clock tree is built, since the tree builder refuses a
``dont_touch`` sink. ``make handoff`` writes the
table of groups, places and cells from the routed database.

8.4 ``scan_en`` tree
--------------------

Release 2.0's ``scan_en`` reached about 4,370 pins through 963 buffers
at placement and 1,213 after the ECO stage's hold repair in shift, 23 to
27 deep, because repair buffered the net for fanout and delay alone. In
release 2.1 the placement stage builds the tree by script after the
chains are stitched, and repair leaves it alone.

The pins are 4,337 flop SE pins, 58 spare flop SE pins, 32 clock gate
``SCE`` pins and 8 scan output gates, 4,435 in all. Of these, the SE
pins of the ``tck`` (48) and ``ring_clk`` (249) flops and the ring's two
clock gates form a branch of their own (299 pins). The rest form the
core branch (4,136 pins). Each branch is cut by recursive bisection at
the median of the longer side into clusters of at most 8 pins, with a
buffer at each cluster's centre, and the buffers are clustered the same
way, level by level, until at most 7 drivers remain in the core branch
and one in the other. Every buffer above the leaves then moves halfway
from the centre of its loads toward its driver, so that the 3.5 mm from
the port to the far corner is shared out over the levels. Repair adds
repeaters only on the port buffer's net and the nets two levels and
more above the pins that run over 2 mm, and then the tree is held from
repair. Bisection does not fill every cluster, so the counts below are
the least that fanout 8 allows.

.. table:: Planned ``scan_en`` tree

   =============  ======  ==========================================
   Branch         Pins    Buffers by level (leaf first)
   =============  ======  ==========================================
   core           4,136   517, 65, 9, 2 (4 levels)
   tck and ring   299     38, 5, 1 (3 levels), and the delay head
   total          4,435   639, the delay head and the repeaters
   =============  ======  ==========================================

In shift the tester's 1.0 ns of pin skew is added to the hold
uncertainty between the three clocks (section 2.3), and ``scan_en``
is timed from the core clock. Hold into the SE pins of the ``tck`` and
``ring_clk`` registers then needs about 1.0 ns more than the core pins
(run 008 missed by 0.478 ns at ``u_tap.state[2]`` with a slower tree). A
chain of ``sg13g2_dlygate4sd3_1`` cells, about 0.3 ns each at the fast
corner and 0.7 ns at the slow one, stands at the head of that branch
only. Its count is a setting of the block (``enable_delay_count``), set
from the routed fast-corner hold in shift at every SE pin: with two
cells run 33 left +0.032 ns and run 38 +0.184 ns, so the count stays
at two. The branch is then 5 levels deep without repeaters.

The flow constraints keep their 5.0 ns bound from ``scan_en``. As timed
there it takes the capture clock's uncertainty and the SE pin's setup
time off the 5.0 ns, which leaves about 4.2 ns to the core's pins and
3.0 ns to the others, and the tree meets it. Leaves of drive 4 and
buffers of drive 8 and 16 above them, which these times needed, take
about 10,600 um2 against the 4,600 um2 first estimated here.

The core reset gets a tree of its own in the same way: its 205 loads
behind the synchronizer's bypass mux in clusters of 8, three levels
below one root buffer beside the mux. Repair under the layout bound had
built that tree anew in each run, between 1.81 and 2.20 ns deep against
the 2.0 ns of section 7.3 (runs/022_release21_layout.rst).

The tree builder places each clock's root buffer wherever it likes. The
timing views lump a port's load, and with ``tck``'s root 340 um from its
pin the views' ``tck`` arcs moved by up to 10.6 ps against the block, so
each root buffer is moved to its pin after the tree is built.

The run record gives the buffer count, the depth, the worst slew and the
earliest and latest arrival at an SE pin, before and after, from a
report that reads the routed database as ``make reset-tree-report`` does.

8.5 Bench
---------

The bench counts each bank's reads in every sweep and fails on a read
whose address equals the bank's last read in that sweep, other than a
sweep's first cycle and the first cycle after a gap. A fault whose patch
reads every bank on every cycle of a sweep must fail it. The scan bench
gains the capture test of section 8.2: a pattern that holds a gated
register's enable low keeps that register's value through the capture,
and one that sets the enable loads it; a fault that puts the gates'
test enable back on ``test_mode`` in the routed netlist must fail it.

8.6 Macro power
---------------

Sign-off's power check gave the twelve macros 0.55 mW of the 31.59 mW
of run 31 (release 2.0), against about 4 mW expected in section 7.2.
The clock pins of ``RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib``
charge a read (21.95 pJ) only under ``B_MEN & !B_WEN & B_REN`` and a
write (28.01 pJ) only under ``A_MEN & A_WEN & !A_REN``, and the timer
takes the probability of such a condition as the product of the pins'
duties. ``dlu_bank`` drives both enables of a port from one signal, so
in bank 0 the read condition is counted on 1.6% of the cycles instead of
the 12.7% on which it holds, and the write condition on 0.01% instead
of 1.0%. This was shown on one macro by timing it alone with sign-off's
Liberty and bank 0's activity, which gave the same internal power to
the last digit.

.. table:: Macro power of the workload window of run 31

   ==========================  ===============  =============  ==========
   Part                        Count            Energy         Power
   ==========================  ===============  =============  ==========
   reads                       12,388           21.9513 pJ     3.71 mW
   writes                      1,152            28.0075 pJ     0.44 mW
   other pins, nets, leakage                                   0.09 mW
   total, from counts                                          4.24 mW
   total, sign-off                                             0.55 mW
   ==========================  ===============  =============  ==========

The window of 73,278 ns holds 12,388 reads and 1,152 writes, counted in
the RTL bench. The bench has written its last beat 19.5 us into the
window, so at a sustained input rate, with 652 reads and 192 writes per
514-cycle detection, the macros draw about 5.2 mW (3.70 mW of reads and
1.39 mW of writes). With the counted figure the workload power of run 31
would be 35.3 mW. From release 2.2 sign-off counts the memories on the
workload window's basis, and the chip budget takes its figure with the
addition for sustained input given in section 9.7.

8.7 What could go wrong
-----------------------

* Spare flops on the chains: sign-off's logic checks compare the final
  netlist in function, where ``scan_en`` is 0 and a spare flop's output
  reaches only a scan input, so they add no function. Had a check not
  taken them, the groups would have been built without flops.
* The capture mode's clock gates now close: a capture pulse that reaches
  a gate whose enable is 0 does nothing, which is the intent. The bank
  capture registers load the held memory output where ``read_pending``
  is 1 (12 x 32 bits), so a pattern must treat them as unknown after a
  capture, as in release 2.0.
* The trees are fixed before repair, which may not resize or buffer
  them, so they must meet the slew, capacitance and fanout limits by
  themselves. Sign-off's electrical check judges every net.
* The outline is fixed, so a larger netlist raises utilization: above
  608,900 um2 the 57% limit fails, and the spare count must fall first.
* The pins are the chip's, like the outline. A generated script places
  them from the committed pin table, and ``make pin-table`` must give
  the same table from the routed layout.

8.8 Review
----------

Section 8 was reviewed before the RTL and layout changes were merged,
by a reviewer given only the requirements and this plan. Its eleven
findings, and the six of the release review of release 2.0, are in the
Gapan-DLU Design Review, section 7, each with the test or run that
covers it. The sections above were corrected for them: the tester's
sequence around capture (section 2.3), the gates' test enable in
section 2.4, the reset bound's wording in section 7.3, the spare
groups' clearance from the macros' pins, the ties and the delay count.

8.9 Results
-----------

Run 39 of the run table is the whole ``make signoff`` from an empty build
folder on commit 5f2fabb, with the RTL frozen at commit 69b2e0d.
Sign-off passed as a whole with the goals of section 7 and the locked
outline goal, and every check that ``make signoff`` adds passed,
``make scan-enable-report`` among them (runs/023_release21_signoff.rst).
The figures below set it against release 2.0 (run 31).

.. table:: Release 2.1 against release 2.0

   ======================================  ===================  ===================
   Figure                                  Run 31               Run 39
   ======================================  ===================  ===================
   standard-cell area                      590,939 um2          606,607 um2
   of which spare cells                    none                 9,366 um2 (1.54%)
   of which the ``scan_en`` tree           in repair buffers    10,444 um2
   routed utilization                      56.42%               56.92%
   workload power, sign-off                31.59 mW             32.33 mW
   macro power, counted                    4.24 mW              4.24 mW
   setup, slow / hold, fast                +0.224 / +0.078 ns   +0.181 / +0.024 ns
   ``scan_en`` cells and depth             1,353, 35            653, 8
   ``scan_en`` latest arrival, slow        6.081 ns             2.545 ns
   core reset, stage2 to farthest pin      1.813 ns             1.286 ns
   scan chains                             542 to 543           549 to 550
   placed instances                        38,948               39,344
   ======================================  ===================  ===================

The cell area rose by 15,668 um2 against the 18,000 um2 that section 8.1
allowed, and the spare cells took 1.5% of the cells against the 1% to 2%
of section 8.3. The ``scan_en`` tree's area is about 10,400 um2, more than
the 4,600 um2 first estimated (section 8.4). Hold buffers grew from 168 to
372 cells (0.59% of the cell area). The worst hold slack, +0.024 ns, is
one functional path at the fast corner.

9 Release 2.2: Metal-Only ECO
=============================

Release 2.2 is release 2.1 with two late changes, made in the metal
layers alone with the spare cells of section 8.3. Result bit 55 becomes
``CONFIG``, the configuration copy of the result's detection, and the
IDCODE's version becomes 2 (Interface Specification, sections 4 and
6.1). The base layers of release 2.1 are fixed: no cell is added,
removed, moved or resized, and only wires and vias change. The RTL,
testbench and flow scripts of release 2.1 stay as they are, so that
``make`` still rebuilds its database (design commit 5f2fabb, RTL frozen
at 69b2e0d), and the change is a patch in eco/config_bit/ that make
applies to a copy of the sources, as for ECO 1 (section 6).

.. table:: Targets of release 2.2

   ====================  ======================  ===========================================
   Figure                Limit                   Source
   ====================  ======================  ===========================================
   ``cells_added``       0                       metal-only change
   ``cells_removed``     0                       metal-only change
   ``cells_moved``       0                       metal-only change
   ``cells_resized``     0                       metal-only change
   ``nets_rerouted``     32                      section 9.4
   ``cell_area_um2``     662,500 um2             section 7, unchanged
   ``power_mw``          72.0 mW                 section 7, unchanged
   base layers           unchanged               metal-only change
   ====================  ======================  ===========================================

9.1 Function
------------

``dlu_store`` keeps each stored detection's copy bit, and the register
``head_copy`` holds the bit of the detection at the head of the store,
which is the one that ``dlu_hyp`` launches. Every launch reserves one
result entry in the same cycle (section 1.5), so the patch loads
``head_copy`` into bit 55 of the entry that ``dlu_result`` reserves.
The abort of a queued entry rewrites bits 59:56 and 38:0 and now keeps
bit 55. The copy bit is 0 after a core reset and inverts on every
configuration that the core takes, the first being the reload after the
reset, so the first detection after a core reset carries 1. The ring
and TAP resets do not reach the store, so they leave it as it is.

The IDCODE is a constant loaded in Capture-DR. Version 2 changes bits
28 and 29 of it (0001 to 0010) and no other bit.

9.2 Cones and cells
-------------------

The patched copy is synthesized with the release's script, which keeps
every register by name. Release 2.1 already holds bit 55 of the four
record entries and of the output register as scan flops that load 0,
with the read mux between them, as bits 63:60 were in ECO 1. Only six
registers change their next state: the four record bits and IDCODE bits
28 and 29 of the TAP's data register. The output register, its clock
gate, the read mux and the chains are unchanged.

.. table:: Changed registers

   ===========================  ============================  ==============================  ======================
   Register                     Release 2.1 loads             Patched netlist loads           Metal-only form
   ===========================  ============================  ==============================  ======================
   ``record[n][55]``, n = 0..3  own value AND NOT (reserve    ``head_copy`` when the entry    one MUX2 each
                                or abort of entry n)          is reserved, else own value
                                                              (AOI22 and inverter)
   ``dr[28]``                   1 in Capture-DR under         0 in Capture-DR, else as        one pin moved
                                IDCODE, shift, hold           before (AOI22 and inverter)
   ``dr[29]``                   0 in Capture-DR, shift,       old load OR (Capture-DR AND     one AOI21 and one
                                hold                          IDCODE) (NAND2 and OR3)         inverter
   ===========================  ============================  ==============================  ======================

The entry's reservation select (reserve AND tail = n) and its
complement are already nets of release 2.1, since record bits 54:39 load
the same way from the store's head. Each record bit therefore needs a
select between ``head_copy`` and its own output, which is exactly a
MUX2 with S on the entry's select, A0 on the flop's output and A1 on
``head_copy``. The old next-state gate (an AND2) is left in place with
its output open.

Bit 28's next state is formed by an AOI21 whose OR input is an OAI21 of
three terms. Its third term is NOT (Capture-DR AND NOT IDCODE), which
clears the bit in Capture-DR under any other instruction. Moving that
OAI21 input to NOT Capture-DR, a net of release 2.1, clears it under
every instruction, and shift and hold are unchanged. Bit 29 needs the
term Capture-DR AND IDCODE added to its load. An AOI21 with its AND
inputs on the Capture-DR and IDCODE decode nets and its OR input on the
old next state gives the complement, and an inverter drives the flop.

``head_copy`` stands in the store at (283, 945) um, west of the macro
columns, and the record flops at the die's east edge near (2,090, 886)
um, east of them. Both lie at the height of the macro pair of banks 2
to 5 (y 824 to 1,108 um), whose macros block Metal1 to Metal4, so the
new net must go round them through the channel below (y 628 to 824 um)
or above (y 1,108 to 1,304 um), or over them on Metal5. Through the
lower channel it is about 1,810 um east and 380 um up and down, about
2.4 mm in all. A drive-1 flop output would see about 0.44 pF (0.18
fF/um), over its 0.3 pF limit, so the group buffer (``sg13g2_buf_4``,
1.2 pF) nearest to ``head_copy`` drives it. With the LEF's 0.103 ohm
per square on a 0.2 um Metal3 wire (1.2 kohm) the far end sees an
estimated slew of about 1 ns at the slow corner, within the Liberty
limit of 2.5 ns, so no second repeater is planned.

.. table:: Spare cells used

   ================  ======================  ======  ========  ============================
   Use               Cell                    Count   Groups    Joins
   ================  ======================  ======  ========  ============================
   config buffer     ``sg13g2_buf_4``        1       13        ``head_copy`` to the records
   record select     ``sg13g2_mux2_1``       4       54, 55,   record bit 55, entries 0 to 3
                                                     46, 53
   IDCODE bit 29     ``sg13g2_a21oi_1``      1       16        Capture-DR AND IDCODE term
   IDCODE bit 29     ``sg13g2_inv_1``        1       16        drives ``dr[29]``
   ================  ======================  ======  ========  ============================

Seven cells of six groups are used, and no spare flop, since no change
needs new state. 54 MUX2, 57 buffers, 57 AOI21, 115 inverters and all
58 flops, NAND2, NOR2 and OAI21 stay free.

9.3 Groups and wire
-------------------

The ECO stage takes each cell from the nearest group with that cell free
to the instance that it joins, in the order of its connection table
(eco/config_bit/connections.tcl). The estimate below comes from
``scripts/eco_estimate.py`` on the routed DEF of run 39, which makes the
same choice, and gives each changed net's half-perimeter after the
change against its routed length before.

.. table:: Distance of each used cell from the logic it joins

   =================  ======================  ========  =============
   Cell               Joins                   Group     Distance (um)
   =================  ======================  ========  =============
   config buffer      ``head_copy``           13        79
   select, entry 0    ``record[0][55]``       54        83
   select, entry 1    ``record[1][55]``       55        144
   select, entry 2    ``record[2][55]``       46        297
   select, entry 3    ``record[3][55]``       53        284
   AOI21, bit 29      ``dr[29]``              16        95
   inverter, bit 29   ``dr[29]``              16        103
   =================  ======================  ========  =============

The inverter's distance was taken from ``dr[29]`` before the first
run. The stage anchors the inverter on its AOI21 instead, 8 um away in
the same group (section 9.10), and ``scripts/eco_estimate.py`` now gives
that figure.

The result queue stands against the east edge of the core, so its
groups lie on one side of it only, and entries 2 and 3 reach groups
about 290 um away, past the 250 um reach of section 8.3 but far inside
the period (section 9.5). The new net from the config buffer is about
2,190 um in half-perimeter, and about 2.4 mm round the macros. All 28
changed nets together grow from 1,300 um of routed wire to an estimated
6,170 um in half-perimeter, so the ECO adds about 4.9 mm of wire, and up
to 6 mm with the detour round the macros and the usual detours.

9.4 Routing
-----------

A net is changed when a pin joins or leaves it. The change touches 28
nets, and only these are rerouted. A hold miss mended with a spare
buffer (section 9.5) adds a net between the buffer and its load and
changes the tie net of the buffer's group, so the bound allows two such
mends: 28 + 2 x 2 = 32 nets.

.. table:: Changed nets

   ====================================  =====  ==========================================
   Nets                                  Count  Change
   ====================================  =====  ==========================================
   ``head_copy``                         1      gains the config buffer
   config net                            1      new, buffer to four selects
   entry selects                         4      gain a MUX2 select input
   record bit 55 outputs                 4      gain a MUX2 data input
   record bit 55 next state              4      driven by the MUX2 in place of the AND2
   spare tie-low nets of groups 13, 46,  7      lose the used cells' inputs
   53, 54, 55 and 16 (two)
   Capture-DR, IDCODE decode, old bit    3      gain the AOI21's inputs
   29 next state
   AOI21 to inverter, inverter to        2      new
   ``dr[29]``
   bit 28 term, NOT Capture-DR           2      the moved OAI21 input
   total                                 28
   ====================================  =====  ==========================================

The router's incremental mode also moves neighbours and clock trunks,
which a wire type of FIXED does not prevent. The ECO stage therefore
destroys the wires of the changed nets, and in a session of its own
turns every other net's wires and vias into special wiring, which the
router keeps as obstacles. It routes the changed nets there and splices
their wiring into the patched database, so that every other net keeps
its wires, the clock nets included.

The new wires use Metal2 (vertical) and Metal3 (horizontal), with Metal1
only at pins, and the config net goes round the macros through a
channel. The old wires of the changed nets lie on Metal1 to Metal4
(read from the routed DEF of run 39), so Metal4 and Via3 change where
three rerouted nets lose old segments. If the router cannot complete
the changed nets on Metal2 and Metal3 with every other net held, Metal4
is allowed next, which adds no mask, and Metal5 last, over the macros,
which adds Via4 and Metal5. With Metal2 and Metal3, Metal5, Via4,
TopVia1, TopMetal1, TopVia2 and TopMetal2 are not touched, and the
masks to be remade are expected to be Metal1, Via1, Metal2, Via2,
Metal3, Via3 and Metal4, and no base layer. A committed script
compares the GDS of release 2.1 and 2.2 layer by layer, and the digests
of release 2.1's layers are kept in runs/, so that a rebuild of release
2.1 that differs stops the ECO before the change.

9.5 Timing without new cells
----------------------------

Every new path must meet setup and hold in all four modes at both
corners with release 2.1's cells. Release 2.1's worst paths do not pass
through the changed nets (setup +0.181 ns, hold +0.024 ns at the fast
corner).

.. table:: New and changed paths

   ===============================  ==============================  =================================
   Path                             Setup (clk 7.518 ns)            Hold
   ===============================  ==============================  =================================
   ``head_copy`` to its sweep       +0.63 ns without derates in     unchanged
   loads                            release 2.1, about 0.1 ns of
                                    load added
   ``head_copy`` to record bit 55   about 2 ns of 7.5               long, no risk
   record bit 55 to itself          about 0.5 ns                    flop, 170 to 600 um of wire and a
   through the MUX2                                                 MUX2 on one clock leaf
   entry select to record bit 55    select logic plus the MUX2,     select logic is several gates
                                    +1.5 ns on bit 54 today         deep
   TAP decode to ``dr[28]``,        within 50 ns                    decode gates, 100 to 200 um of
   ``dr[29]``                                                       wire, on the ``tck`` tree
   ===============================  ==============================  =================================

The shortest new path, a record flop through the MUX2 of group 54 back
to its own input, has no clock skew, since launch and capture are the
same flop, and about 170 um of wire with a MUX2, which is longer than
the AND2 path it replaces. Where a new path still misses hold, it is
mended with a spare buffer, a longer route or another group, in that
order. No cell may be resized or added.

9.6 Scan and test
-----------------

The chains' order and lengths are release 2.1's, since no flop is added
or moved and the scan inputs and enables are not touched. In capture
the four record flops load their new function, and ``dr[28]`` and
``dr[29]`` the new IDCODE bits. The chain view of the hand-off is
therefore unchanged, and the BIST description gives the new IDCODE.

9.7 Macro power in sign-off
---------------------------

Sign-off counts the twelve macros at 0.55 mW, where their reads and
writes counted in the same workload window draw 4.24 mW (section 8.6).
Sign-off's ``[power] macro_mw`` adds a figure to each instance of a
macro, and all twelve memories are one macro, so the difference is
spread evenly: (4.24 - 0.55) / 12 = 0.3075 mW, set as 0.31 mW per
instance in the configurations of release 2.1 and 2.2. Sign-off's power
and its static drop then count the memories on the workload window's
basis, like every other group, and the macros total 0.55 + 12 x 0.31 =
4.27 mW in it.

The workload window is not full rate throughout. It lasts 73,278 ns
(9,747 cycles, 19 detection intervals), and the bench writes its last
beat 19.5 us into it, so the window holds 6 detections' writes (1,152)
and the intake idles for most of it. Sign-off's figure is therefore the
power of that window and not of sustained input.

At the sustained input rate of section 8.6 the macros draw about 5.2 mW,
or (5.2 - 0.55) / 12 = 0.39 mW per instance above sign-off's own, which
is 0.96 mW more than sign-off's 4.27 mW. The chip budget takes sign-off's
figure and adds that 0.96 mW for the memories at sustained input, so
that nothing is counted twice. The
banks are not read evenly: over the workload run each bank of
sub-frame 0 is read 1,820 times, sub-frame 1 1,484 and sub-frame 2
1,260, so the busiest bank takes 10.0% of the reads against 8.3% for an
even share. At the sustained rate it draws about 0.49 mW (0.37 mW of
reads, 0.12 mW of writes), against the even 0.43 mW. The drop at 0.39
mW per instance, which replaces the 0.31 mW of the configuration, is
estimated beside sign-off's by ``make ir-sustained``, whose macros
must then total about 5.2 mW.

9.8 What could go wrong
-----------------------

* A rebuild of release 2.1 that differs from run 39 would put the
  change on another layout. The ECO stage compares release 2.1's GDS
  with the digests in runs/ first and stops on a difference.
* A wrong select net would load the wrong entry. The connection table
  is proved by sign-off's register-by-register equivalence with the
  resynthesized patch, and the testbench checks ``CONFIG`` on every
  result on the ECO's final netlist.
* The router may not reach a pin with the other nets held. The changed
  pins are all on cells whose old wires are destroyed with their nets,
  and a pin it cannot reach fails the stage.
* Special wiring copied from regular wires must keep their geometry,
  width and end extension included, or the router may place a new wire
  too close. Sign-off's routing check reruns the router's checker on
  the final database.
* Tie nets keep their remaining spare inputs. A spare input left
  floating would fail sign-off's structure check.

9.9 Review
----------

Section 9 was reviewed before the ECO stage was written, by a reviewer
given only the requirements and this plan. Its five findings are in the
Gapan-DLU Design Review, section 8, with the test or run that covers
each. The sections above were corrected for them: the config net's way
round the macros and the order in which routing layers are allowed
(sections 9.2 and 9.4), the net bound with two hold mends (section 9.4),
the basis of sign-off's power and the chip budget (section 9.7), and
the count of free MUX2 cells.

9.10 Results
------------

Run 43 of the run table is the whole ``make signoff`` from an empty
build folder on commit 162c55a. It rebuilt release 2.1, whose GDS
matched the recorded layer digests, made the ECO and gave SIGNOFF PASS
for both configurations, with all 36 items of ``make signoff`` passed
(runs/025_release22_signoff.rst). The table sets the outcome against the
derivation of sections 9.2 to 9.4.

.. table:: Release 2.2, planned and built

   ============================  ==================================  ==================================
   Figure                        Planned                             Run 43
   ============================  ==================================  ==================================
   spare cells                   4 MUX2, 1 buffer, 1 AOI21, 1        as planned, groups 13, 16, 46,
                                 inverter, groups 13, 16, 46, 53,    53, 54 and 55
                                 54, 55
   cells added, removed,         0                                   0
   moved, resized
   changed nets                  28, bound 32                        28
   wire of the changed nets      about 6,170 um, up to 6 mm          6,265 um on Metal1 to Metal3
   added wire                    about 4.9 mm                        4,931 um over all nets
   masks                         Metal1, Via1, Metal2, Via2,         as planned
                                 Metal3, Via3, Metal4
   setup / hold, worst           unchanged                           +0.181 / +0.024 ns, as release
                                                                     2.1
   reloaded registers            setup about 1 to 2 ns, hold         at least +1.010 ns and +0.263 ns
                                 longer than the AND2 loop
   power, memories counted       4.27 mW of macros                   36.05 mW, 4.27 mW of macros
   ============================  ==================================  ==================================

Two choices of the derivation changed on the first runs of the stage
(runs/024_release22_eco.rst). The inverter of bit 29 is anchored on its
AOI21, so both come from group 16, and each record select takes the copy
of its entry's select with the most setup slack, since the copy that
the plan named for entry 3 lay on release 2.1's worst path. No hold
mend was needed.

``make ir-sustained`` on the build of run 43 gave the memories 5.23 mW at
0.39 mW an instance, 37.01 mW in all and a drop of 0.53%, against
sign-off's 4.27 mW, 36.05 mW and 0.52%.

10 Release 3.0: 150 MHz Speed Grade
===================================

Release 3.0 implements release 2.2's function (result bit 55 ``CONFIG``,
IDCODE 0x2D1A0001) again with the core clock at 6.666 ns in the
functional, capture and memory test modes. ``ring_clk`` and ``tck``
keep 7.518 ns in capture and 50 ns in function, and shift stays at 40 ns
on every clock. The port budgets stay in ns, so the block's share of the
period falls to 3.266 ns on the west port and 2.866 ns on the east port.
Releases 2.1 and 2.2 are rebuilt from commit 72416bb in a clone of its
own (README, section 3.2).

10.1 The fold at 6.666 ns (run 46)
----------------------------------

Run 46 is release 2.2's function, folded into rtl/, on release 2.1's
flow, floorplan and outline at 6.666 ns (the RTL and constraints of
commit 24787b4). The flow's own timing at the slow corner was:

.. table:: Run 46, the flow's timing by stage (slow corner, ns)

   =========  ========  ========  =========
   Stage      WNS       TNS       Hold WNS
   =========  ========  ========  =========
   place      -0.047    -0.100    -0.331
   cts        -0.056    -0.112    +0.050
   grt        -0.010    -0.010    +0.051
   route      +0.207    0.000     +0.048
   eco        +0.003    0.000     +0.050
   =========  ========  ========  =========

``make path-classes`` on run 46's placed database gives the worst path
of each class at the slow corner with placement parasitics and ideal
clocks. The table below is the basis for the RTL decision of section
10.2.

.. table:: Run 46 after placement, worst setup path by class (ns)

   ================================================  =======  ========  ==============================================
   Class                                             Mode     Slack     Worst path
   ================================================  =======  ========  ==============================================
   store read pointer to hypothesis positions        func     +0.268    ``read_pointer[1]`` to ``position[1][1][17]``
   intake noise scaling to bank write data           func     +0.181    ``factor_current[5]`` to ``wr_data_even[13]``
   intake beat to bank write data (worst path)       func     -0.047    ``out_data[13]`` to ``wr_data_even[13]``
   crossbar coefficients to inner products           func     +0.257    sub-frame 2, lane 0
   ``m_axis_tready`` to ``u_result.room``            func     +0.637    share of 2.866 ns
   west inputs to registers                          func     +0.282    ``s_axis_tvalid`` to ``s_axis_tready``
   registers to east outputs                         func     +1.612    ``m_axis_tdata[57]``
   SRAM read to bank read registers                  func     +0.274    bank 1, ``B_DOUT[31]``
   registers to SRAM inputs                          func     +1.748    ``bist_addr[6]`` to bank 0
   running maximum compare and update                func     +5.293    ``peak_hypothesis[9]``
   TAP state to data register                        capture  -0.463    ``state[2]`` to ``dr[5]``, ``tck`` 7.518 ns
   bank read register to BIST compare                mbist    +3.606    bank 1
   BIST expect to BIST compare                       mbist    +2.234    bank 1
   ================================================  =======  ========  ==============================================

Three endpoints were below 0 ns in func (all in the intake, the worst
-0.047 ns) and none below -0.5 ns; capture added five of the TAP's data
register. The worst intake path starts at a drive-1 flop with 0.17 pF
of load (1.09 ns of slew), which the later stages' repair resizes. The
TAP path is slow only at the capture rate of ``tck``: the flow times
``tck`` at its functional 50 ns, so the ECO stage repairs it (-0.840 ns
before that stage in run 46, a chain of drive-1 buffers with 0.9 ns of
slew). The flow reported 603,581 um2 of standard cells after placement
(57%) and 99.7 mW with its default activity (40.1 mW sequential,
50.4 mW combinational, 8.6 mW macros, ideal clocks), which is not the
workload figure of sign-off.

The ECO stage mended the last setup misses (-0.006 ns in func and mbist
and -0.840 ns in capture before it) with 8 added and 4 resized cells.
The routed layout's standard cells grew to 612,839 um2 against
553,511 um2 of scan-swapped synthesis cells (+10.72%), so release 2.0's
core held them at 57.12%, over the 55-57% band of ``make check-routed``.
Hold cells took 2,447.6 um2 (0.40%).

The flow's own setup figure after the ECO stage lies below sign-off's:
by 96 ps in release 2.2 (run 43, +0.085 against +0.181 ns) and by 72 ps
in run 47 (+0.066 against +0.138 ns). Changes are judged on the flow's
figures with this offset.

10.2 RTL changes
----------------

None. No class misses by more than the repair of the later stages
recovers: run 46 and the sign-off runs 47 and 49 (section 10.13) meet
setup in every mode at both corners with the release flow's own repair,
so no pipeline register, replication or restructuring is justified by a
failing path. The latency (536 cycles from the last input beat to the
result in the bench, with the block otherwise idle) and the detection
interval (514 cycles) are release 2.2's. The RTL is frozen at commit
24787b4 for release 3.0.

10.3 Outline
------------

The outline is derived as in section 7 from release 3.0's own synthesis
(34,429 cells, 490,559 um2 of standard cells and 4,337 flops, whose scan
swap adds 62,952 um2) with the growth of run 46, 10.72%, above release
2.1's measured 9.75%:

* standard cells on the routed layout: 553,511 x 1.1072 = 612,847 um2;
* with the twelve memories (1,155,200 um2), at 56%: 3,157,228 um2 of core;
* at 1.5:1 on the row (3.78 um) and site (0.48 um) grids: a core of
  2,177.28 x 1,451.52 um (3,160,365 um2) and, with the core margins of
  9.60 and 7.56 um, a die of 2,196.48 x 1,466.64 um (3,221,445 um2).

The goal ``die_area_um2`` is at most 3,222,000 in signoff/dlu.toml.
The macro columns and rows follow the rule of section 7; each channel
between a group's rows grows from 195.67 to 199.45 um.

10.4 Pins and taps
------------------

Every pin keeps its side, layer and order. The stream pins of the west
and east edges are centred on the middle channel, whose centre rises by
9.45 um on the new die (from 726.205 to 735.655 um), because the top
macro row stays at the north edge and each channel grows by one row.
``pin_at`` in flow/dlu/floorplan.tcl computes both centres by the
channel rule and moves west and east pins by their difference on the
0.42 um track pitch (+9.66 um), east pins with the east edge
(+22.56 um), and ``clk`` and ``rst_n``, which stand under the spine,
with the west macro column (+12.00 um). The other south pins stay
under the west strip. The pins span 175.56 um of the 199.45 um channel, 12.13 um from its lower edge and 11.76 um from its upper edge.

The five taps per rail stay at the core centre and at the quadrant
centres, on the TopMetal2 straps there: VDD at (1,098.24, 739.36),
(553.92, 361.36), (1,642.56, 361.36), (553.92, 1,117.36) and
(1,642.56, 1,117.36) um, VSS 37.80 um below or above each of them.

10.5 Macro power
----------------

The bench's workload window is set in cycles, so at 6.666 ns it holds the
same 12,388 reads and 1,152 writes as in section 8.6 in 64,973 ns in
place of 73,278 ns. They draw (12,388 x 21.9513 + 1,152 x 28.0075) pJ /
64,973 ns = 4.68 mW, and 4.78 mW with the other pins. Sign-off's own
0.55 mW scales with the clock to 0.62 mW, so ``[power] macro_mw`` is
(4.78 - 0.62) / 12 = 0.347, set as 0.35 mW per instance, and sign-off
counts the memories at 0.62 + 12 x 0.35 = 4.82 mW.

At the sustained input rate of section 8.6 (652 reads and 192 writes in
each 514-cycle detection) the memories draw (652 x 21.9513 + 192 x
28.0075) pJ / (514 x 6.666 ns) = 5.75 mW, 5.85 mW with the other pins,
against 5.2 mW at 7.518 ns. That is (5.85 - 0.62) / 12 = 0.44 mW an
instance above sign-off's own, and 5.85 - 4.82 = 1.03 mW above
sign-off's count, which the chip's power budget adds to the block's
sign-off figure. The busiest bank draws about 0.55 mW at that rate.
``make ir-sustained`` runs sign-off's power and drop with the memories at
0.44 mW an instance: on the build of run 50 it gave 5.90 mW of memories,
41.26 mW in all and a drop of 0.60% (0.59% at the workload).

10.6 Hold margin
----------------

Release 2.2's fast hold was +0.024 ns on the west inputs
(``s_axis_tdata`` into ``u_intake.skid_data``, H2) where the flow's own
timing read its hold margin of 0.05 ns, 26 ps more. The goal
``hold_slack_ns`` is at least 0.030 ns, so the flow repairs hold to
0.08 ns and the ECO stage to 0.06 ns (in place of 0.02 ns). Hold cells
stay far under 8% of the cell area (0.40% in run 46).

10.7 Capture at two clock periods
---------------------------------

In capture ``clk`` runs at 6.666 ns while ``ring_clk`` and ``tck`` keep
7.518 ns, so the three can no longer share one capture waveform as in
section 2.3. The tester pulses the core domain in capture procedures of
its own and the ring and TAP domains in others, as the shift
constraints already state for the crossings. The capture constraints
treat every crossing between ``clk`` and ``ring_clk`` or ``tck`` as
asynchronous, as in func: the wire from the launching register is
bounded by one core period and the hold check across the unrelated
edges is removed, because each crossing passes a ``dlu_sync`` pair or a
register that one qualifies. No capture path between the domains is
therefore timed as synchronous. Release 3.2 simulates these capture
procedures on release 3.1's final netlist with SDF delays and the
tester's pin skew (integration notes, section 19.2).

Placement, the clock tree and routing take one set of constraints,
func's, and so see ``tck`` at its functional 50 ns. The capture rate of
``tck`` (7.518 ns) is first timed by the ECO stage, which loads all four
modes at both corners. Run 46's TAP path (``state[2]`` to ``dr[5]``,
-0.463 ns after placement when timed in capture) was therefore first
repaired there. In run 50 the ECO stage found two setup endpoints, both
in the interpolator in func (-0.029 ns), and none on ``tck``. This order
is kept because capture's ``tck`` bears only on the TAP's 48 flops,
whose paths are a few cells long and change no placement of the core.
Giving the earlier stages a second constraint set would let their
repairs act on capture's view of every core path as well, which func
already bounds at the same 6.666 ns.

10.8 Core reset tree
--------------------

Synthesis drives 202 of the core domain's reset pins through two
inverters in series behind the reset bypass mux, so the tree of section
7.3 was built over three loads and repair buffered the rest. In run 47
the reset took 2.017 ns from the synchronizer's second stage to its
farthest pin (92 buffers, 16 levels), over the 2.0 ns of the plan. The
placement stage now moves the loads of each such pair onto the mux's
net before global placement, and the tree is built over all 205 pins:
at fanout 8 it is four levels deep including the root.

10.9 Spare groups
-----------------

A fix may spend 5% of the 6.666 ns period, 0.333 ns, in added wire. At
0.75 ps/um that is 444 um out to a group and back, so every standard
cell must lie within 222 um (Manhattan) of a group. The groups are now
placed after global placement, from the placed cells: the core is cut
into squares on the 200 um grid of section 8.3, a square without cells
gets no group, and a square's group stands at the middle of the extent
of its cells, moved off a macro and its pin clearance as before. While
a cell lies farther than 222 um from every group, a group is added at
the free point nearest that cell. The cell mix, the spare flop on the
chains and the ``dont_touch`` marks are those of section 8.3. On the
trial of this rule 19 squares had no cells, 52 groups came from the
squares and 16 were added for reach, 68 in all (10,981 um2, 1.8% of the
cells), and the farthest placed cell lay 212.9 um from a group. One
group stands at the south-west corner for the eight ``scan_in`` port
buffers and a lockup latch there, and the other corners have no cells.
The first trial, without the added groups, left a cell 318.1 um from
any group with 53 groups.

10.10 Scan links at a full source
---------------------------------

A scan link must reach its scan input through at most two cells
(section 4). In run 47 the link from ``u_mbist.bist_expect`` to bank 9's
``rd_data[16]`` passed three cells of the functional buffer tree that
the ECO stage's setup repair built on that net (two inverters and a
buffer), because the flop's own net already drove eight loads, the
fanout limit, and the link could not be put back on it. Where a
source net is full, the flow now puts two of its loads that have at
least 0.5 ns of setup slack behind one new buffer (``scan_room``), and
the link takes the freed place. The same applies when the hold repair's
cells are folded.

10.11 ``scan_en`` port buffer
-----------------------------

The placement stage keeps the ``scan_en`` port buffer and its net
``dont_touch`` until the chains are stitched, and the tree is built
behind it and held from then on. In release 3.0 the buffer
(``input72``, ``sg13g2_buf_16``) is the only load of the port in every
stage from placement to the ECO (H4), and ``make scan-enable-report``
now fails when the first cell on the port's net is not a buffer.
Release 2.2's layout fails it (``rebuffer8129``, ``sg13g2_inv_8``).

10.12 Review
------------

This section was reviewed in a review independent of its writing, given
only the requirements, the targets of release 3.0 and the plan. The five
faults shown are listed in the Gapan-DLU Design Review, section 10, with
the test or run that covers each. The sections above were corrected for
them: the capture procedures (section 10.7), the per-class report and
the calibration (section 10.1), the latency's starting beat (section
10.2), the sustained memory power (section 10.5) and the stream pins'
move with the middle channel (section 10.4).

10.13 Results
-------------

Run 49 is the whole ``make signoff`` from an empty build folder on
commit e55618d, and run 50 the same on commit d509810, whose design is
the same (runs/027_release30_closure.rst). The table sets run 49 against
the plan of this section.

.. table:: Release 3.0, planned and built (run 49)

   ===================================  =============================  =============================
   Figure                               Planned                        Run 49
   ===================================  =============================  =============================
   setup, slow, func / capture / mbist  slack >= 0 at 6.666 ns         +0.073 ns
   hold, fast, every mode               at least +0.030 ns (goal)      +0.097 ns (shift), +0.108 ns
   standard cells                       612,847 um2 (growth 10.72%)    612,472 um2
   utilization, routed                  56%, band 55% to 57%           55.93%
   die                                  3,221,445 um2                  3,221,445 um2
   hold cells                           well under 8%                  2,600.0 um2 (0.425%)
   memory branch lead, slow             0.8 to 1.0 ns                  0.80 ns (means 1.449 and
                                                                       0.645 ns)
   core reset, stage2 to farthest pin   2.0 ns                         1.275 ns, 33 buffers, depth 4
   spare groups                         every cell within 222 um       68 groups, farthest 212.9 um
   stream pins, channel centre          on the centre                  0.185 um above it
   power, workload, memories counted    macros 4.82 mW                 40.18 mW, macros 4.82 mW
   static IR drop                       under 1.6%                     0.59%
   latency / detection interval         at most 560 / 540 cycles       536 / 514 cycles
   memory BIST, final netlist           at most 6,000 cycles           5,177 cycles
   ===================================  =============================  =============================

11 Release 3.1: TAP Update Edges, Metal-Only ECO
================================================

Release 3.1 is release 3.0 with the TAP brought closer to IEEE 1149.1
in the metal layers alone, with the spare cells of section 8.3. The
instruction register and the memory BIST request load on the falling
edge of ``tck`` in Update-IR and Update-DR, Test-Logic-Reset clears the
request as well as loading ``IDCODE``, and the IDCODE's version becomes
3 (0x3D1A0001). Release 3.0's base layers are fixed: no cell is added,
removed, moved or resized, and only wires and vias change. Its RTL,
testbench and flow stay as they are, so that ``make`` still rebuilds it
(run 57 gave the undated hand-off views of run 55 byte for byte), and
the change is a patch in eco/tap_update/ that make applies to a copy.

.. table:: Targets of release 3.1

   ====================  ======================  ===========================================
   Figure                Limit                   Source
   ====================  ======================  ===========================================
   ``cells_added``       0                       metal-only change
   ``cells_removed``     0                       metal-only change
   ``cells_moved``       0                       metal-only change
   ``cells_resized``     0                       metal-only change
   ``nets_rerouted``     57                      section 11.5
   ``cell_area_um2``     662,500 um2             section 7, unchanged
   ``power_mw``          72.0 mW                 section 7, unchanged
   ``hold_slack_ns``     at least +0.030 ns      section 10, unchanged
   clock-pin slew        150 ps at typical       sign-off's clocks check
   base layers           unchanged               metal-only change
   ====================  ======================  ===========================================

11.1 Function
-------------

The falling-edge clock exists in release 3.0: ``u_tap.u_tdo_clock``, an
inverter and a MUX2 that give inverted ``tck`` with ``test_mode`` at 0
and ``tck`` itself with ``test_mode`` at 1. It clocks the ``tdo`` flop.
The patch clocks the four instruction flops and the request flop from
it as well. With ``test_mode`` at 1 all five take the rising edge, so
scan shifts every flop on one edge. The request's next state gains the
Test-Logic-Reset term that the instruction already has.

The core starts a run on the request's rise (``dlu_store``), and a run
that has started is held by the memory BIST controller, so it goes on
through Test-Logic-Reset and its status stays readable. Test-Logic-Reset
comes at least three ``tck`` periods after Update-DR, far longer than
the two-flop synchronizer needs, so a request once loaded is always seen
and its run goes ahead. A ``rst_n`` with the request still 1 restarts a
run after its release, as in release 3.0 (Interface Specification,
section 7.3), but the request can now only be one written since the
last Test-Logic-Reset.

A change of ``test_mode`` is an edge on the falling-edge clock, since
the MUX2 switches between ``tck`` and its inverse: 1 to 0 with ``tck``
low, or 0 to 1 with ``tck`` high, is a rising edge. Release 3.0 had this
hazard on the ``tdo`` flop alone; release 3.1 has it on the instruction
and the request too, so ``test_mode`` must change with ``trst_n`` low, or
1 to 0 with ``tck`` high and 0 to 1 with ``tck`` low. The Interface
Specification, section 6.3, states the rule.

11.2 Cones and cells
--------------------

The patched copy is synthesized with the release's script. Its netlist
clocks the five flops from the MUX2's output, and only the request and
bit 28 of the data register change their next state. The metal-only
form of each change is taken from release 3.0's netlist.

.. table:: Changed registers

   =========================  ==============================  ===============================  ========================
   Register                   Release 3.0 loads               Patched netlist loads            Metal-only form
   =========================  ==============================  ===============================  ========================
   ``ir[3:0]``                rising ``tck``, from the        falling ``tck`` (the MUX2's      five clock pins moved
                              state decode                    output), the same next state
   ``request``                rising ``tck``, ``dr[0]`` in    falling ``tck``, and 0 in        clock pin moved, one
                              Update-DR under MBIST_CTRL      Test-Logic-Reset                 inverter and one AOI21
   ``dr[28]``                 0 in Capture-DR                 1 in Capture-DR under IDCODE     one NOR2 and one
                                                                                               inverter
   =========================  ==============================  ===============================  ========================

The request's old next state (net ``_29512_``) is inverted and fed to
the B1 input of an AOI21 whose A inputs are the two halves of the
Test-Logic-Reset decode, ``_03156_`` (state bits 1:0 at 0) and
``_03157_`` (state bits 3:2 at 0). These are the inputs of the AOI21
that holds the instruction's own Test-Logic-Reset term. The AOI21
gives the old next state AND NOT Test-Logic-Reset at the flop's data
input. The asynchronous reset pin is not used, because a decoded state
glitches.

Bit 28's old next state (``_29504_``) and ``_25570_``, the AND2 of the
IDCODE decode and the Capture-DR decode, which loads bit 29 in
Capture-DR under IDCODE, feed a NOR2, and an inverter drives the flop.
Bit 28 so loads 1 where bit 29 does and keeps its shift and hold terms.

11.3 The moved flops' clock
---------------------------

The MUX2 stands at the south edge beside the ``tdo`` pin, at (377, 19)
um, and the TAP's flops near (860, 260) um, some 750 um away. A
``sg13g2_mux2_1`` driving that wire and six clock pins would give the
``tdo`` flop a clock slew far above sign-off's 150 ps at the typical
corner, so a spare ``sg13g2_buf_4`` of group 6, 91 um from the MUX2,
drives the trunk, and the MUX2 keeps the ``tdo`` flop and the buffer's
input. A second spare ``sg13g2_buf_4``, of group 19 near the flops,
repeats the trunk and drives the five clock pins.

The repeater was not in the first plan. Without it the trunk drives the
five pins directly, which ``make eco3-estimate`` gave 123 ps of slew on
Metal5 and Metal4 at the flow's per-layer RC. Routed and extracted as
sign-off extracts, the trunk read 107 fF and 963 ohm, and sign-off's
clocks check read 156.06 ps at the five pins (runs/030_release31_eco.rst).
A trunk of twice the width with a track of space read 152.64 ps, and of
the minimum width with a track of space 150.44 ps (90 fF, of which 37 fF
coupling), so the buffer's own drive sets the slew and no routing rule
meets the limit. With the repeater the five pins are estimated at 45 ps.
The trunk keeps Metal5 across and Metal4 up, and the spacing rule, which
lower its delay and so the hold lost into the moved flops.

11.4 Groups and wire
--------------------

The ECO stage takes each cell from the nearest group with that cell free
to its anchor, in the order of the connection table
(eco/tap_update/connections.tcl), and a row may name the group. The
estimate below is ``scripts/eco_estimate.py`` on the routed DEF of run
57, which makes the same choice. A MUX2 with its select and A1 input left
on the group's tie-low net is a buffer from A0 to X, and an AOI21 with
its A inputs, or a NOR2 with its B input, left there is an inverter.

.. table:: Spare cells used and their distance from the logic they join

   ======================  ===========================  =====  =============  ===============================
   Use                     Cells                        Group  Distance (um)  Joins
   ======================  ===========================  =====  =============  ===============================
   clock buffer            ``sg13g2_buf_4``             6      91             ``u_tdo_clock.u_select``
   clock repeater          ``sg13g2_buf_4``             19     65             the five flops
   request clear           inverter, AOI21              19     42, 11         ``request``
   IDCODE bit 28           NOR2, inverter               19     40, 5          ``dr[28]``
   hold, ``ir[0]`` D       ``sg13g2_buf_4``             16     186            ``ir[0]``
   hold, ``ir[1]`` D       MUX2                         19     55             ``ir[1]``
   hold, ``ir[2]`` D       AOI21, NOR2                  56     79, 3          ``ir[2]``
   hold, ``ir[3]`` D       two inverters                56     110, 2         ``ir[3]``
   hold, ``request`` D     MUX2                         56     70             ``request``
   hold, scan link         two inverters                16     207, 2         ``ir[0]``
   hold, scan link         two inverters                23     246, 2         ``ir[1]``
   hold, scan link         two inverters                66     385, 2         ``ir[3]``
   hold, scan link         ``sg13g2_buf_4``             13     418            ``request``
   hold, scan enable       AOI21, NOR2                  16     231, 3         the five SCE pins
   ======================  ===========================  =====  =============  ===============================

22 cells of seven groups are used. 64 buffers, 66 MUX2, 65 AOI21, 65
NOR2, 126 inverters and all 68 NAND2, OAI21 and flops stay free. A scan
link passes buffers and inverters only, as the scan-link check of
``make check-routed`` traces them. Group 16's MUX2 is not used: its A0
input lies under a held Metal2 wire of another net, and the router
shorted the rerouted tie net to it.

The 48 nets that are routed again grow from 1,201 um of routed wire to
an estimated 5,995 um in spanning trees, so the ECO adds about 4.8 mm of
wire, of which the clock trunk takes about 725 um on Metal4 and Metal5.
The other new wires use Metal2 (up) and Metal3 (across), with Metal1 and
Via1 at pins.

11.5 Routing and the net bound
------------------------------

A net that gains or loses a pin is routed again, but for the three
``tck`` leaf nets that lose the five clock pins: their wiring stays as
fixed wiring but for the branches to the five pins, which
``scripts/cut_branches.py`` cuts back to the first point where the leaf
branches or reaches another pin, so that no other TAP flop moves more
than the few picoseconds that the lighter leaves give. Every other net,
the clock nets included, is held as special wiring while the changed
nets are routed, as in release 2.2 (section 9.4). A tie net is routed
again rather than cut, because one Metal1 strap often serves a removed
input and a kept one of the same cell, and the cut script stops on such
a net.

.. table:: Nets whose wiring changes

   ========================================  =====  ==========================================
   Nets                                      Count  Change
   ========================================  =====  ==========================================
   ``_00818_``, trunk, new clock net         3      gains the clock buffer; buffer to repeater;
                                                    repeater to the five clock pins
   request next state and clear              4      inverter, AOI21 and MUX2 in series
   Test-Logic-Reset halves                   2      gain the AOI21's A inputs
   bit 28 next state and new nets            4      NOR2 inputs and the inverter to the flop
   instruction next states and new nets      10     four sources, six nets through the mends
   scan link sources and new links           11     four sources, seven nets through the mends
   ``scan_en`` leaves and new nets           4      two leaves, two nets through the mend
   tie-low nets of the seven groups          10     lose the used cells' inputs
   ``tck`` leaves 2, 7 and 8                 3      branches to the five clock pins cut
   total                                     51
   ========================================  =====  ==========================================

A further hold miss mended with a spare buffer changes the net it
splits, adds one, and changes the buffer's tie net, so the bound allows
two such mends: 51 + 2 x 3 = 57 nets.

11.6 Mask set
-------------

The mask set is read from run 57's routed DEF, whose netlist and views
equal run 55's. ``make eco3-estimate`` cuts the five branches from it:
they lie on Metal1, Via1, Metal2, Via2 and Metal3 (3 nets, 24 pieces).
The rerouted signal and tie nets add and remove Metal1 to Metal3 with
Via1 and Via2, and the clock trunk adds Via3, Metal4, Via4 and Metal5.
The masks to be remade are therefore Metal1, Via1, Metal2, Via2, Metal3,
Via3, Metal4, Via4 and Metal5, and no base layer. TopVia1, TopMetal1,
TopVia2 and TopMetal2 are held by ``[frozen] layers`` in
signoff/dlu_eco3.toml, and ``make eco3-gds-layers`` fails unless the
layers that differ from release 3.0's digests
(runs/release30_gds_layers.txt) are exactly the nine planned ones.

``[frozen]`` keeps ports, pins, pin order, outline, base layers and the
clock tree. Its ``except`` entry names exactly the tree's planned
changes: the five flops, which move from the ``tck`` leaves onto the
falling-edge clock, and the two spare buffers that drive them. The
``clk`` and ``ring_clk`` trees and every other ``tck`` sink stay frozen.

11.7 Timing
-----------

The table gives worst slack by mode and corner from ``make
eco3-estimate``, which times release 3.0's database with the change
applied and the changed nets estimated, beside the same timer on release
3.0. This timer read setup about 0.07 ns worse than sign-off on release
3.0 and hold within a few picoseconds. On the routed ECO it read hold
about 0.05 ns worse than estimated, because the extracted trunk is
slower than the estimate, and the mends were sized on the routed
reading.

.. table:: Worst slack before and after, estimated (ns)

   ========  ======  ===============  ===============  ===============  ===============
   Mode      Corner  Setup, 3.0       Setup, 3.1       Hold, 3.0        Hold, 3.1
   ========  ======  ===============  ===============  ===============  ===============
   func      slow    +0.001           +0.001           +0.338           +0.338
   func      fast    +1.789           +1.789           +0.108           +0.108
   shift     slow    +13.617          +13.323          +0.272           +0.272
   shift     fast    +15.815          +15.728          +0.096           +0.096
   capture   slow    +0.001           +0.001           +0.338           +0.338
   capture   fast    +1.738           +1.738           +0.108           +0.102
   mbist     slow    +0.001           +0.001           +0.338           +0.242
   mbist     fast    +1.789           +1.789           +0.108           +0.069
   ========  ======  ===============  ===============  ===============  ===============

In shift and capture the five flops take ``tck`` through the MUX2, two
buffers and 800 um of wire, later than their old leaf. Without mends,
hold into them from the rising-edge flops of the TAP would miss:

.. table:: Hold into the moved flops, estimated and routed (ns)

   ========================================  ============  ==========  ==========  ==========
   Path                                      Release 3.0   No mend     Mended      Routed
   ========================================  ============  ==========  ==========  ==========
   ``ir_shift[n]`` to ``ir[n]``, D           +0.239        +0.007      +0.127      +0.112
   ``dr[0]`` to ``request``, D               +0.273        +0.080      +0.205      +0.170
   ``ir_shift[3]`` to ``ir[0]``, scan link   +0.184        -0.075      +0.124      above 0.096
   ``dr[21]`` to ``ir[1]``, scan link        +0.209        -0.039      +0.102      +0.054
   ``dr[27]`` to ``ir[3]``, scan link        +0.184        -0.113      +0.238      above 0.096
   ``done_sync`` to ``request``, scan link   +0.191        -0.122      +0.190      above 0.096
   ``scan_en`` to the five SCE pins          +0.292        +0.055      +0.239      above 0.1
   ========================================  ============  ==========  ==========  ==========

The "Routed" column is the flow's timer on the first routed build of
this table (runs/030_release31_eco.rst). Each scan link into a moved flop
passes at most two spare cells, within the two-cell rule of the scan
links. ``ir[1]`` to ``ir[2]`` is a link between two moved flops and
keeps its slack. The ``trst_n`` removal check at the ``tdo`` flop falls
from +0.108 to +0.069 ns at the fast corner in mbist, because the MUX2
now also drives the buffer. ``trst_n`` recovery and removal at the five
moved flops keep more than +0.35 ns.

Setup in capture (``tck`` at 7.518 ns) from the moved flops into the
data register loses the clock's delay, about 0.6 ns at the slow corner,
and keeps more than 1.9 ns. Setup into them gains it. In func and mbist
their paths to and from the rising-edge flops become half-period paths,
worst in capture at every corner. The worst setup of the block, the
interpolator's product, does not pass the change.

11.8 Scan and test
------------------

No flop is added or moved and the chains keep their order, so the chain
view of the hand-off is unchanged. In capture the five flops capture on
the rising edge through the MUX2, with ``test_mode`` at 1. The netlist
scan shift check, the memory BIST run, the reset check and the TAP check
on ports are rerun on the ECO's final netlist as items of ``make
signoff``, and the hand-off views are written and checked again.

11.9 What could go wrong
------------------------

* The cut could remove a branch that another pin needs, or leave one on a
  removed pin. The cut stops where the remaining route branches or
  reaches another pin, and fails when a removed pin still touches the
  net. Sign-off's routing check and the equivalence check with the
  patched synthesis would see an open pin.
* The router might take Metal3 for the trunk's long run. The clock layers
  of the ECO route are Metal4 and Metal5, and sign-off's clocks check
  reads the slew.
* An antenna miss on the trunk cannot take a diode, since no cell may be
  added. It would be mended by a layer change, and sign-off's antenna
  check reads it.
* Estimated wire differs from routed wire. The stage times the routed
  result with the same timer before sign-off, and a miss is mended with
  a spare buffer, a longer route or another group.
* A request loaded on the wrong edge would still pass a slow test. The
  bench counts the grant from the falling edge (Interface Specification,
  section 7.3), and a planted fault that loads on the rising edge must
  fail it.

11.10 Review
------------

Section 11 was reviewed, given only the requirements and this plan,
after the estimate tooling and the connection table were written and
before the first ECO build. Its twelve findings are in the Gapan-DLU
Design Review, section 12, with the test or run that covers each. The
sections above were corrected for them: the net bound counts the cut
leaves (section 11.5), the ``test_mode`` rule and the request cleared
before its grant (section 11.1), ``clock_tree`` kept with the planned
sinks excepted (section 11.6), the reset pins of the moved flops
(section 11.7) and the function of ``_25570_`` (section 11.2). Its
first finding, that the slew table compared unlike trunks, was borne out
by the routed builds, which led to the repeater (section 11.3).

12 Release 3.3: Configuration Handshake across Resets
=====================================================

Release 3.3 mends the configuration handshake between the ring and the
core under a reset of either side (section 1.6), so that the core's
configuration after ``rst_n``, ``ring_rst_n`` or both, at their minimum
lengths and in any cycle, is the one that Interface Specification,
sections 5.4 and 9, gives. It is a new implementation of the patched RTL
on release 3.0's floorplan, scripts and settings, so release 3.1's
metal-only change of the TAP is part of its netlist and the IDCODE's
version becomes 4 (0x4D1A0001). No other function changes.

12.1 Function
-------------

Three faults of releases 1.0 to 3.2 share the handshake's reset states.

.. table:: Handshake faults and their mend

   ================================  ===========================================  ==========================================
   Fault                             Cause                                        Mend
   ================================  ===========================================  ==========================================
   reload after ``rst_n`` takes a    ``rst_n`` cleared the core's acknowledge     the acknowledge is set by ``rst_n``, which
   superseded offer                  and left the ring's offer standing, so the   withdraws the offer in progress, and the
   ..                                core took it after the release, and the      reload's offer starts only after the ring
   ..                                reload was answered while the core was in    has seen it fall after the release
   ..                                reset
   the same offer taken twice        the core's request synchronizer reset to 0,  the request synchronizer resets to 1, so
   ..                                so the acknowledge fell at once after the    the acknowledge falls only on a request
   ..                                release with the request still high          seen low after the release
   ``ring_rst_n`` alone loads the    the ring's acknowledge synchronizer reset    the acknowledge synchronizer resets to 1,
   reset configuration               to 0, so the holding register took the       so the holding register is rewritten only
   ..                                reset value at the first edge inside the     once the core's acknowledge has come
   ..                                reset, while the core could still take       through at 0 after the release
   ================================  ===========================================  ==========================================

The change is five registers' reset values and a parameter of the
synchronizer wrapper (eco/handshake/rtl.patch). Each side's reset now
puts its half of the handshake into the state that withdraws an offer
without a take, so no reset needs a spacing from another or from a take.
The bound on ``s_axis_tready`` after the later release follows the
handshake's longest path: the ring sees the acknowledge, drops the
request, sees the acknowledge fall and offers again, each through a
two-stage synchronizer, and the core then takes the offer and prepares
its start positions in ten cycles.

12.2 Layout
-----------

A functional ECO on release 3.2's layout would have inverted the five
registers' inputs and outputs with spare inverters in a third metal
change on the same database. A new implementation was chosen instead,
because it folds release 3.1's change into the netlist and leaves no
stack of metal changes for a later fix. Its trial, run 65, met every
target with more setup and hold margin than release 3.0. The outline, macros, pins, power grid, spare groups and every
flow setting are release 3.0's (section 10). The patched copy is made in
build/src from the frozen sources, release 3.1's patches and release
3.3's, in that order.

12.3 Results
------------

The table gives the targets of sections 10 and 12 against run 66, ``make
signoff`` from an empty build folder on a clean clone of commit d9747cd,
whose routed DEF equals run 65's.

.. table:: Results of release 3.3

   ===================================  =============================  =============================
   Figure                               Target                         Run 66
   ===================================  =============================  =============================
   setup, slow, 6.666 ns                slack >= 0                     +0.314 ns
   hold, fast                           +0.030 ns                      +0.104 ns
   utilization, routed                  55% to 57%                     56.25%
   core reset, stage2 to farthest pin   2.0 ns                         1.267 ns, 32 buffers, depth 3
   spare groups                         every cell within 222 um       66 groups, farthest 228.5 um
   power, workload, memories counted    72.0 mW                        40.75 mW
   static IR drop                       under 1.6%                     0.60%
   reload after the later release       8 ring_clk and 20 clk cycles   411.3 ns (bench, 923 reloads)
   memory BIST, final netlist           at most 6,000 cycles           5,174 cycles
   ===================================  =============================  =============================

The spare reach misses its target by 6.5 um. The placement stage added
13 groups for reach, and the farthest cell was 219.4 um from a planned
centre, but the groups moved when they were placed on free rows, and the
farthest cell ended 228.5 um from a placed group (the stage's log). The
reach rule does not test the placed groups, and the miss is listed,
since a change of the rule would need a new layout.
