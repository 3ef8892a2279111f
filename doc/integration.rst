.. ============================================================
..  integration.rst   Datasheet for chip integration and test
.. ============================================================

===========================
Gapan-DLU Integration Notes
===========================

The DLU is a hard block of the radar processor, placed between the Doppler
FFT and CFAR block (west) and the tracking DSP (east). Release 2.1 is
delivered as a routed macro of 2,173.92 x 1,451.52 um (3,155,488 um2) that
contains 39,344 placed instances and twelve two-port SRAMs. Its ports and
behaviour are given in the Gapan-DLU Interface Specification, and its
floorplan and budgets in the Gapan-DLU Design Plan. Unless a figure names
another run, the measured figures below come from the whole sign-off run
39 of the run table (runs/runs.rst) on commit 5f2fabb. Release 2.1 has the
function, outline and pins of release 2.0. Release 2.2 is release 2.1
with a change in the metal layers alone: result bit 55 carries
``CONFIG`` and the IDCODE reads version 2. Its figures, and what it
changes for the chip, are in section 16. Release 3.0, the 150 MHz grade,
is in section 17, release 3.1, its metal revision, in section 18,
release 3.2 in section 19, and release 3.3, the current release, in
section 20. Section 14 lists what release 2.1 changed, section 13 what
release 2.0 changed from release 1.1, and section 12 what release 1.1
changed from release 1.0.

The table below lists every release.

.. table:: Releases

   =======  ==========================  ==========  ==============================================
   Release  Layout                      IDCODE      Configuration reload after resets
   =======  ==========================  ==========  ==============================================
   1.0      first implementation        version 1   departs from the Interface Specification,
   ..                                               sections 5.4 and 9
   1.1      functional ECO of 1.0       version 1   departs, as 1.0
   2.0      new implementation          version 1   departs, as 1.0
   2.1      new implementation          version 1   departs, as 1.0
   2.2      metal-only ECO of 2.1       version 2   departs, as 1.0
   3.0      new implementation          version 2   departs, as 1.0
   3.1      metal-only ECO of 3.0       version 3   departs, as 1.0
   3.2      layout of 3.1               version 3   departs, as 1.0
   3.3      new implementation          version 4   as specified
   =======  ==========================  ==========  ==============================================

In releases 1.0 to 3.2 a ``rst_n`` can make the core take a superseded
configuration offer, or the same offer twice so that ``CONFIG`` is
inverted, and a ``ring_rst_n`` alone while an update waits can load the
reset configuration into the core.

1 Outline and Pins
==================

The core is 2,154.72 x 1,436.40 um, with a margin of 9.60 um on the west
and east sides and 7.56 um on the south and north sides to the block edge.
The stream input lies on the west side and the result output on the east
side, both centred on the block's middle channel. The ring, TAP, scan and
test ports lie on the south side under the west part of the block, and
``clk`` and ``rst_n`` at the south end of the block's central spine. The
north side has no pins. Every signal pin is a Metal2 or Metal3 shape at the
block edge. The table of section 1.1 gives each pin's position, and the LEF
abstract holds the same shapes.

1.1 Pin table
-------------

.. include:: pins.rst

2 Clocks
========

The block needs three free-running clocks, each from a source of the chip.
No phase relation between them is assumed in function, and every crossing
is synchronized inside the block. The frequencies in each mode are listed
below.

.. table:: Clock frequencies

   ============  ========  ======  =======  =====================  ==========================
   Clock         Function  Shift   Capture  Source                 Relation in function
   ============  ========  ======  =======  =====================  ==========================
   ``clk``       133 MHz   25 MHz  133 MHz  chip core clock        asynchronous to the others
   ``ring_clk``  20 MHz    25 MHz  133 MHz  configuration master   asynchronous to the others
   ``tck``       20 MHz    25 MHz  133 MHz  chip TAP controller    asynchronous to the others
   ============  ========  ======  =======  =====================  ==========================

The core clock must be running in every mode. ``ring_clk`` must also run
whenever the core leaves reset, because the core takes its configuration
from the ring before it accepts the first packet.

2.1 Clock trees and the memory branch
-------------------------------------

Each clock has its own tree inside the block, from its pin at the south
edge. The core tree runs up the central spine and into the channels between
the memory rows. The SRAM clock pins hang on a branch of their own that
reaches them 0.8 to 1.0 ns ahead of the core registers at the slow corner
(0.85 ns measured). The branch assumes only that ``clk`` arrives at
its pin with the slew that the Liberty model states. It takes read-path
slack and SRAM input hold from the early clock, so it must not be balanced
away at chip level. The insertion delay of each tree at the port registers
is given in the timing views.

2.2 Port budgets
----------------

The budgets below are the share of the clock period that the chip may use
outside the block. They count from the mean clock arrival at the block's port
registers, which the timing views give as the insertion delay. The chip's
flops at the two stream interfaces should be balanced to that arrival.

.. table:: Port budgets by mode

   =================================================  ===============  ===============  ===============  ===============
   Ports                                              func             mbist            capture          shift
   =================================================  ===============  ===============  ===============  ===============
   ``s_axis_*``                                       3.4 ns           3.4 ns           3.4 ns           3.4 ns
   ``m_axis_*``                                       3.8 ns           3.8 ns           3.8 ns           3.8 ns
   ring ports, ``tms``, ``tdi``, ``tdo``, ``trst_n``  20 ns            20 ns            held steady      held steady
   ``scan_*``                                         not used         not used         not used         20 ns
   ``test_mode``                                      0                0                1                1
   =================================================  ===============  ===============  ===============  ===============

Every input is characterized as driven by ``sg13g2_buf_2``, and every output
as driving 20 fF.

3 Resets
========

Each clock domain has its own active-low reset, with the minimum lengths
below (Interface Specification, section 9). ``rst_n`` can be asserted and
released at any time, because it is synchronized inside the block.
``trst_n`` and ``ring_rst_n`` act directly, so the chip must release each
synchronously to its own clock within the 20 ns port budget, for example
from a flop on ``tck`` or ``ring_clk``. Their recovery and removal are timed
in the block's constraints on that assumption.

.. table:: Reset lengths

   ===============  =====================
   Reset            Minimum length
   ===============  =====================
   ``rst_n``        4 ``clk`` cycles
   ``ring_rst_n``   2 ``ring_clk`` cycles
   ``trst_n``       2 ``tck`` cycles
   ===============  =====================

The resets may be asserted and released together or in any order, in any
cycle, and none needs a spacing from another, from a ring write or from
the core's take of a configuration. After ``rst_n`` the input stays closed
until the configuration has been reloaded from the ring, at most
8 ``ring_clk`` periods and 20 ``clk`` cycles after the
later of the ``rst_n`` and ``ring_rst_n`` releases (Interface
Specification, section 5.4). In test mode ``rst_n`` bypasses its
synchronizer and is controlled by the tester.

4 Power
=======

The block has one supply, ``VDD``, and one ground, ``VSS``. The array supply
of the SRAMs is joined to ``VDD`` inside the block. Each rail must be fed on
TopMetal2 at the five taps below, one at the centre of the core and one at
the centre of each quadrant, where the LEF abstract has the supply pins.
Coordinates are in um from the block's lower left corner.

.. table:: Supply taps on TopMetal2

   ==========  ===========  ===========  ===========  ===========
   Tap         VDD x        VDD y        VSS x        VSS y
   ==========  ===========  ===========  ===========  ===========
   centre      1086.960     739.360      1086.960     701.560
   south-west  548.280      361.360      548.280      399.160
   south-east  1625.640     361.360      1625.640     399.160
   north-west  548.280      1117.360     548.280      1079.560
   north-east  1625.640     1117.360     1625.640     1079.560
   ==========  ===========  ===========  ===========  ===========

The supply current below is taken at 1.25 times the heavier of full-rate
unfolding and random-fill scan shift, which is unfolding.

.. table:: Supply figures

   ===========================================  ====================  ===========================
   Figure                                       Value                 Source
   ===========================================  ====================  ===========================
   power, workload window, slow corner          36.1 mW               sign-off power, workload
   power, random-fill scan shift at 25 MHz      12.0 mW               make scan-power
   current per rail at 1.25 times the workload  41.7 mA               at 1.08 V
   static IR drop per rail at workload power    0.52%                 sign-off ir, worst rail
   static IR drop at 1.25 times that power      0.65%                 of the chip's 2% budget
   ===========================================  ====================  ===========================

The workload and drop figures are those of release 2.2 (section 16);
release 2.1's are the same within 0.01 mW. Sign-off's power analysis
alone counts the memories at 0.55 mW, because it takes the probability
of a read or write condition of their Liberty as the product of its
pins' duties, while both enables of a port are one signal. Their reads
and writes counted over the same workload window draw 4.24 mW, so
sign-off's configuration adds the difference, 0.31 mW, to each of the
twelve memories (Gapan-DLU Design Plan, section 9.7), and the figures
above count the memories at 4.27 mW. Without that addition release 2.1
gave 32.3 mW and 0.48% (run 39). The workload window carries input for
19.5 us of its 73.3 us, and at a sustained input rate the memories draw
about 5.2 mW. The chip's power budget should take the block at sign-off's
figure plus 0.96 mW for the memories at sustained input, and nothing
more for them. With the memories at that rate the drop is estimated at
0.53% (``make ir-sustained``).

The workload reads a memory only when its word changes. A memory test run
draws more SRAM current than the workload, at most that of reading all
twelve memories every cycle, at which release 1.1 dropped 0.98% at
80.0 mW. The drop is the block's own, counted from the five taps. The drop of the
chip grid up to the taps adds to it and must come out of the rest of the 2%
budget.

5 Layers, Keep-outs and Halos
=============================

Signal routing uses Metal2 to Metal5 (clock nets Metal3 to Metal5), with
Metal1 inside the cells. The block has its own power straps on Metal5,
TopMetal1 and TopMetal2, so the chip may route over the block only on
TopMetal2 between the block's straps, and must join the block's supply only
at the taps of section 4. The LEF abstract blocks Metal1 to Metal5 over the
whole block and TopMetal1 and TopMetal2 over the straps. No cell is placed
within 5 um of an SRAM inside the block. The block needs no keep-out of its
own at chip level beyond the usual spacing of the pin layers at its edge.

6 Configuration Ring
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

7 TAP
=====

The block has its own IEEE 1149.1 TAP with a 4-bit instruction register
(Interface Specification, section 6). It can be chained in series with other
TAPs from ``tdi`` to ``tdo``. ``tdo`` is driven at all times and is 0
outside Shift-IR and Shift-DR, so a chip that needs a tri-state output must
add it. The IDCODE reads 0x4D1A0001 (version 4) in release 3.3,
0x3D1A0001 (version 3) in releases 3.1 and 3.2, 0x2D1A0001 (version 2) in
releases 2.2 and 3.0, and 0x1D1A0001 (version 1) up to release 2.1, so a
tester can tell the revision. The manufacturer field of the IDCODE is 0 and is replaced by the
chip's own. The value is a constant in the netlist, so it must be given to
the block team before the netlist is handed off.

From release 3.1 the instruction and the run request load on the falling
edge of ``tck`` in Update-IR and Update-DR, and Test-Logic-Reset,
whether reached through ``tms`` or ``trst_n``, sets ``IDCODE`` and clears
the request. Releases 3.1 to 3.3 keep three departures from IEEE 1149.1, each
of which needs a port or a new cell: ``tdo`` is driven 0 outside the
shift states, it changes on the rising edge with ``test_mode`` at 1, and
there is no boundary register. ``test_mode`` clocks the instruction, the
request and ``tdo`` through the TAP's clock select, so a chip test must
change ``test_mode`` with ``trst_n`` low, or from 1 to 0 with ``tck``
high and from 0 to 1 with ``tck`` low, or the change loads them once.

Release 3.0's TAP departs from IEEE 1149.1 in the steps below (Interface
Specification, section 6.3, which gives each with its effect at the
ports). A chip-level test program and the chip's BSDL must allow for
them.

* The run request loads on the rising ``tck`` edge that leaves Update-DR,
  half a period after the standard's falling edge in Update-DR. The
  memory BIST grant counts from that rising edge (section 7.3 of the
  specification).
* The instruction loads on the rising edge that leaves Update-IR, and in
  Test-Logic-Reset reached through ``tms`` it becomes ``IDCODE`` at the
  first rising edge there. Neither shows at the ports, since no
  instruction acts before the next Capture-DR.
* Test-Logic-Reset reached through ``tms`` keeps the run request. A chip
  test that resets the TAPs with ``tms`` alone must write 0 to
  ``MBIST_CTRL`` or pulse ``trst_n``, or a later ``rst_n`` starts a memory
  BIST run with ``s_axis_tready`` at 0 for up to 6,000 cycles.
* ``tdo`` is driven 0 outside Shift-IR and Shift-DR instead of being
  inactive. With ``test_mode`` at 1 it changes on the rising edge of
  ``tck``, half a period later than the standard, so the TAP is read
  there only with a strobe before the next rising edge and not through a
  chain. In a series chain read with ``test_mode`` at 0 neither matters.
* There is no boundary-scan register and no ``SAMPLE/PRELOAD`` or
  ``EXTEST``: every code but ``0001``, ``1000`` and ``1001`` selects the
  1-bit bypass. The chip's own TAP carries the boundary register and
  the chip's BSDL.

For a BSDL or a test program that describes this TAP in a chain: the
instruction length is 4, Capture-IR loads ``0001``, the opcodes are
``IDCODE`` ``0001``, ``MBIST_CTRL`` ``1000`` (1 bit), ``MBIST_STATUS``
``1001`` (13 bits) and ``BYPASS`` ``1111``, and the IDCODE register reads
the value above. These are read from the RTL and the specification; no
BSDL file is part of the hand-off. A BSDL for releases 3.1 to 3.3
differs from one for release 3.0 in the IDCODE's version field alone,
since BSDL does not describe the update edges.

8 Test
======

8.1 Modes and pin settings
--------------------------

The block is tested by full scan in eight chains and by March C- on its
memories. The pin settings of each mode are given below.

.. table:: Test modes

   =========  =============  ===========  =================================  ===============================
   Mode       ``test_mode``  ``scan_en``  Clocks                             Resets
   =========  =============  ===========  =================================  ===============================
   func       0              0            free running, section 2            as section 3
   shift      1              1            one 40 ns waveform on all three    held inactive (1)
   capture    1              0            one domain pulsed per pattern      held inactive (1)
   mbist      0              0            free running, ``clk`` at 133 MHz   ``rst_n`` inactive
   =========  =============  ===========  =================================  ===============================

``test_mode`` at 1 bypasses the core reset synchronizer, clocks the TAP
output register on the rising edge and holds the SRAM enables off.
``scan_en`` at 1 opens every clock gate (from release 2.1; up to release
2.0 ``test_mode`` opened them), so in capture a gated register loads
only where its functional enable is 1. The SRAMs are therefore not covered by scan, but by
the memory test. ``scan_out`` is 0 whenever ``scan_en`` is 0. The ring and
TAP data ports are not timed in shift or capture and must be held steady by
the tester there.

8.2 Chains
----------

The eight chains run from ``scan_in[n]`` to ``scan_out[n]``. Chain 0 holds
the TAP's flops, then the ring's and then core flops, with a lockup latch
at each change of clock. Chains 1 to 7 hold core flops only. The lengths
below were measured by the chain shift simulation on the final netlist of
each release (``make scan-check``, and ``make eco1-scan-check`` of commit
434f00a for release 1.1), and the scan view of section 9 lists every cell
in shift order with its clock and edge.

.. table:: Scan chains

   =====  ===========  ===========  ===========  ===========  ==============
   Chain  Release 1.0  Release 1.1  Release 2.0  Release 2.1  Lockup latches
   =====  ===========  ===========  ===========  ===========  ==============
   0      640          640          543          550          2
   1-2    639          639          542          550          0
   3      639          639          542          549          0
   4-7    639          640          542          549          0
   =====  ===========  ===========  ===========  ===========  ==============

In release 2.1 each chain also holds the spare flops of the groups on its
stretch of the core segment (58 in all, section 15).

8.3 Shift waveform
------------------

The tester shifts at 25 MHz with one waveform on ``clk``, ``ring_clk`` and
``tck``. All three rise together at the start of the 40 ns cycle and fall at
20 ns. The block tolerates a skew of up to 1.0 ns between the three clock
pins, which the shift constraints add to the uncertainty of every path
between two of the clocks. ``scan_in`` changes between 0 and 20 ns after a
rising edge and is taken at the next, and ``scan_out`` is valid 20 ns before
each rising edge. ``scan_in[0]`` counts from ``tck`` and the other scan
ports from ``clk``.

``scan_en`` must change at least 20 ns before the rising edge that must see
it, and ``scan_out`` may be strobed only once ``scan_en`` has been steady for
a whole cycle. The first strobe after capture therefore comes one cycle
after ``scan_en`` rises. ``scan_en`` changes only while every clock is
low, and the first capture pulse follows a whole shift cycle after it
falls. In release 2.1 the delay from the ``scan_en`` pin to the 4,427
scan enable and clock gate test pins is 0.500 ns at the shortest (fast
corner) and 2.496 ns at the longest (slow corner), through a tree of
653 buffers at most 8 deep (release 2.0: 0.808 and 6.031 ns).

8.4 Capture
-----------

Capture runs at 133 MHz with ``scan_en`` at 0, and each pattern captures one
clock domain only. The test program pulses one of ``clk``, ``ring_clk`` and
``tck`` in the capture cycle and holds the other two low. Paths between two
domains are timed without hold in capture, because the three trees are not
balanced against each other, so a capture pulse on two domains at once
could take a value that changes within its hold time. With one domain
pulsed, every crossing path is launched by the last shift edge of its own
domain. Masking the crossing endpoints would serve as well, but needs their
list in the test program.

The SRAMs are disabled in test mode, so the twelve bank capture registers
(``g_bank[*].u_bank.rd_data``, 12 x 32 bits) load the memories' held
output in a capture where their enable ``read_pending`` is 1. The test
program must treat their captured values as unknown. From release 3.2
the hand-off lists these cells in the capture mask (section 19.2).

8.5 Reset order in test
-----------------------

Before the first pattern ``trst_n`` and ``ring_rst_n`` are pulsed for their
minimum length with the clocks running, and ``rst_n`` for 4 ``clk`` cycles,
after which all three are held inactive with ``test_mode`` at 1. A reset
pulsed during a pattern is not supported.

8.6 Memory test
---------------

The SRAMs are tested by March C- in the block, run through the TAP with
``test_mode`` and ``scan_en`` at 0 and every clock running. A run is made as
follows (the BIST description of section 9 gives every TAP state and
register value):

#. Load instruction ``MBIST_CTRL`` (``1000``) and write 1 to its 1-bit data
   register.
#. Load ``MBIST_STATUS`` (``1001``) and read its 13 bits until the done bit
   (bit 0) is 1. The run takes at most 6,000 ``clk`` cycles from its grant,
   which waits for the end of a packet in progress. It took 5,177 cycles on
   the final netlist (``make mbist-check``).
#. Read the fail bits of the twelve memories from bits 12:1, memory m on
   bit m + 1.
#. Write 0 to ``MBIST_CTRL`` before a further run.

The run overwrites the spectrum store. Every stored detection returns a
result with the ``ABORTED`` flag, and the input is closed until the run has
ended (Interface Specification, section 7.3). A ``trst_n`` during a run does
not stop it, and a ``rst_n`` does.

9 Hand-off Views
================

``make handoff`` builds the views below from a clean checkout, release
2.1's into build/handoff from the routed database after the ECO stage,
and release 2.2's into build/eco2/handoff from the database of its
metal-only change. The
parasitics are extracted once with the rules that sign-off uses and scaled
as sign-off scales them (capacitance times 1.12 at the slow corner and 0.88
at the fast one). Each timing view comes from a session of its own with one
mode and one corner, written from the mode's SDC without its driving-cell
lines, so that the port driver is not counted into every arc.
``make check-views`` compares port paths of every view with the flat block
(section 10), and ``make check-abstract`` compares the abstract with the
DEF, the GDS and the supply taps.

.. table:: Hand-off views

   ====================  ==========================================================
   View                  Content
   ====================  ==========================================================
   gds/dlu.gds           full layout, merged with the kit's cell and SRAM layouts
   lef/dlu.lef           outline, signal pins, obstructions on Metal1 to Metal5 and
                         over the TopMetal1 and TopMetal2 straps, supply pins on
                         TopMetal2 at the five taps of each rail
   lib/dlu_MODE_CORNER   timing view for each mode (func, shift, capture, mbist)
                         and corner (slow, typical, fast), with the clock
                         insertion delay at the port registers
   netlist/dlu.v         gate-level Verilog with scan flops, lockup latches and the
                         SRAM instances
   spef/dlu_CORNER       parasitics of the routed block at each corner
   sdc/dlu_MODE          constraints of each mode, with the reason of every
                         exception
   test/dlu_scan_chains  the eight chains in shift order with their ports, and
                         each cell with its type, clock and active edge or level
   test/dlu_bist.rst     TAP instructions and codes, the run and read-out
                         sequence, the run length and the fail bit of each SRAM
   spare_cells.rst       place and orientation of each spare cell group and its
                         flop's scan chain, also as spare_cells.csv, and in
                         release 2.2 the used cells with their nets
   sdf/dlu_CORNER        from release 3.2, delays and timing checks of the final
                         netlist at the slow and fast corners, for simulation of
                         test patterns (section 19)
   test/dlu_capture\_    from release 3.2, the scan cells that can capture an
   mask.txt              unknown, with their chain, place and source (section 19)
   ====================  ==========================================================

10 Estimates and Checks Not Run
===============================

The figures below rest on the SRAMs' abstract or on nominal rules, and are
estimates.

* The SRAMs are black boxes in DRC and LVS: their layout is the kit's and
  was not checked, and only their pins are compared.
* Density rules were not run, and the block has no metal fill.
* The kit's extraction rules are nominal only. Sign-off and the timing
  views take the maximum and minimum RC as the nominal capacitance times
  1.12 and 0.88.
* The SRAM power in the workload figure comes from the kit's Liberty
  view, whose read and write energies sign-off weighs by the product of
  the enable pins' duties, which undercounts them (section 4). The static
  drop inside each SRAM is not analysed (only its supply pins are fed).
* The timing views agree with the flat block within 10 ps on the 144
  port paths that ``make check-views`` compares. The views cannot carry
  every exception. A ``set_max_delay -ignore_clock_latency`` from a port
  (``rst_n``, ``scan_in`` outside shift, ring ports in test modes)
  becomes a setup arc that already counts the clock insertion, so the
  chip would give such a port up to 1.4 ns (slow corner) more than the
  block allows. A
  ``set_max_delay -to`` an output is dropped, so ``tdo`` in test modes is
  timed 0.7 ns tighter than in the block. Case analysis is fixed when a
  view is written, so each mode needs its own view. The tables are
  written without the constraints' derates, so the chip must apply its
  5% late and early derate to the block instance as well.

11 Known Limits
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

12 Release 1.1
==============

Release 1.1 adds the result ``sequence`` in bits 63:60 of the result beat
(Interface Specification, section 4), where release 1.0 gives 0. It was
made as a functional ECO on the routed layout of release 1.0, and the
whole sign-off run 21 (commit 434f00a) signs off both. The changes seen
by the chip are listed below.

The make targets and build folders named in the table are those of
commit 434f00a, from which release 1.1 is rebuilt (section 13).

.. table:: Changes from release 1.0 to 1.1

   ======================  ======================================================
   Item                    Release 1.1
   ======================  ======================================================
   ports and pin shapes    unchanged, ``make eco1-compare-abstract`` compares the
                           LEF with release 1.0's pin by pin
   outline and abstract    unchanged (2,270.40 x 1,515.78 um), supply pins at the
                           same taps
   port timing             unchanged within the views' 10 ps comparison, since the
                           output register of ``m_axis_tdata`` is the release's
   timing views, SPEF      renewed from the ECO layout (build/eco1/handoff)
   netlist, GDS            renewed, 43 cells added and 16 removed, nothing moved
   scan chains             chains 4 to 7 hold 640 flops, chain order otherwise
                           unchanged (scan view renewed)
   memory BIST             unchanged, 5,177 cycles on the ECO netlist
   power and drop          80.05 mW at the workload, 0.98% static drop per rail
   ======================  ======================================================

A design that checks ``sequence`` must take the first beat after a core
reset as 0, and must not expect the count to restart after a ring or TAP
reset or a memory test run. Tests written for release 1.0 that compare
whole result beats must mask bits 63:60.

13 Release 2.0
==============

Release 2.0 is implemented again from the RTL, with the function of
release 1.1 (the result sequence number is part of ``dlu_result``), and
gives the setup slack of release 1.1 back as area and power (Gapan-DLU
Design Plan, section 7). Ports, formats, port budgets and the test
scheme are those of release 1.1. The changes seen by the chip are listed
below, with the figures of the whole sign-off run 31 (commit b30e2c1).

.. table:: Changes from release 1.1 to 2.0

   ======================  ======================================================
   Item                    Release 2.0
   ======================  ======================================================
   outline                 2,173.92 x 1,451.52 um (3,155,488 um2), core
                           2,154.72 x 1,436.40 um, same margins
   pin positions           moved with the outline, on the same sides and layers
                           (section 1.1)
   supply taps             moved to the centres of the new core and its quadrants
                           (section 4)
   abstract                renewed, ``make check-abstract`` passes against the
                           DEF, the GDS and the taps
   scan chains             chain 0 holds 543 flops and chains 1 to 7 hold 542, with
                           the same 2 lockup latches (scan view renewed)
   power and drop          31.6 mW at the workload, 0.48% static drop on the worst
                           rail, random-fill shift 12.0 mW
   result latency          536 cycles with the block idle (538 in release 1.1),
                           interval 514 cycles as before
   memory BIST             unchanged, 5,177 cycles on the final netlist
   timing views            renewed, within 10 ps of the block on every compared
                           port path (section 10)
   netlist, GDS, SPEF      renewed, 38,948 placed instances (49,284 in 1.1)
   ======================  ======================================================

Run 31 gave SIGNOFF PASS, and every check that ``make signoff`` adds
passed. The release run 32 on the same build also gave SIGNOFF PASS
(runs/021_release2_signoff.rst).

Releases 1.0 and 1.1 are rebuilt from commit 434f00a in a fresh clone in a
folder of its own, with a build folder of their own::

    git clone <repo> dlu-1.1 && cd dlu-1.1 && git checkout 434f00a
    mkdir -p /var/cache/dlu-1.1 && ln -s /var/cache/dlu-1.1 build
    make signoff THREADS=8

That rebuild was not run again for release 2.0.

14 Release 2.1
==============

Release 2.1 implements release 2.0's function again on release 2.0's
outline, pins and supply taps, with spare cells for changes in the metal
layers alone (Gapan-DLU Design Plan, section 8). The changes seen by the
chip are listed below, with the figures of the whole sign-off run 39.

.. table:: Changes from release 2.0 to 2.1

   ======================  ======================================================
   Item                    Release 2.1
   ======================  ======================================================
   outline, pins, taps     unchanged: 2,173.92 x 1,451.52 um, every pin at its
                           release 2.0 layer and place, the same five taps a rail
   abstract                same size and pins; ``make check-abstract`` passes
   clock gates in test     test enable on ``scan_en`` in place of ``test_mode``:
                           open in shift, on their functional enables in capture
                           (section 8.1)
   scan chains             chains 0 to 2 hold 550 flops and chains 3 to 7 hold
                           549, with 58 spare flops and the same 2 lockup latches
                           (scan view renewed)
   ``scan_en`` tree        653 buffers, at most 8 deep, 0.500 to 2.496 ns from
                           the pin (section 8.3)
   spare cells             58 groups with a table in the hand-off (section 15)
   macro power             sign-off 0.55 mW, counted 4.24 mW in the workload
                           window, 5.2 mW sustained (section 4)
   netlist, GDS, SPEF,     renewed
   timing views
   ======================  ======================================================

Release 2.0 is rebuilt from commit b30e2c1 in a fresh clone in a folder
of its own, with a build folder of its own::

    git clone <repo> dlu-2.0 && cd dlu-2.0 && git checkout b30e2c1
    mkdir -p /var/cache/dlu-2.0 && ln -s /var/cache/dlu-2.0 build
    make signoff THREADS=8 && make handoff THREADS=8

That rebuild was not run again for release 2.1.

15 Spare Cells and Metal-only Changes
=====================================

The core holds 58 groups of spare cells, each on one row and fixed in
place. A group contains two inverters, a NAND2, a NOR2, an AOI21, an
OAI21, a MUX2, a buffer of drive 4 and a scan flop with reset
(``sg13g2_sdfrbpq_1``), with two tie-low cells that hold the gates'
inputs and a tie-high cell that holds the flop's data and reset. Gate
outputs are open. The flop is clocked by the core clock tree, takes its
scan enable from the ``scan_en`` tree and is stitched into a chain.
Instance names are ``spare_<group>_<cell>``. The hand-off table
spare_cells.rst (and .csv) gives each group's place, orientation and
cells, and the chain and position of its flop. No point of the
standard-cell area lies farther than 200 um from a group.

A change in the metal layers alone is made on the routed database as
follows.

#. Choose the nearest group with the cells the change needs, from the
   spare cell table.
#. Disconnect the inputs that the change uses from the group's tie nets,
   and connect them and the gate outputs to the changed nets. A spare
   flop's data input leaves the tie-high net; its reset stays there
   unless the change needs the core reset. Its output already drives the
   next flop's scan input, which stays connected.
#. Remove the wires of every net whose pins changed, route those nets
   again incrementally with every other wire kept, and run fill and
   the sign-off checks. Sign-off's ``[frozen]`` check with
   ``keep = ["base_layers"]`` against the released database shows that
   the cells and their places are unchanged.
#. A change that uses a spare flop changes the scan view: the flop's
   position in its chain stays, but the test program must treat its
   captured value as new logic.

Release 2.2 made such a change by script (``make eco2``): a short table
of connections (eco/config_bit/connections.tcl) names the release pins
that move and the spare cells that the change takes, each from the
nearest group with that cell free. The changed nets are routed in a
session where every other net's wires are held as special wiring, so
that no other net is touched, and their wiring is spliced into the
patched database. Seven cells of six groups were used (section 16).

16 Release 2.2
==============

Release 2.2 is release 2.1 with a change in the metal layers alone
(Gapan-DLU Design Plan, section 9). Result bit 55 carries ``CONFIG``, the
configuration copy of the result's detection, and the IDCODE reads
0x2D1A0001 (Interface Specification, sections 4 and 6.1). No cell was
added, removed, moved or resized, and only wires and vias changed. The
changes seen by the chip are listed below.

.. table:: Changes from release 2.1 to 2.2

   ======================  ======================================================
   Item                    Release 2.2
   ======================  ======================================================
   result bit 55           ``CONFIG``: 1 for the first configuration after a core
                           reset, inverted by each later one that the core takes
   IDCODE                  0x2D1A0001 (version 2)
   masks                   Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4
                           change; every base layer and Via4, Metal5, TopVia1,
                           TopMetal1, TopVia2 and TopMetal2 are unchanged
                           (``make eco2-gds-layers``)
   outline, pins, taps     unchanged; the LEF abstract equals release 2.1's
   scan chains             unchanged, the chain view equals release 2.1's
   spare cells             4 MUX2, 1 buffer, 1 AOI21 and 1 inverter of groups 13,
                           16, 46, 53, 54 and 55 used (spare_cells.rst)
   timing                  setup +0.181 ns and hold +0.024 ns, as release 2.1;
                           views renewed, within 10 ps of the block
   power and drop          36.1 mW at the workload, memories counted, 0.52%
   netlist, GDS, SPEF,     renewed
   timing views
   ======================  ======================================================

A design that reads ``CONFIG`` must compare it only between results with
no core reset between them, since the bit restarts at 1 there, as
``sequence`` restarts at 0. Tests written for release 2.1 that compare
whole result beats must mask bit 55.

Release 2.1 is rebuilt by ``make`` on any commit of release 2.2, since
its RTL, testbench and flow are unchanged, and its GDS must equal the
layer digests in runs/release21_gds_layers.txt, which the ECO checks
before it starts.

17 Release 3.0 (150 MHz grade)
==============================

Release 3.0 is release 2.2's function with the core clock at 6.666 ns
(150 MHz) in the functional, capture and memory test modes. It is signed
off by run 55, ``make signoff`` from an empty build folder on a clean
clone of commit c2c27a4, with SIGNOFF PASS for ``dlu`` (every goal met,
every planted fault caught) and all 16 items of ``make signoff`` passed,
and by run 56, the release run on the same build
(runs/029_release30_signoff.rst). The RTL is frozen at 24787b4, and the
routed layout is byte-equal to run 50's, so the figures below are run
55's and equal run 50's, but for the power at sustained input, which
``make ir-sustained`` gave on run 50's build.

The views of the hand-off are those that run 55 wrote into
build/handoff, and ``make check-views``, an item of ``make signoff``,
passed on them. Each is listed with its sha256 digest. The GDS and the
SPEF files carry the date of writing, so a rebuild from c2c27a4 gives
other digests for those four files alone; the GDS then differs only in
the time stamps of its headers, and the SPEF files in their ``*DATE``
line. The func and mbist SDC are the same file, as both modes hold
``test_mode`` and ``scan_en`` at 0 and their constraints are the same.

.. table:: Hand-off views of release 3.0, run 55 (sha256)

   ===================================  ================================================================
   File                                 sha256
   ===================================  ================================================================
   gds/dlu.gds                          3b8678ef46430d99d800271ca7589ce82671d5d72993eb502958900831537c26
   lef/dlu.lef                          356b9a723310540ecbd60638d0f52d8484d0b86963fc0d75a4f4d7c5f672088a
   netlist/dlu.v                        6018fa9698d339b72be43b939f591c831abd4d7306f59cb6d0e27ded638b2e2f
   lib/dlu_func_slow_1p08V_125C.lib     2cbe661238609b87dbc67798fcc634df0329d370c33d1eb18450d3b09935a4be
   lib/dlu_func_typ_1p20V_25C.lib       1de4f0f32669a0b4e2bc2e3f9e33f3532c4785ad6f2f7083b19df37f4132646a
   lib/dlu_func_fast_1p32V_m40C.lib     cd0f007cb4bb43b77a1ee7ea075a588d416a40e149e607af2ac445abb9d82078
   lib/dlu_shift_slow_1p08V_125C.lib    b54b7298fffc12de28768a687e99fabff0d0ec66c066281736f411ad914ba764
   lib/dlu_shift_typ_1p20V_25C.lib      6f04cde93aa1572d57c8fccd0cf9cc19cbc33e2d74a5cf84d3fa22c187ceafaf
   lib/dlu_shift_fast_1p32V_m40C.lib    6932fc6fae013f345cc484b859118b5fef0d2bbb96146bd1e565f74c324cb991
   lib/dlu_capture_slow_1p08V_125C.lib  78194ab1d36fd3e3a76701dcfeec5a0feb4a71f373209ddb083e3fb748469202
   lib/dlu_capture_typ_1p20V_25C.lib    3e4045ceecb370a1260692a2cec0cd0578e4cc7be9230f3e581360aca2b4845a
   lib/dlu_capture_fast_1p32V_m40C.lib  477fbd3f2aa7d74a6d3e645c52fb0e8befaa3848e85ce7e403717804f8948c3b
   lib/dlu_mbist_slow_1p08V_125C.lib    50a31b3f52c3e487c584b4eb385491f7061c2c1dc9a19ad107cd24e182e86b6b
   lib/dlu_mbist_typ_1p20V_25C.lib      4f757d361fecea16d0a7cc85ef73e82d93a1b0d08dca57cb58339f5083e43c1a
   lib/dlu_mbist_fast_1p32V_m40C.lib    d8ef5440095a318318e276bd4ae88955a6c8a8fa826f059d10b27e18f8e307c0
   spef/dlu_slow_1p08V_125C.spef        dd96efdda8fa620311148b34c5216b6d2274d586933494a332bf05cc04c47e38
   spef/dlu_typ_1p20V_25C.spef          38c50499b9860607845285a51741c6211e8ffc9e94e43ebf802229b20921ca79
   spef/dlu_fast_1p32V_m40C.spef        01fef148e0731dbc286d6f53e9806e144f6c600f17bf457b1091c11ef458cdb1
   sdc/dlu_func.sdc                     5e4662d87a8df79bc4a16bb650aafa7e5d050748231a45f3eb7483de1ed640e1
   sdc/dlu_shift.sdc                    750396bcc4383e296f6b77a2a0e2645aabffc2f28e642fa8885f471f09c9dd2b
   sdc/dlu_capture.sdc                  ae881b5a220ee72cfdb2f8a86441116f7c68d279e365d6a36bbf634eb99ae21b
   sdc/dlu_mbist.sdc                    5e4662d87a8df79bc4a16bb650aafa7e5d050748231a45f3eb7483de1ed640e1
   test/dlu_scan_chains.txt             9ebd0abbc52825de1160438b69c5c489c8218ddf41918e6879d0baba6f367c34
   test/dlu_bist.rst                    2cd25e33348d46ed6f0738a1e78265409e05eaf3e34b03916cbd48924dfb7a6c
   spare_cells.rst                      a6040d727e6b9a094154fd3eb848627c4fb9f46d034678dd8159437ff18ecd64
   spare_cells.csv                      f673ebed92b89910c4ac67d4ebd2d85834083786ddcc8f9c88660aaeb009502e
   doc/pins.rst (pin table)             79622e39c7ec4eb7b7fedc4bc2e284001e97916ad44b1120fb742ab3f5f4f5dc
   ===================================  ================================================================

The pin table is the committed doc/pins.rst, which scripts/pin_table.py
gave again byte for byte from run 55's routed DEF. The digests were
taken with ``sha256sum`` on run 55's build folder.

A chip-level test that starts memory BIST through the TAP can take the
grant's timing from the Interface Specification, section 7.3: the
request is updated at the rising ``tck`` edge that leaves Update-DR, and
the grant comes at the next packet boundary, two ``clk`` cycles after the
synchronizer's second stage rises at the earliest. ``s_axis_tready`` can
still take a header in those two cycles. Section 7 lists the TAP's
departures from IEEE 1149.1, which a chip-level test and the chip's BSDL
must allow for, and ``make tap-check`` simulates them on the RTL.

.. table:: What changes for the chip from release 2.2 to release 3.0

   ======================  ==============================================================
   Item                    Release 3.0 (run 55)
   ======================  ==============================================================
   core clock              6.666 ns in func, capture and mbist. ``ring_clk`` and ``tck``
                           run at 50 ns in func and mbist and at 7.518 ns in capture, and
                           every clock at 40 ns in shift.
   capture procedures      The core domain is pulsed at 6.666 ns in capture procedures of
                           its own, and ``ring_clk`` and ``tck`` at 7.518 ns in others.
                           Captures across the domains are not used (plan, section 10.7).
   port budgets            Unchanged in ns (3.4 ns west, 3.8 ns east), so the block's
                           share is 3.266 ns west and 2.866 ns east.
   outline                 Die 2,196.48 x 1,466.64 um (3,221,445 um2), core 2,177.28 x
                           1,451.52 um at 9.60 / 7.56 um margins.
   pins                    Same sides, layers and order (doc/pins.rst). West and east
                           pins 9.66 um higher, centred on the middle channel, east pins
                           on the new east edge (+22.56 um), ``clk`` and ``rst_n`` 12.00
                           um east.
   supply taps             TopMetal2: VDD (1,098.24, 739.36), (553.92, 361.36),
                           (1,642.56, 361.36), (553.92, 1,117.36), (1,642.56, 1,117.36)
                           um. VSS 37.80 um below the centre tap and the two lower ones,
                           above the two upper ones.
   latency                 536 cycles from the last input beat (3.573 us, against 4.030
                           us at 7.518 ns), detection interval 514 cycles, unchanged in
                           cycles.
   chains                  8 chains of 550 to 551 flops with 68 spare flops and the same
                           2 lockup latches.
   spare cells             68 groups, each cell of the layout within 222 um of one, with
                           a table in the hand-off.
   ``scan_en`` tree        658 buffers, 7 levels, 0.969 to 2.476 ns from the pin at the
                           slow corner.
   power                   40.18 mW at the workload with the memories counted (4.82 mW,
                           0.35 mW added to each), drop 0.59%. The chip budget adds 1.03
                           mW for the memories at sustained input (5.85 mW). With the
                           memories at that rate sign-off's analysis gives 41.26 mW and a
                           drop of 0.60% (make ir-sustained).
   result bit 55, IDCODE   ``CONFIG`` and 0x2D1A0001, as in release 2.2.
   ======================  ==============================================================

18 Release 3.1 (metal revision of 3.0)
======================================

Release 3.1 is release 3.0 with the TAP's update stages and
Test-Logic-Reset brought to IEEE 1149.1, changed in the metal layers
alone. It is signed off by run 60, ``make signoff`` from an empty build
folder on a clean clone of commit 0adc72a, which rebuilt release 3.0
(shown equal to run 55 by the digests of section 17 and of runs/) and
gave SIGNOFF PASS for ``dlu`` and ``dlu_eco3`` with all 38 items passed,
and by run 61, the release run of ``dlu_eco3`` on the same build
(runs/030_release31_eco.rst). Its figures are run 60's.

.. table:: What changes for the chip from release 3.0 to release 3.1

   ======================  ==============================================================
   Item                    Release 3.1 (run 60)
   ======================  ==============================================================
   TAP update edges        The instruction loads on the falling ``tck`` edge in
                           Update-IR and the run request on the falling edge in
                           Update-DR. The memory BIST grant counts from that falling
                           edge (Interface Specification, section 7.3).
   Test-Logic-Reset        Through ``tms`` or ``trst_n`` it sets ``IDCODE`` and clears
                           the run request. A TAP reset with ``tms`` alone no longer
                           leaves a request for a later ``rst_n``. A run in progress
                           goes on, and its status can be read afterwards.
   ``test_mode`` changes   With ``trst_n`` low, or 1 to 0 with ``tck`` high and 0 to 1
                           with ``tck`` low (section 7).
   IDCODE                  0x3D1A0001, version 3.
   masks                   Metal1 to Metal5 and Via1 to Via4 are new. The base layers,
                           TopVia1, TopMetal1, TopVia2 and TopMetal2 are release 3.0's.
   cells                   None added, removed, moved or resized. 22 spare cells of
                           seven groups are used; the hand-off's spare table marks
                           them.
   timing                  Setup +0.073 ns as release 3.0; hold +0.058 ns (shift and
                           capture, fast), against +0.097 ns.
   power and drop          40.19 mW at the workload, drop 0.59%.
   views                   The LEF, pins, outline and chain view are release 3.0's.
                           Liberty, netlist, SPEF and SDC are new.
   ======================  ==============================================================

The views of the hand-off are those that run 60 wrote into
build/eco3/handoff, beside release 3.0's in build/handoff, and ``make
eco3-check-views``, an item of ``make signoff``, passed on them. The LEF
is byte-equal to release 3.0's (``make eco3-compare-abstract``), and the
chain view equals release 3.0's below its header, which names the files
it was written from (``make eco3-compare-scan-view``). The GDS and SPEF
files carry the date of writing. The digests were taken with
``sha256sum`` on run 60's build folder.

.. table:: Hand-off views of release 3.1, run 60 (sha256)

   ===================================  ================================================================
   File                                 sha256
   ===================================  ================================================================
   gds/dlu.gds                          25bb06e35d5da0b7fe72b1de5edc6875a6bc16fbd0aaf34fc1aafd3006fd2a42
   lef/dlu.lef                          356b9a723310540ecbd60638d0f52d8484d0b86963fc0d75a4f4d7c5f672088a
   lib/dlu_capture_fast_1p32V_m40C.lib  292d20d7dd24391ec5c431ab66b7f7186e7b2215919f9030ae1d15bab492996d
   lib/dlu_capture_slow_1p08V_125C.lib  929ba7fa299151d118e74df208700789126b0844eede9050abc5cf4ec878a608
   lib/dlu_capture_typ_1p20V_25C.lib    2363e1e55b4a4e7c2d005dad1ad90e3668d3130a327e7530dc1501353dadca4d
   lib/dlu_func_fast_1p32V_m40C.lib     1611fd94eea3e9d8d6486637ca4fe6a77c20146c56f52bdc38c5b3c2fd09c2f3
   lib/dlu_func_slow_1p08V_125C.lib     3e7948714b5fa2aef15c5a19f5d97184d6273bf10192a9737a350e25e97a85c6
   lib/dlu_func_typ_1p20V_25C.lib       56628f58d2c4f104b3ad36477c18282fd8af8061be8ce2b35da50f7e4f2b729f
   lib/dlu_mbist_fast_1p32V_m40C.lib    5b1f152d955a202b47564a057dd9fdca99e2c77c09fbfba7a9a17d654a0e21db
   lib/dlu_mbist_slow_1p08V_125C.lib    0133751c0543fd5ec7b2f5fcf7120cf699fb2b3bfaef99be1c2c8ceae6bb5471
   lib/dlu_mbist_typ_1p20V_25C.lib      e0ccd41463f732a053f92dd667a06ee60a2e97ca65037022c1c826986fa7fffd
   lib/dlu_shift_fast_1p32V_m40C.lib    f5b8d33e67adb3659bf54a076b876024107b135566982844e071726a3da26898
   lib/dlu_shift_slow_1p08V_125C.lib    97ba73a604a62bc2dc7197dabbdf3c5d125ccac6db993f52c70d71717364be8c
   lib/dlu_shift_typ_1p20V_25C.lib      c6f05c359009462f31449a1c68839a5ba657b30f654658e8173975149fa29487
   netlist/dlu.v                        62027bb3cac9752e0b6ee744ee64d1cf7c4d141d887c7c7886ab4eff73c5045f
   sdc/dlu_capture.sdc                  1df93c8f5ef337c558198fc5f75f3f737771b3fcd0a38f039dbb942706174630
   sdc/dlu_func.sdc                     7385282a9e20bf683ec8fccb16e1b97cc2892c7a3c99f6748c3cd3051af4f281
   sdc/dlu_mbist.sdc                    7385282a9e20bf683ec8fccb16e1b97cc2892c7a3c99f6748c3cd3051af4f281
   sdc/dlu_shift.sdc                    6b7be8c387906b16e5b7708f24ae414ead1428dc987cff499b40145753ee1954
   spare_cells.csv                      3b5141eb2de096f12da84e45d89fc7a229ebbe833c7ed13f3ff1e36d3cac3746
   spare_cells.rst                      5f8deb7962cda954722ea3314a45a26c40ee50b0cc29d42d0d9e2d2d447980d5
   spef/dlu_fast_1p32V_m40C.spef        ed280bb14d386c6b5b0ce6a07b7ab666432b4b614b585288daba383aae193243
   spef/dlu_slow_1p08V_125C.spef        89e00d7f1b4549aacb107db65ea94773f2cbbe99e4e7af83d4b1df5689a30225
   spef/dlu_typ_1p20V_25C.spef          c6ebfab2a8e0536e9bdc1567e664c9c3d2bc063fde328a8051cf94ae278c2c0a
   test/dlu_bist.rst                    999ee2794200cd9783e5463390d145194721a630f235ca9ceecedffaa944c49f
   test/dlu_scan_chains.txt             51108cc22e7ddbcc08e5725b5294674ff45aa58d169509170769ca4edffc71ac
   ===================================  ================================================================

A BSDL for release 3.1 gives the IDCODE above. The memory BIST
description of the hand-off gives the sequence of release 3.0, which
still starts a run on release 3.1, and the run's length on release
3.1's netlist (5,174 cycles).

19 Release 3.2 (test hand-off of 3.1)
=====================================

Release 3.2 is release 3.1's layout, unchanged, with a mended testbench
and a complete test hand-off: SDF timing views for pattern simulation
and the list of scan cells that can capture an unknown. No cell, wire,
pin or constraint differs from release 3.1, and the chip integrates it
as release 3.1 (section 18). It is signed off by run 63, ``make
signoff`` from an empty build folder on a clean clone of commit
6c0f542, which gave SIGNOFF PASS for ``dlu`` and ``dlu_eco3`` with all
42 items passed, and by run 64, the release run of ``dlu_eco3`` on the
same build (runs/031_release32_test.rst).

19.1 Views
----------

The views of release 3.2 are release 3.1's, which run 63 wrote into
build/eco3/handoff, with the two SDF files and the capture mask added.
The undated views of release 3.1 equal the digests of section 18 (``make
eco3-release31-views``), the SPEF files equal release 3.1's below their
date line (runs/release31_spef.sha256), and the GDS equals release 3.1's
layer by layer (runs/release31_gds_layers.txt, ``make
eco3-release31-layout``), as does the routed DEF
(runs/release31_def.sha256). The GDS and SPEF files carry the date of
writing. The SDF files carry none, so their digests hold from build to
build. The digests below were taken with ``sha256sum`` on run 63's build
folder, where ``make eco3-check-views`` passed on them. An ECO build of
commit e54ad08, whose sources and scripts are those of 6c0f542, in
another build folder gave the same digest for every file but the GDS
and SPEF files.

.. table:: Hand-off views of release 3.2, run 63 (sha256)

   ===================================  ================================================================
   File                                 sha256
   ===================================  ================================================================
   gds/dlu.gds                          778834ff86ebf20b9d6b08bb2012e6cfa3144925eb2c026e7f025b971618e564
   lef/dlu.lef                          356b9a723310540ecbd60638d0f52d8484d0b86963fc0d75a4f4d7c5f672088a
   lib/dlu_capture_fast_1p32V_m40C.lib  292d20d7dd24391ec5c431ab66b7f7186e7b2215919f9030ae1d15bab492996d
   lib/dlu_capture_slow_1p08V_125C.lib  929ba7fa299151d118e74df208700789126b0844eede9050abc5cf4ec878a608
   lib/dlu_capture_typ_1p20V_25C.lib    2363e1e55b4a4e7c2d005dad1ad90e3668d3130a327e7530dc1501353dadca4d
   lib/dlu_func_fast_1p32V_m40C.lib     1611fd94eea3e9d8d6486637ca4fe6a77c20146c56f52bdc38c5b3c2fd09c2f3
   lib/dlu_func_slow_1p08V_125C.lib     3e7948714b5fa2aef15c5a19f5d97184d6273bf10192a9737a350e25e97a85c6
   lib/dlu_func_typ_1p20V_25C.lib       56628f58d2c4f104b3ad36477c18282fd8af8061be8ce2b35da50f7e4f2b729f
   lib/dlu_mbist_fast_1p32V_m40C.lib    5b1f152d955a202b47564a057dd9fdca99e2c77c09fbfba7a9a17d654a0e21db
   lib/dlu_mbist_slow_1p08V_125C.lib    0133751c0543fd5ec7b2f5fcf7120cf699fb2b3bfaef99be1c2c8ceae6bb5471
   lib/dlu_mbist_typ_1p20V_25C.lib      e0ccd41463f732a053f92dd667a06ee60a2e97ca65037022c1c826986fa7fffd
   lib/dlu_shift_fast_1p32V_m40C.lib    f5b8d33e67adb3659bf54a076b876024107b135566982844e071726a3da26898
   lib/dlu_shift_slow_1p08V_125C.lib    97ba73a604a62bc2dc7197dabbdf3c5d125ccac6db993f52c70d71717364be8c
   lib/dlu_shift_typ_1p20V_25C.lib      c6f05c359009462f31449a1c68839a5ba657b30f654658e8173975149fa29487
   netlist/dlu.v                        62027bb3cac9752e0b6ee744ee64d1cf7c4d141d887c7c7886ab4eff73c5045f
   sdc/dlu_capture.sdc                  1df93c8f5ef337c558198fc5f75f3f737771b3fcd0a38f039dbb942706174630
   sdc/dlu_func.sdc                     7385282a9e20bf683ec8fccb16e1b97cc2892c7a3c99f6748c3cd3051af4f281
   sdc/dlu_mbist.sdc                    7385282a9e20bf683ec8fccb16e1b97cc2892c7a3c99f6748c3cd3051af4f281
   sdc/dlu_shift.sdc                    6b7be8c387906b16e5b7708f24ae414ead1428dc987cff499b40145753ee1954
   sdf/dlu_fast_1p32V_m40C.sdf          a90bb128ac15cabbd0c205eac28f288dbf7de2b53312abf4dcec85b74ee38b7d
   sdf/dlu_slow_1p08V_125C.sdf          3ddaaae06642114fc17630d6dca563dbd7a4d2855fc848170d71fd63ba551320
   spare_cells.csv                      3b5141eb2de096f12da84e45d89fc7a229ebbe833c7ed13f3ff1e36d3cac3746
   spare_cells.rst                      5f8deb7962cda954722ea3314a45a26c40ee50b0cc29d42d0d9e2d2d447980d5
   spef/dlu_fast_1p32V_m40C.spef        7dc21ac850d6a3629f12b2d9757dc7ebbdd2417a1b918cd77988d7ffbadac635
   spef/dlu_slow_1p08V_125C.spef        e73572eb314e669e15cd3b44b5959c343d9bee97e04e84737e344d4db8d35a92
   spef/dlu_typ_1p20V_25C.spef          3f3d5143cd2242d0856e6373035f22b616e44cfc57d546587cfca7f3c543a100
   test/dlu_bist.rst                    999ee2794200cd9783e5463390d145194721a630f235ca9ceecedffaa944c49f
   test/dlu_capture_mask.txt            fec0f124f15520ae6f68842f55f64e535b0fc5829aa889e51e67678a9276ccd7
   test/dlu_scan_chains.txt             51108cc22e7ddbcc08e5725b5294674ff45aa58d169509170769ca4edffc71ac
   ===================================  ================================================================

Each SDF file is written in a session of its own from the routed
database and the hand-off SPEF of its corner, with the shift mode's
constraints but ``test_mode`` and ``scan_en`` left free, because case
analysis would leave out the arcs of the unselected multiplexer inputs.
The minimum and maximum values of each file are equal. Arcs that the
timer does not time, from the flops' reset pins and from tie cells'
constant outputs (5,871 in all), are written with a delay of 0.

19.2 Test program
-----------------

Every pattern is a load of all eight chains, a capture procedure of one
clock domain and an unload, which shifts in the next pattern's load.
Throughout the test, ``test_mode`` is 1 and ``rst_n``, ``ring_rst_n``
and ``trst_n`` are held at 1 after the reset order of section 8.5. The
tester holds the other inputs steady; the pattern simulation of run
63 held them at the values below.

.. table:: Inputs held in shift and capture

   ======================================================  =====
   Input                                                   Value
   ======================================================  =====
   ``tms``                                                 1
   ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``   0
   ``m_axis_tready``, ``ring_en``, ``ring_si``, ``tdi``    0
   ======================================================  =====

Shift is as section 8.3: a 40 ns cycle on all three clocks, rising at
its start and falling at 20 ns, with up to 1.0 ns of skew between the
clock pins. ``scan_in`` changes with every clock low, and ``scan_out``
is strobed before the next rising edge.

A capture procedure is one cycle of its domain's capture waveform: one
pulse of that clock, high for half of the capture period, while the
other two clocks stay low. ``scan_en`` falls with every clock low at
least one shift cycle before the pulse, and rises after the pulse with
every clock low, at least one shift cycle before the first unload
strobe.

.. table:: Capture procedures

   ============  ===========  ===============
   Clock pulsed  Period (ns)  Pulse high (ns)
   ============  ===========  ===============
   ``clk``       6.666        3.333
   ``ring_clk``  7.518        3.759
   ``tck``       7.518        3.759
   ============  ===========  ===============

The memories are disabled in test mode and are tested by the memory
BIST (section 8.6), so their outputs are unknown to a pattern. A bank
capture register loads its memory's output where the bank's
``read_pending``, itself a scan cell, is 1. The capture mask
(test/dlu_capture_mask.txt) lists every scan cell that can capture an
unknown, whatever a pattern loads. It is traced on the final netlist
from each memory output through the logic, with ``test_mode`` at 1 and
``scan_en`` at 0, to the first scan cells, and each line gives the
chain, the cell's place in it counted from ``scan_in`` (flop 1 first),
the instance and the memory pin. The test program must not compare the
listed cells after a capture procedure of ``clk``. The ring and TAP
procedures capture no listed cell.

.. table:: Capture mask by source

   ==========================================  =====  ===========
   Source                                      Cells  Chains
   ==========================================  =====  ===========
   Memory read data ``B_DOUT``, 12 x 32 bits   384    2 to 6
   ==========================================  =====  ===========

The 384 cells are the bank capture registers, as planned (Gapan-DLU
Design Plan, sections 7.1 and 8.7): 8 in chain 2, 111 in chain 3, 158
in chain 4, 99 in chain 5 and 8 in chain 6. The memories' other data
output, ``A_DOUT``, drives no logic. A second capture pulse in one
procedure would carry these unknowns further, so the mask holds for
procedures of one pulse only.

Run 63 simulated twelve patterns on the final netlist with each SDF
view and the kit's cell models with their timing checks, against the
same patterns at zero delay (``make eco3-pattern-sim``). Each domain was
captured four times, and the skew settings delayed ``ring_clk`` by 1.0
ns, advanced it by 1.0 ns, and delayed ``tck`` and ``clk`` each by 1.0
ns, so that every pair of clocks that chain 0 crosses was skewed at
both signs. At each corner 48,252 unloaded bits were compared and 4,608
masked, with no mismatch, no unknown outside the mask and no
timing-check violation. 864 of the masked bits were unknown.

20 Release 3.3 (handshake across resets)
========================================

Release 3.3 is a new implementation of the 150 MHz grade on release
3.0's outline, pins, macro placement and power grid. The configuration
reload after ``rst_n`` and the withdrawal of an offer by ``ring_rst_n``
follow the Interface Specification, sections 5.4 and 9, in every cycle,
and no reset needs a spacing (section 3). Release 3.1's TAP behaviour is
kept, and the IDCODE reads version 4. It is signed off by run 66, ``make
signoff`` from an empty build folder on a clean clone of commit d9747cd,
and by run 67, the release run on commit 49d780e with run 66's build,
whose layout inputs are unchanged (runs/032_release33_handshake.rst).
Its figures are run 66's.

.. table:: What changes for the chip from release 3.2 to release 3.3

   ======================  ==============================================================
   Item                    Release 3.3 (run 66)
   ======================  ==============================================================
   configuration reload    exactly one configuration after ``rst_n``, ``CONFIG`` 1, no
   ..                      spacing on any reset; ``s_axis_tready`` within 8 ``ring_clk``
   ..                      periods and 20 ``clk`` cycles of the later release
   IDCODE                  0x4D1A0001 (version 4)
   outline and pins        as release 3.0: 2,196.48 x 1,466.64 um, the pin table of
   ..                      doc/pins.rst, equal to the one written from run 66's DEF
   timing                  setup +0.314 ns (slow), hold +0.104 ns (fast), shift setup
   ..                      +13.331 ns; every view is new and must be read again
   cells                   41,239 placed instances, 622,472 um2 of standard cells, 0.594%
   ..                      of it hold buffers
   chains                  8 chains of 550 to 551 flops with 66 spare flops and the same
   ..                      2 lockup latches; the chain order is new (scan view below)
   spare cells             66 groups, farthest cell 228.5 um from a group (plan of
   ..                      222 um missed by 6.5 um), with a table in the hand-off
   ``scan_en`` tree        659 buffers, 8 levels, 1.063 to 2.556 ns from the pin at the
   ..                      slow corner
   power                   40.75 mW at the workload with the memories counted, drop
   ..                      0.60%
   ======================  ==============================================================

The views of the hand-off are those that run 66 wrote into
build/handoff, and ``make check-views``, an item of ``make signoff``,
passed on them. The GDS and the SPEF files carry the date of writing, so
a rebuild gives other digests for those four files alone. The SDF files
carry none.

.. table:: Hand-off views of release 3.3, run 66 (sha256)

   ===================================  ================================================================
   File                                 sha256
   ===================================  ================================================================
   gds/dlu.gds                          e04fa19a49f1de2096dc10ca1aae8c4362ab08df6265bb57ba2755cc644a83f5
   lef/dlu.lef                          7ac058c1cce2b16e2b58f2b86eba73f8770f51dd1b75961d6901f6134e62d955
   lib/dlu_capture_fast_1p32V_m40C.lib  1a401ab95075433c1db647d0e9b1c8c96475ae2e5e3c763cda795350a67f1d01
   lib/dlu_capture_slow_1p08V_125C.lib  17047c677a9e282f29878a5b535dbbb8d1f56ae63d3133eff4c925750c81ce8f
   lib/dlu_capture_typ_1p20V_25C.lib    74b83cbbd3b1808cc36418a71005d716a90dc26854b490e0f8febdd8ee1bcc74
   lib/dlu_func_fast_1p32V_m40C.lib     f7642887f3154eaddf79ae34a90b2fd2d84627f81dccf188c159d526cf63517e
   lib/dlu_func_slow_1p08V_125C.lib     18592028835226b96b2b84a63b2060eac4e4fe7a8c378ed4a45e2b6e0c6a1bc1
   lib/dlu_func_typ_1p20V_25C.lib       1d4b6c0cb97c516f43a27021337dbd98a33846aea98f6ad50838e11ff48924ca
   lib/dlu_mbist_fast_1p32V_m40C.lib    665d68d72ec733c322b59489d30cd26d5da504bf6bf65ba7d6623c3d7c95f610
   lib/dlu_mbist_slow_1p08V_125C.lib    4931b2367968ecd50c8224aac80ac0fd4d3de01fa824dbc804456f7f994c3b21
   lib/dlu_mbist_typ_1p20V_25C.lib      81c4b2e24e92f07df80d2d3ce1901798c41f39f7ab95d3687f5bffc9ba6f365b
   lib/dlu_shift_fast_1p32V_m40C.lib    44b4ec4852b8cbe3c8489d6a94db586dfd9115ac54f8ae233672a45c8fc6e90c
   lib/dlu_shift_slow_1p08V_125C.lib    827121d3d4644cb6a137a449a1b6d5faeaf1aa6f0e98dbc6e72277dec811d725
   lib/dlu_shift_typ_1p20V_25C.lib      78e4225b6b2996c13d9ff0068bed1c3ca8e77554688059358e5e6904e7dd58be
   netlist/dlu.v                        7a6fa6c2993b50578b479a4d75729a26ddd599609ec6557982a58c84968172ba
   sdc/dlu_capture.sdc                  cb6eb1fb76d9b96f43e97a826adccdb8bd52ee5efdcde9a59378d2d4dde6de8b
   sdc/dlu_func.sdc                     91bc81b1df65aac76c42b5b64020d401de00df5f950c4357599d4f50c01711af
   sdc/dlu_mbist.sdc                    91bc81b1df65aac76c42b5b64020d401de00df5f950c4357599d4f50c01711af
   sdc/dlu_shift.sdc                    20a12b4a3ef7575f5727602b8e7eca536d43fb7ada1b00480719e2f7aece68ba
   sdf/dlu_fast_1p32V_m40C.sdf          8cbd3c05114e2438a74cc358c1f5618912961f33a44e875ffcd5f33c392951dd
   sdf/dlu_slow_1p08V_125C.sdf          856bffbcac2cd8262cd384a2a0b54135e9876a3f4171f79ef8169cde756a78a2
   spare_cells.csv                      849c98f573efc02aa1d53d781c1de66cfeb054caaafd696aa4eef8e9c45cea49
   spare_cells.rst                      22be0e842262593b634aafc7cd7363b29bdc2f22ce96d98999a3ee204bf864ae
   spef/dlu_fast_1p32V_m40C.spef        a32685fb21e3aa772df80ee52a1a6856d2bce22e584817ad514c0a9978ac9a4e
   spef/dlu_slow_1p08V_125C.spef        e05a99fdb7eae1e1d6b796c850c293cb1b17945c59c1b15ae79479507dac5797
   spef/dlu_typ_1p20V_25C.spef          bbc694176bcbb98478e9ba84b3d1a3c11c44048b826b6e1bbbfe8f09e47a89db
   test/dlu_bist.rst                    3ea07aa070300c17c49b59964d1769d38f5822e9001cf379651cec177b466087
   test/dlu_capture_mask.txt            8ade393aa77dedc36f754af391fde953404ea9b64090783cdc632a0aebc87b0f
   test/dlu_scan_chains.txt             c59ff74cae0ee15f8ce6c74ac40e588618c1d4841d309160308155cc0e2d7c4e
   ===================================  ================================================================

The test program of section 19.2 holds for release 3.3 with its own scan
view and capture mask. The mask holds the 384 bank capture registers, as
planned, and run 66 simulated twelve patterns at each corner with the
SDF views and 1.0 ns of pin skew: 48,228 bits compared and 4,608 masked,
with no mismatch, no unknown outside the mask and no timing-check
violation.
