.. ============================================================
..  design_review.rst   Review findings on the design plan
.. ============================================================

=======================
Gapan-DLU Design Review
=======================

The design plan was reviewed by reviewers who had no part in it and were
given only the requirements and the plan. Each finding below carries the
failing case that shows it, and every one was fixed in the Gapan-DLU Design
Plan.

The last column names the testbench run or the flow and sign-off run that
shows each fix.

1 First Review
==============

The first review found the ten faults below.

.. table:: Findings of the first review

   ===  ============================================  ========  ============================================  =====================
   ID   Failing case                                  Severity  Fix                                           Covered by
   ===  ============================================  ========  ============================================  =====================
   R1   One detection into an idle block. After the   high      The gate enable is the work request OR every  latency, cases (idle
        last hypotheses issue the pipeline clock                valid bit of the gated stages, and the valid  gaps of 1 to 15
        gate closes, up to 16 hypotheses (possibly              bits run on the free clock.                   cycles)
        the peak) stay in the gated stages, and no
        result leaves until the next packet.
   R2   A peak at h = 0 or 1023 has one neighbour     medium    Refinement 0 with EDGE at either end of the   edges, malformed,
        and took the other from the previous                    range and for a range of one. The first       cases
        detection. A flat likelihood gave a zero                maximum wins, so an inner peak has a
        denominator, and the divider returned an                denominator of at least 1 and a flat
        unflagged refinement of half a bin.                     likelihood peaks at h_lo. Zero noise,
                                                                malformed packets and aborts reserve a
                                                                complete queue entry and are never swept.
   R3   A ring update at h = 600 mixed two sets of    medium    Each detection keeps the copy in force when   config, resets
        ratios in one sweep, stored detections were             its header was taken (current and previous
        swept with ratios they were not measured                copies, one bit per slot). After rst_n the
        with, and a core reset alone lost the                   core reloads from the ring with the input
        programmed configuration.                               closed. S2 and S4 changed the crossing
                                                                itself.
   R4   With ratios limited to 4 no lane can stall    medium    Ratios in 4.16 format up to 16, legal above   stalls
        at two lanes, so the stall logic is                     1. Lanes then stall above about 6 at two
        unreachable and its mutants survive.                    lanes and about 3 at three.
   R5   With m_axis_tready low for 1,330 cycles and   medium    The result queue gives credits to dlu_hyp,    backpressure
        a full store, the peak tracker was                      and a sweep starts only with a queue entry
        overwritten and a result lost.                          for every detection in flight.
   R6   A memory test started during traffic raised   high      Grant at a packet boundary, input closed, an  mbist (a run in
        BIST_EN during a live read, against the                 ABORTED result for every stored detection,    mid-traffic), tap,
        macro rule, overwrote the store and let                 enables low around each BIST_EN change, run   SRAM usage rules
        sweeps resume on test data with unflagged               held in the core domain, fail bits read       of the memory model
        results. A trst_n during a run dropped                  after the synchronized done bit.
        BIST_EN with writes active.
   R7   tdo launched on the falling edge of a 40 ns   medium    Ring and TAP ports are timed in func and      signoff timing (shift
        shift clock had about -2 ns of slack against            mbist only and are false paths in shift and   mode), chain shift
        its 20 ns budget, and falling-edge flops                capture, with the tester reason written. The  simulation
        behind a rising-edge flop lost a bit per                falling-edge flops were handled again in S5.
        shift.
   R8   The outline was sized from a netlist without  high      The core is sized from a scan-swapped         utilization script
        scan flops. At 14.5 um2 per swap on about               netlist plus about 6% for trees and hold
        4,500 flops, plus trees and hold cells,                 cells, measured on the routed design within
        utilization lands near 58% to 59%.                      55% to 57% and corrected after the first
                                                                full layout.
   R9   SRAM input hold is up to 1.05 ns slow and     medium    SRAM clock branch 0.8 to 1.0 ns early at the  hold-buffer area
        0.46 ns fast, not 0.85 ns. With a 0.5 ns                slow corner, delay cells shared ahead of the  script, sign-off
        early SRAM clock about 1,150 delay cells                fanout of shared buses, SRAM hold cells       timing
        (18,800 um2) would be needed, half the hold             under 4% of cell area.
        budget.
   R10  March C- on all twelve memories at once       medium    The test runs on part of the memories at a    mbist, MBIST on the
        draws about 80 mW of SRAM power, 2.2 times              time, so its current stays at or below that   final netlist,
        full-rate unfolding, and the workload power             of function (final grouping in S3). Power is  workload
        was averaged over fill and drain.                       taken over the steady-state window of the
                                                                workload only.
   ===  ============================================  ========  ============================================  =====================

2 Second Review
===============

The plan with the fixes of section 1 was reviewed again in the same way. All
six cases below held and were fixed. Four of them change an earlier fix.
S2 and S4 change that of R3, S3 that of R10 and S5 that of R7.

.. table:: Findings of the second review

   ==  ============================================  ========  ============================================  =====================
   ID  Failing case                                  Severity  Fix                                           Covered by
   ==  ============================================  ========  ============================================  =====================
   S1  A 16-bit power over a 16-bit noise estimate   high      Scale every spectrum by min(n)/n_s in 1.15    cases, workload
       spans about 32 bits but is stored in 16.                fixed point, so that every scaled bin fits
       With integer storage and noise 20,000,                  16 bits.
       powers of 59,000 (true) and 41,000 (false)
       both store as 2, so the wrong hypothesis can
       win.
   S2  With a toggle crossing, a ring reset after    high      Four-phase level handshake that resets to     resets, config
       an odd number of writes clears the toggle,              idle. The holding register is not reset and
       and the running core takes this for an                  is rewritten only once the acknowledge is
       update and loads a cleared or changing                  low.
       holding register.
   S3  Reading i + 1 while writing i lets a          medium    Strictly one operation per cycle on six       mbist, MBIST on the
       coupling fault from i to i + 1 escape, which            memories at a time (0 to 5, then 6 to 11).    final netlist
       is weaker than March C-. Strict order on one            That takes 2,560 cycles per half, 5,120 in
       group of four at a time takes 7,680 cycles,             all, plus start and status.
       over 6,000.
   S4  With 16 slots under configuration A and B     medium    A later write is kept in a second register    config
       current, C waits up to 62 us for its                    and offered next, and a newer one replaces
       acknowledge, D arrives within 4 us, and with            it, so the latest write wins.
       a toggle D cancels C, so neither takes
       effect.
   S5  The lockup latch ahead of the falling-edge    high      In test mode the TAP output register is       chain shift
       flop at the head of the TAP segment acts on             clocked by the true tck through               simulation, tap
       the same falling edge, so tester skew                   dlu_clock_mux. The instruction and data
       decides the bit shifted.                                registers update on the rising edge.
   S6  Reset synchronizers make the TAP and ring     medium    trst_n and ring_rst_n act directly and are    tap, resets, sign-off
       miss two clock edges after release. After               released synchronously to their clocks, with  timing
       tms 0, 1, 0, 0 the TAP is in Run-Test/Idle              recovery and removal timed against the 20 ns
       instead of Shift-DR.                                    budget. rst_n keeps its synchronizer with a
                                                               test bypass.
   ==  ============================================  ========  ============================================  =====================

3 Closure Review
================

The routed block was read again for what a physical design engineer taking
the hand-off would find in the constraints, the flow, the run records and
the worst paths. The faults below were found, and each was fixed at its
cause. The last three were found while fixing the first ones.

.. table:: Findings of the closure review

   ==  ============================================  ========  ============================================  =====================
   ID  Failing case                                  Severity  Fix                                           Covered by
   ==  ============================================  ========  ============================================  =====================
   C1  Shift hold across the three clocks was        high      In shift the three clocks are synchronous     sign-off slack
       removed in every mode, so a missing or                  with 1.0 ns of tester skew as uncertainty,    (shift), make
       misclocked lockup latch would pass. With a              and only the functional crossing endpoints    chain-crossings,
       lockup bypassed, hold passed at +0.17 ns                keep a hold exception, named by pin.          run 008
       or was not checked.
   C2  scan_en was constant in every mode and a      medium    Timed as an input with its 20 ns budget in    sign-off slack
       false path in the flow, so its tree was                 shift, the scan_out gates moved behind its    (shift), make
       timed nowhere. It was a chain of about 40               port buffer, and the flow holds the tree to   chain-crossings,
       cells, 12.4 ns long.                                    5 ns. The ECO stage repairs its hold.         run 008
   C3  The memory model had no usage rules, so a     medium    The model reports the datasheet's rules as    bench, mutants,
       memory enable stuck at 1 went unseen and no             bench errors. The rule found a real fault     run 010
       check held the enables low around BIST_EN.              (C7).
   C4  No ECO stage, and no setup, floorplan,        medium    flow/dlu holds the block's setup, floorplan,  make signoff, run
       clock and ECO files per block.                          clock and ECO files. The ECO stage repairs    011
                                                               every mode at both corners on the routed
                                                               database and reroutes only touched nets.
   C5  Repair hung a scan link ten inverters deep    low       Links are put back on their flop after each   make check-routed,
       in a functional fanout tree.                            repair, and the floorplan check fails on a    run 012
                                                               link deeper than two cells.
   C6  The review table and integration notes        low       Brought in line with the design and runs.     this document
       named a replaced run and estimated chain
       lengths.
   C7  A core reset in a memory test run cleared     medium    BIST_EN now clears one edge after the BIST    bench (mbist),
       BIST_EN right after a cycle with a BIST                 read and write.                               run 010
       access, against the macro's datasheet.
   C8  A path from scan_en through the output        low       Two shift cycles from scan_en to scan_out,    scan bench
       gates to scan_out had 40 ns of port budget              and the tester strobes scan_out only after    assertion, run 008
       in a 40 ns cycle.                                       a whole cycle of steady scan_en.
   ==  ============================================  ========  ============================================  =====================

4 Release 1.0 Review
====================

The released layout was read again before the first functional ECO. The
findings below were made on the clean rebuild of release 1.0 (commit
49f2ab0). The layout is frozen, so F1 stays in release 1.0 and in the
ECO built on it. Release 2.0, laid out again from the RTL, closes it.

.. table:: Findings on release 1.0

   ==  ============================================  ========  ============================================  =====================
   ID  Failing case                                  Severity  Fix                                           Covered by
   ==  ============================================  ========  ============================================  =====================
   F1  The core reset from u_reset_sync.stage2 to    medium    None in the frozen layout, where recovery     sign-off slack
       u_store.occupied[*]/RESET_B is a string of              passes by +2.76 ns. The next layout holds     (recovery, func,
       about 20 repair buffers (load_slew*,                    the reset tree to a delay limit in the        slow), README open
       rebuffer*), 4.07 ns long and ending in                  layout constraints, as C2 did for scan_en,    points
       sg13g2_buf_1 cells that drive fanout 8 at               so that repair builds a tree.
       0.34 ns slew (func, slow). A one-period
       bound let repair string buffers, as it did
       for scan_en in C2.
   F2  The README picture draws every routed wire,   low       The picture shows macros, cell placement and  runs/layout.png
       so macros, channels and cell area cannot be             the top straps, with signal wires left out,
       told apart at README scale.                             and marks the cells that an ECO added.
   F3  A checkout of main shows no release tag,      low       The README names each release by its commit   README, section 3
       since only the branch is delivered.                     as well as by its tag.
   ==  ============================================  ========  ============================================  =====================

In release 2.0 the layout constraints bound the core reset to 3.0 ns from
``u_reset_sync.stage2``, and ``make reset-tree-report`` holds the routed
tree to 2.0 ns from stage2's Q to the farthest reset pin. The tree of run
31 is set against that of run 23, release 1.1's RTL through release 1.0's
flow, below.

.. table:: F1, core reset tree, func, slow corner

   ===========================  ===================  ===================
   Figure                       Run 23               Run 31
   ===========================  ===================  ===================
   buffers in the tree          110                  96
   depth (buffers to a sink)    19                   10
   worst slew                   0.391 ns             0.339 ns
   stage2 Q to farthest pin     4.129 ns             1.813 ns
   report (limit 2.0 ns)        FAIL                 PASS
   ===========================  ===================  ===================

5 ECO 1 Review
==============

The result sequence number of release 1.1 was reviewed as a change to the
interface and to ``dlu_result``, with the requirements, the plan, the
interface specification and the RTL patch. No fault was shown in the
numbering at reservation. Cases with reserve, pop, abort and complete in
one cycle, an abort with entries in every state, core resets at every point
of a transfer, memory test requests with a full queue and a held port, ring
and TAP resets, and the wrap were worked by hand and simulated. The faults
below were found in the change as it stood and in the specification.

.. table:: Findings of the ECO 1 review

   ==  ============================================  ========  ============================================  =====================
   ID  Failing case                                  Severity  Fix                                           Covered by
   ==  ============================================  ========  ============================================  =====================
   E1  With only the RTL patch applied, the          high      The test patch gives the model and the        bench (every run),
       released bench and model still expect bits              testbench the field, and the bench checks     mutants, runs
       63:60 at 0, so every run with more than one             it on every beat. Directed runs cover the     seq_wrap to
       beat after a reset fails, and nothing                   wrap, each reset alone in mid-traffic,        seq_mbist
       checks the new field.                                   back-pressure and a memory test run.
   E2  "The number of result beats taken since the   low       Reworded as the number of beats taken         this document
       last core reset" gives 1 for the first beat             before this one.
       read literally, against the 0 of the next
       sentence.
   P1  Section 7.2 said that aborted results must    low       Section 7.2 now agrees with 7.3 and the       bench (mbist),
       be taken at the port before a run starts.               RTL: the run waits for the queue, not the     this document
       The RTL starts the run once they are in the             port.
       result queue, as section 7.3 says.
   ==  ============================================  ========  ============================================  =====================

6 Release 2.0 Review
====================

Section 7 of the plan, which turns the slack of release 1.1 into area and
power, was reviewed before any RTL change by a reviewer who was given only
the requirements and the plan. The findings below were made on that
section. The plan was corrected for each, and the last column names what
covered it in the whole sign-off run 31. The width and slot changes that
the plan lists as L6 and L7 (Gapan-DLU Design Plan, section 7.5) were
made after this review and were not reviewed.

.. table:: Findings of the release 2.0 review

   ====  ============================================  ========  ============================================  =====================
   ID    Failing case                                  Severity  Fix                                           Covered by
   ====  ============================================  ========  ============================================  =====================
   R2-1  L1 to L4 give at most 57,000 um2 against the  medium    The plan states that L5 must give 17,500 to   sign-off goals
         74,500 um2 that the area goal needs, so the             30,500 um2 whatever L4 gives, and that the    (cell_area_um2,
         goal cannot rest on L4 alone, and 680,000               die goal holds only with the cell area goal.  die_area_um2),
         um2 of cells would need a die of 3,339,000                                                            make area-report
         um2 against 3,310,000.
   R2-2  L4 sizes down and unbuffers a path on the     medium    L5 is judged on a placement with L4's repair  sign-off slack
         slack of run 23, and L5 then merges stages              settings.                                     (routed, every mode
         on the same slack, so the merged path fails                                                           and corner), lever
         only after routing.                                                                                   runs 25 to 27 and
                                                                                                               29 to 31
   R2-3  A gated read capture register whose gate      medium    The gate of the capture registers opens on    bench (mbist,
         opens only on functional reads keeps the old            the same read_pending that loaded them,       mbist_fault),
         word during a March C- read through the BIST            which counts BIST reads as well.              make mbist-check
         port, so a stuck cell passes.                                                                         with a planted fault
   R2-4  After L1 a memory test run or a               medium    The plan bounds both by release 1.1's         sign-off ir, make
         configuration with large ratios draws more              functional current, at which the grid         scan-power, run 21
         current than the workload, so a drop judged             dropped 0.98%.
         at the workload's power understates them.
   R2-5  Section 7.3 counts about 300 reset flops,     low       No fault: 4,769 of the 5,117 flops have no    make
         which looks like too few for 5,117 flops.               reset and tie the pin high. The plan now      reset-tree-report
                                                                 gives both counts.                            (sinks)
   R2-6  "No buffer on a path of positive slack"       low       The rule applies to setup repair only.        sign-off electrical,
         would also forbid repeaters for slew and                Repair of slew, capacitance, fanout and hold  slack
         capacitance and every hold cell.                        is unchanged.
   R2-7  Gates forced open by test_mode in capture     low       None. The new gates follow the existing ones  not covered (open,
         hide the enables of about 2,000 flops from              and the test scheme of section 4, and the     plan, section 7.5)
         stuck-at test.                                          specification sets no fault coverage.
   R2-8  Tie sharing bounded by rows only could join   low       Sharing is bounded to a square of 50 um and   sign-off electrical
         memory pins hundreds of um apart.                       to eight pins.                                (fanout, slew,
                                                                                                               capacitance)
   ====  ============================================  ========  ============================================  =====================

7 Release 2.1 Review
====================

Section 8 of the plan, which adds spare cells, a built ``scan_en`` tree
and the clock gates' test enable on ``scan_en``, was reviewed before the
RTL and layout changes were merged, by a reviewer given only the
requirements and the plan. Its findings are R3-1 to R3-11. G1 to G6 are
the findings of the release review of release 2.0. The last column names
what covers each in the whole sign-off run 39, or says that it is open.

.. table:: Findings of the release 2.1 review

   =====  ============================================  ========  ============================================  =====================
   ID     Failing case                                  Severity  Fix                                           Covered by
   =====  ============================================  ========  ============================================  =====================
   R3-1   The gates now see ``scan_en`` change at       high      The tester's sequence is stated: ``scan_en``  sign-off slack
          every shift and capture boundary, and no                changes only with every clock low, 20 ns      (shift, gating checks
          tester sequence is given, so a capture edge             before the next edge, and capture pulses      from ``scan_en``);
          inside a latch window could clip a pulse.               follow a full shift cycle (plan 2.3). The     capture test in make
                                                                  shift mode times this change at every gate.   scan-check. No SDF
                                                                                                                simulation (open)
   R3-2   The bank capture registers load unknown       medium    The plan and the integration notes name the   not covered (open,
          data where ``read_pending`` is 1, so their              384 bits as unknown after a capture. No       no fault grading)
          gates' enables are only possibly detected.              fault grading or X mask list was made.
   R3-3   The delay head was set before the tree        high      The count is set from the routed shift hold   make chain-crossings
          existed, and three cells give less than the             at every SE pin, at the fast corner: +0.184   (scan_en hold, fast),
          1.0 ns the plan asks.                                   ns with two cells in run 38.                  sign-off slack
   R3-4   7.3 seems to give ``scan_en`` 2.0 ns, the     medium    7.3 now says 5.0 ns for ``scan_en``. The      make
          target of 760 buffers and 8 levels is not               tree report fails over 760 buffers, 8         scan-enable-report
          the plan's 639 and 7, and the tree's area               levels or 5.0 ns. The area estimate was       
          estimate is too low.                                    corrected to the 10,600 um2 built.            
   R3-5   Groups moved off a macro land at its pins     medium    Moved groups go to the middle of a channel,   sign-off slack and
          or in the 10 um gaps, and the distance is               and the distance map was taken on the routed  routing, spare
          counted across macros.                                  layout (200 um at most). Crossing a macro     distance in the run
                                                                  column is left to Metal5 (plan 8.3).          record
   R3-6   A fix may spend 0.376 ns of wire, more than   medium    None. A change on a path with less slack      not covered (open,
          the worst slack of release 2.0.                         than its added wire needs the group's         no trial fix)
                                                                  buffer or a resize. No trial change was
                                                                  made.
   R3-7   Spare flops may join the ``tck`` and ring     medium    They are core clock flops and join the core   make scan-check,
          segments and add lockups, and the plan                  segment. All spare cells are fixed; only      make spare-table
          calls them fixed and free at once.                      ``dont_touch`` is lifted for the tree.        (2 lockups, 58 groups)
   R3-8   Spares are 2.0% of the cells, a tie feeds     low       58 groups, 1.5% of the cell area. Gate        make area-report,
          9 pins, and spares need a written reason.               inputs take two tie-low cells of 8 pins.      make spare-table
                                                                  The plan gives the reason.                    (tie fanout)
   R3-9   A pin coordinate list is not a script that    medium    The pins are the chip's, like the outline.    make pin-table
          finds objects, and reads git history.                   The script is generated from the committed    (no change against
                                                                  table, with no history needed.                release 2.0), make
                                                                                                                check-abstract
   R3-10  Power goal and drop still use sign-off's      low       The count-based macro power (5.2 mW at a      not covered (open,
          0.55 mW of macro power.                                 sustained rate) is given beside sign-off's.   estimate only)
                                                                  The drop scales to about 0.55%, against
                                                                  1.6%, and was not run with it.
   R3-11  Sections 2.4 and 4 are stale and the skew     low       Sections 2.3, 2.4 and 4 were brought up to    documents
          has no source.                                          date.
   G1     Sign-off gives the macros 0.55 mW where the   medium    The product of duties was shown on one        plan 8.6, README,
          bench's reads need about 4 mW.                          macro. Counted figures go beside sign-off's.  integration notes
   G2     The ``scan_en`` tree has 1,213 buffers at a   medium    The placement stage builds a tree of fanout   make
          depth of 23 to 27.                                      8 with a delay head on the slow branch.       scan-enable-report
   G3     The layout has no spare cells, so a later     medium    58 spare groups, fixed and kept by repair.    make spare-table,
          fix needs every mask.                                                                                 make handoff
   G4     Gates opened by ``test_mode`` in capture      low       The test enable is ``scan_en``; the scan      make scan-check
          hide their enables from test (R2-7).                    bench's capture test shows it, and fails      (capture test), fault
                                                                  with the enable back on ``test_mode``.        gates_on_test_mode
   G5     runs/019 names the layout tool and quotes     low       The record says "the layout tool"; the        documents
          a message by number outside tools/.                     messages are in tools/README.rst.
   G6     The memory-tie block is 55 lines of dense     low       Rewritten as plain commands; on release       placed DEF equal to
          database code.                                          2.0's inputs the placed DEF is unchanged.     run 31's
   =====  ============================================  ========  ============================================  =====================

8 Release 2.2 Review
====================

Section 9 of the plan, the metal-only ECO of release 2.2, was reviewed
before the ECO stage was written, by a reviewer given only the
requirements and the plan. Its findings are R4-1 to R4-5. H1 to H5 are
the findings of the release review of release 2.1. The last column
names what covers each.

.. table:: Findings of the release 2.2 review

   =====  ============================================  ========  ============================================  =====================
   ID     Failing case                                  Severity  Fix                                           Covered by
   =====  ============================================  ========  ============================================  =====================
   R4-1   ``head_copy`` and the record flops both lie   high      The config net goes round the macros          run 43: routed on
          at the height of the banks 2 to 5 macro                 through a channel on Metal2 and Metal3.       Metal1 to Metal3,
          pair, which blocks Metal1 to Metal4, so no              Metal4, then Metal5, is allowed only if that  7 masks in make
          straight Metal2 and Metal3 run joins them               fails, and the mask list is taken from the    eco2-gds-layers,
          and the mask list may be wrong.                         GDS compare (plan 9.2, 9.4).                  frozen layers pass
   R4-2   The bound of 28 rerouted nets leaves no       medium    The bound allows two hold mends by a spare    sign-off goal
          room for a hold mend by a spare buffer,                 buffer, 32 nets (plan 9.4).                   nets_rerouted: 28,
          which adds a net and a tie net.                                                                       no mend needed
          which adds a net and a tie net.
   R4-3   The workload window is not full rate, so      medium    The window's basis is stated. The chip        plan 9.7, README,
          sign-off's 4.27 mW of macros is short of                budget takes sign-off's figure and adds       integration notes,
          the 5.2 mW at sustained input, and two                  0.96 mW for the memories at sustained input.  make ir-sustained
          sections gave different chip figures.
   R4-4   ``make ir-sustained`` could add 0.39 mW to    low       0.39 mW replaces 0.31 mW. The run's macros    make ir-sustained:
          the configuration's 0.31 mW.                            must total about 5.2 mW.                      5.23 mW, drop 0.53%
   R4-5   54 MUX2 stay free, not 51.                    low       Corrected.                                    make spare-table
                                                                                                                (hand-off)
   H1     The spare groups stand on a uniform grid,     low       The ECO's record gives each used cell's       runs/024 section 4:
          so several lie in the die's empty top                   distance: 8 to 297 um, the result queue's     the reach sufficed,
          corners.                                                groups lying on one side of it.               two selects at 290 um
   H2     Fast-corner hold is +0.024 ns, and a          medium    New paths are long or on one flop (plan       sign-off slack (hold
          metal-only change cannot add hold cells.                9.5). A miss is mended by a spare buffer,     +0.024 ns, unchanged),
                                                                  a longer route or another group.              runs/025 worst paths
   H3     Sign-off's power and drop leave out about     medium    ``[power] macro_mw`` adds 0.31 mW to each     run 43: 36.05 mW,
          4.7 mW of memory access power.                          memory in both configurations (plan 9.7).     memories 4.27 mW,
                                                                                                                drop 0.52%
   H4     Repair put an inverter pair ahead of the      low       None. The base flow is frozen for the ECO.    open
          ``scan_en`` port buffer.
   H5     R3-1 and R3-2 stay open: no simulation        low       None in this release.                         open
          with delays of ``scan_en`` around capture,
          and unknown bank capture bits with no mask
          list.
   =====  ============================================  ========  ============================================  =====================

9 Results
=========

Every test and run named in the first three tables passed in the whole
sign-off run 15 of the run table (runs/runs.rst, commit 838c8ec), with the
project's own checks that ``make signoff`` adds. They passed again in run
21 (commit 434f00a), which also signed off release 1.1 with the tests of
the ECO 1 findings. F1 stays open in both releases. The whole sign-off
run 31 (commit b30e2c1) built release 2.0 from its frozen RTL and closed
F1. It passed sign-off and every check that ``make signoff`` adds, met
the goals of section 6 and passed every test and run named in the
tables. The earlier run 28 (commit bd4090f) had failed on two checks.
Sign-off's RTL reader built the store's gated slot and copy arrays as
memories that it cannot map, and ``make check-views`` found ``ring_si``
about 20 ps off the block with the ring's shift register gated, which
also stopped sign-off's planted view fault. Both registers were put
back on their free clocks before the freeze. The figures that the
findings turn on are listed below, with run 31 beside run 15.

The whole sign-off run 39 (commit 5f2fabb) built release 2.1 from its
frozen RTL (commit 69b2e0d). It passed sign-off and every check that
``make signoff`` adds, the goals of section 6 and the locked outline
goal, and every test and run that the last column of section 7 names.
R3-1 (simulation with delays), R3-2, R3-6 and R3-10 stay open as that
column says. Before run 39, runs 33 to 38 failed on the net names of
the new trees, a scan link three cells deep, the timing views of
``tck`` (10.6 ps) and the depth of the ``scan_en`` tree and the core
reset tree, each mended in the flow (runs/022_release21_layout.rst).

The whole sign-off run 43 (commit 162c55a) rebuilt release 2.1 and made
release 2.2's metal-only ECO on it. Both passed sign-off and every
check that ``make signoff`` adds, release 2.2 with its frozen table,
its goals of no changed cell and at most 32 rerouted nets (28 were),
and its three planted faults. The tests and runs that section 8 names
passed, and H4 and H5 stay open as it says.

.. table:: Figures behind the findings

   =======  ==========================================  ==============================  ==============================
   Finding  Figure                                      Run 15                          Run 31
   =======  ==========================================  ==============================  ==============================
   R1       idle latency, last input beat to result     538 cycles (limit 560)          536 cycles
   R5       results lost with m_axis_tready held low    none (backpressure run)         none
   R8       routed utilization                          55.97% (band 55% to 57%)        56.42%
   R9       hold buffers over standard-cell area        0.292% (limit 8%)               0.211%
   R9       SRAM clock branch ahead of registers, slow  0.94 ns (planned 0.8 to 1.0)    0.90 ns
   R10, S3  March C-, request to input open, RTL        5,145 cycles (limit 6,000)      5,145 cycles
   R10      random-fill shift power against workload    14.7 mW against 80.0 mW         12.0 mW against 31.6 mW
   S1       case scaling, true hypothesis chosen        every result matches the model  every result matches the model
   C1       shift hold with 1.0 ns clock skew, fast     +0.088 ns                       +0.078 ns
   C1       hold with a lockup latch bypassed, fast     -0.76 ns (check fails)          check fails (planted fault)
   C2       scan_en to SE pins, longest, slow           5.417 ns (budget 20 ns)         6.031 ns
   C3, C7   memory usage rule errors in the bench       none (12 on the old RTL)        none
   C5       scan links deeper than two cells            0 of 5,123 (14 before)          0 of 4,347
   F1       core reset, stage2 to farthest pin, slow    4.07 ns, recovery +2.76 ns      1.813 ns (limit 2.0 ns)
   E1       sequence faults caught by the bench         9 of 9 (run 21: bench passes)   bench passes
   R2-1     cell area and die against the goals         n/a                             590,939 and 3,155,488 um2
   R2-3     stuck bit planted in memory 7, netlist      n/a                             flagged alone, 5,177 cycles
   R2-4     static IR drop, worst rail, workload        n/a                             0.48% at 31.6 mW
   R2-5     reset tree sinks (reset pins)               n/a                             206 (201)
   =======  ==========================================  ==============================  ==============================

10 Release 3.0: Review of the Plan's Section 10
===============================================

Section 10 of the plan was reviewed against the requirements and the
targets of release 3.0 in a review independent of its writing, given
only those and the plan. The review worked the period budgets at both
corners, the memory clock branch against the SRAM input hold, the mode
changes into capture and memory test, the reset and the cycle counts,
and the outline, pin, tap and power figures through the section, and
recomputed them. Five faults were shown, and the section was corrected
for each. The one fix that changes the layout, the stream pins' move
(R30-5), is in commit e55618d, which run 49 built.

.. table:: Findings on release 3.0

   ======  ==========================================  ========  ==============================================  ==============================
   ID      Failing case                                Severity  Fix or reason                                   Test or run
   ======  ==========================================  ========  ==============================================  ==============================
   R30-1   Capture at 6.666 ns on clk and 7.518 ns on  high      Plan 10.7: the core domain and the ring and     Run 49: the capture
           ring_clk and tck cannot share the single              TAP domains are pulsed in capture procedures    constraints and sign-off's
           waveform of section 2.3. A crossing                   of their own, and the capture constraints       crossings check. A simulation
           captured by both pulses, 0.852 ns apart,              already time every crossing as asynchronous,    with delays and skew stays
           is undetermined under 1.0 ns of pin skew.             as in func. Timed alone at the slow corner,     open (R3-1).
           The -0.840 ns capture miss of run 46 was              run 46's routed database misses in capture
           taken for such a crossing.                            only on the TAP's own tck paths (state[2] to
                                                                 dr[4], -0.383 ns), and no crossing fails.
   R30-2   The decision on RTL changes rests on run    medium    Plan 10.1 gains the per-class report of run 46  Runs 46 and 49 (runs/027_relea
           46, release 2.1's core at 57.12%                      and the calibration of the flow against sign-   se30_closure.rst).
           utilization, with +0.003 ns of setup and              off. Plan 10.13 gives run 49, on release 3.0's
           hold near the goal. Run 47's figures are              own outline, by mode and corner.
           not in the plan.
   R30-3   Latency of 536 cycles from the first beat   low       Counted from the last input beat, as section    The bench's latency check, 536
           cannot hold: the 97 beats, the 512-cycle              5.4 and the requirements count it (plan 10.2).  cycles.
           sweep, the pipeline and refinement need
           631 cycles.
   R30-4   Sustained memory power was not derived      low       Plan 10.5: 5.85 mW sustained, 0.44 mW an        make ir-sustained on run 50's
           again at 6.666 ns: 5.85 mW, not 5.2 mW, so            instance, 1.03 mW above sign-off's count for    build: 41.26 mW, drop 0.60%.
           the chip budget's addition is about 1.0               the chip budget (integration notes, section
           mW.                                                   17).
   R30-5   West and east pins move 7.56 um while the   low       pin_at moves them with the channel centre       Run 49: the floorplan log
           middle channel's centre rises 9.45 um, so             computed by the channel rule, 9.66 um on the    gives both centres (735.655
           they end 1.89 um below it.                            0.42 um track pitch (plan 10.4).                and 726.205 um).
   ======  ==========================================  ========  ==============================================  ==============================

The findings carried into release 3.0 from earlier reviews stand as below.

.. table:: Findings carried into release 3.0

   ======  ========================================  ========================================================  ======================
   ID      Finding                                   State in release 3.0                                      Run
   ======  ========================================  ========================================================  ======================
   H1      Spare groups on a uniform grid, some in   Closed: groups are placed from the placed cells, none in  Run 49
           corners with no logic.                    a square without cells, and every cell lies within 222
                                                     um of a group (plan 10.9).
   H2      Fast hold +0.024 ns on the west inputs.   Closed by the hold goal of +0.030 ns: the flow repairs    Run 49 (+0.097 ns)
                                                     to 0.08 ns and the ECO stage to 0.06 ns.
   H4      Two inverters ahead of the scan_en port   Closed: the port buffer is the first cell in every        Run 49, scan-enable-
           buffer.                                   stage, and make scan-enable-report checks it (plan        report
                                                     10.11).
   M1      README opens with release 2.1.            Closed: it opens with release 3.0 and its picture.        README
   M2      README targets table of seven columns.    Closed: limit, release 3.0 and release 2.2.               README
   R3-1    No back-annotated capture simulation.     Open, as in release 2.2.                                  None
   R3-2    No capture mask list (also H5).           Open, as in release 2.2.                                  None
   ======  ========================================  ========================================================  ======================

11 Release 3.0: Testbench Before Its Lock
=========================================

The testbench of commit 1dd76ad, with the memory BIST grant checks of
commits bcd5359 and d6f9eb6, was read against its locked predecessor
and the Interface Specification, sections 2.3, 7.3 and 8.2, before it
rejoined the locked files, and the TAP's RTL was read state by state
against IEEE 1149.1. The table holds each point found. The testbench is
locked for release 3.0, so no point that concerns it is fixed in the
testbench; each is listed in the README's status, and the RTL is frozen.
B-points concern the testbench, D-points the documents.

.. table:: Findings on the testbench and the TAP's documents

   ======  ==========================================  ========  ==============================================  ==============================
   ID      Failing case                                Severity  Fix or reason for none                          Test or run
   ======  ==========================================  ========  ==============================================  ==============================
   B1      The full-store phase bounds the kept        medium    None in release 3.0: the locked testbench       mbist_phases, full-store
           results at five but does not require                  would need a model of the result queue at the   phase (16 of 21 aborted, 5
           exactly the five that were complete at                grant. With the sink ready, the other phases    kept, run 52 and the sign-off
           the grant. A design that aborted queued               check that a result complete before the grant   run of record 029).
           complete results would pass it.                       is offered by the cycle after it.
   B2      The check that no grant follows a request   low       None: locked. The run's effect is still         mbist_phases, rise in a run;
           that rises in a run is decided by the                 checked by the unchanged cycle count of four    seq_mbist.
           testbench's own state and cannot fail.                detections after that run.
   B3      The grant after a core reset with the       low       None in the testbench: the configuration        ``make tap-check`` on the RTL
           request at 1 is not checked, because the              reload already holds ``s_axis_tready`` at 0.    (grant after edge K + 6, not
           configuration reload already holds                    The specification now gives the cycle           before), outside sign-off's
           ``s_axis_tready`` at 0.                               (section 7.3, R = K + 4, grant K + 6).          bench and not on a netlist.
   B4      The run against traffic must end at least   low       None: locked. A design meeting the              Every memory BIST run on the
           5,120 cycles after the last ``ABORTED``               specification with a run of exactly 5,120       RTL and both netlists (run 52
           result is taken, up to five cycles                    cycles from the queue could fail it; this       and record 029).
           stricter than the specification, which                design's runs pass.
           counts from its entry into the queue.
   B5      The stall phase assumes a scale-factor      low       None: locked. The specification allows a stall  mbist_phases, scale-factor
           stall of at least 10 cycles; the                      of up to 20 cycles and sets no minimum; this    stall phase (grant at R + 106).
           specification sets no minimum.                        design's stall passes the phase.
   B6      ``+seed`` reaches the tests only in a       low       None: locked. Each test runs in a process of    The twelve runs of design.json
           simulator that shares one random                      its own, and the seed is set in another; a      at their default seed.
           generator across processes.                           simulator with a generator per process runs
                                                                 every seed alike.
   B7      The full-store phase finds its waiting      low       None: locked. design.json runs mbist_phases     design.json, run
           packet by header count, so it holds only              first in its chain.                             ``+test=mbist_phases+mbist+...``.
           while it runs first in its chain.
   B8      The run's start against traffic is          low       None: locked. The start is not visible at the   The traffic phases of
           bounded from the port, five cycles before             ports; the bound follows section 7.3.           mbist_phases.
           the last ``ABORTED`` result is taken, not
           seen.
   B9      The ``ABORTED`` order check assumes         low       None: locked. No phase places a malformed       mbist_phases, with well-formed
           well-formed traffic: a malformed packet               packet behind a sweep at the grant, whose       traffic only.
           queued behind a sweep at the grant would              ``LENGTH`` result rightly follows an
           rightly give a kept result after an                   ``ABORTED`` one.
           ``ABORTED`` one.
   B10     No request edge near a ``clk`` edge is      low       None: the synchronizer's outcome there is one   Sign-off's crossings check on
           simulated; requests are placed at least               cycle either way (section 7.3 states its        the request synchronizer.
           1.0 ns from a ``clk`` edge.                           cycles only for edges clear of both).
   D1      Section 7.3 said that no other step of      low       Section 6.3 of the specification lists every    Reading of rtl/dlu_tap.sv;
           the request's path departs from IEEE                  departure with its effect at the ports, and     each step simulated by
           1149.1, but the instruction also loads on             sections 7.3 and 9 refer to it.                 ``make tap-check``.
           the rising edge that leaves Update-IR,
           and in Test-Logic-Reset at its first
           rising edge.
   D2      Section 7.3 gave the cycle of a request     medium    Section 7.3 counts from the release through     ``make tap-check``: request
           still at 1 at a core reset's release as               both synchronizers: R = K + 4 with the release  seen after edge K + 4, grant
           if its ``tck`` edge fell in that cycle;               in cycle K, grant K + 6; section 9 agrees.      after K + 6.
           the core sees it two cycles later.
   D3      Test-Logic-Reset reached through ``tms``    medium    Listed in specification section 6.3 and the     ``make tap-check``: request
           keeps a run request at 1, so a later                  integration notes, section 7: the chip writes   still 1 after Test-Logic-
           ``rst_n`` starts a run. No document said              0 to ``MBIST_CTRL`` or pulses ``trst_n``. The   Reset through ``tms``, and a
           so.                                                   RTL is frozen.                                  run granted after ``rst_n``.
   D4      With ``test_mode`` at 1, ``tdo`` changes    low       Listed in specification section 6.3 and the     ``make tap-check``: bit 0 on
           on the rising ``tck`` edge, half a period             integration notes, section 7.                   ``tdo`` only after the rising
           after the standard; no document gave its                                                              edge that ends the first
           effect on reading the TAP.                                                                            Shift-DR cycle.
   ======  ==========================================  ========  ==============================================  ==============================

12 Release 3.1: Review of the Plan's Section 11
===============================================

Section 11 of the plan was reviewed in a review independent of its
writing, given only the requirements and the plan, which hunted faults
across the change at resets and mode changes, in hold in capture and
shift with no new cell, and in the frozen layers and the mask set. The
estimate tooling and the connection table had been written before the
review, and the first ECO build came after it. Twelve findings were
made. The plan was corrected for those that hold, and each row gives
the test or run that covers it.

.. table:: Findings on release 3.1

   ======  ==========================================  ========  ==============================================  ==============================
   ID      Failing case                                Severity  Fix or reason                                   Test or run
   ======  ==========================================  ========  ==============================================  ==============================
   R31-1   The slew table of 11.3 mixes trunks: the    high      Borne out: routed and extracted, one buffer     Runs 58 and 59: sign-off's
           repeater's 0.72 ns was timed with a                   gave 156.06 ps, and trunk rules 152.64 and      clocks check, 150.44 ps with
           Metal3 and Metal4 trunk, the chosen                   150.44 ps, so the buffer's drive sets the       one buffer, passed with the
           buffer's with Metal5, and the ``tdo``                 slew. A repeater of group 19 now drives the     repeater.
           figure moves with the trunk layer.                    five pins, and the hold mends were sized on
                                                                 the routed result (plan 11.3 and 11.7).
   R31-2   The three ``tck`` leaves lose pins and      medium    Right: plan 11.5 counts the cut leaves with     ``nets_rerouted`` at most 57
           wire, so sign-off may count them as                   the rerouted nets. With the repeater and the    in signoff/dlu_eco3.toml
           rerouted: 26 nets, and 32 with two mends,             mends the count is 51, bounded at 51 + 2 x 3    (run 59).
           over the bound of 29.                                 = 57.
   R31-3   ``test_mode`` switching gives the moved     medium    The MUX2 passes ``tck`` or its inverse, so a    Interface Specification 6.3
           flops an extra rising edge (1 to 0 with               change of ``test_mode`` is an edge on its       and integration notes 18
           ``tck`` low, 0 to 1 with ``tck`` high),               output. Release 3.0 had the hazard on the       state the rule. No simulation
           which can load a request of 1.                        ``tdo`` flop alone. ``test_mode`` must change   of the rule was run; it is
                                                                 with ``trst_n`` low, or 1 to 0 with ``tck``     listed open.
                                                                 high and 0 to 1 with ``tck`` low.
   R31-4   ``trst_n`` recovery and removal at the      medium    They are in the flow timer's hold report with   make eco3-estimate and the
           five moved flops are not in 11.7.                     the ``RESET_B`` pins listed (plan 11.7).        ECO stage's pin report;
                                                                                                                 sign-off's slack check.
   R31-5   func hold stays +0.108 ns while mbist       medium    Measured, not explained: the flow's timer       make eco3-estimate, the
           falls to +0.069 ns, though both have                  reads the ``tdo`` flop's ``trst_n`` removal     ``RESET_B`` pin report. The
           ``test_mode`` at 0.                                   at +0.069 ns in mbist and +25.087 ns in func,   cause of the difference
                                                                 though the two modes' constraints differ only   between the modes was not
                                                                 in the mode's name. Sign-off's slack check      found; it is listed open.
                                                                 reads the same worst hold in every mode.
   R31-6   Test-Logic-Reset soon after a request       medium    The core's grant starts from the request's      The bench's new TAP test
           clears it before the grant, with no                   rising edge (``dlu_store``), and Test-Logic-    (Test-Logic-Reset during a
           stated outcome.                                       Reset comes at least three ``tck`` periods      run).
                                                                 after Update-DR, far longer than the two-flop
                                                                 synchronizer needs, so a request once loaded
                                                                 is always seen and its run goes ahead (plan
                                                                 11.1).
   R31-7   ``rst_n`` during a run with the request     medium    Specified in Interface Specification 7.3, as    tap-check and the bench's
           still 1 restarts a run after release.                 in release 3.0: a request still 1 at the        reset runs.
                                                                 release starts a run. It can now only be one
                                                                 written since the last Test-Logic-Reset.
   R31-8   Leaving ``clock_tree`` out of [frozen]      medium    Taken: [frozen] keeps ``clock_tree`` with an    Sign-off's frozen check
           drops the guard on the ``clk`` and                    ``except`` entry naming the five moved sinks    (run 59).
           ``ring_clk`` trees; the other TAP flops'              and the two spare buffers. The lighter leaves
           arrival moves by a few ps.                            move the other TAP flops by a few ps, which
                                                                 the plan now says.
   R31-9   Group 56's MUX2 and buffer may hang on two  low       Read from run 57's DEF: both are on             make eco3-estimate, the
           tie nets.                                             ``spare_56_tielo_2_out``. The final table       nets of plan 11.5.
                                                                 uses more cells and all nine tie nets of the
                                                                 five groups are counted.
   R31-10  An antenna miss on the 775 um clock net     low       The ECO route takes no diode. A miss would be   Sign-off's antenna check
           cannot take a diode.                                  mended by a layer change (plan 11.9).           (run 59).
   R31-11  ``_25570_`` must be exactly Capture-DR      low       It is the AND2 of the IDCODE decode and NOT     Equivalence with the patched
           AND IDCODE.                                           Capture-DR in release 3.0's netlist (plan       synthesis (run 59).
                                                                 11.2).
   R31-12  Scan shift, BIST run and views must be      low       They are items of ``make signoff`` for          Run 59.
           rerun on the ECO netlist.                             ``dlu_eco3``: scan-check, mbist-check and
                                                                 check-views.
   ======  ==========================================  ========  ==============================================  ==============================

Findings U1 to U3 and V1 to V5, on the release's scope, are covered as follows.

.. table:: Findings U1 to U3 and V1 to V5

   ======  ==========================================  ========  ==============================================  ==============================
   ID      Failing case                                Severity  Fix or reason                                   Test or run
   ======  ==========================================  ========  ==============================================  ==============================
   U1      Test-Logic-Reset through ``tms`` keeps a    medium    Fixed: the request clears at the falling edge   Bench TAP test and the
           request, so a later ``rst_n`` starts a                in Test-Logic-Reset (plan 11.1).                request_kept fault.
           run.
   U2      The instruction and the request load on     low       Fixed on the existing falling-edge clock        tap-check, the bench's grant
           the rising edge leaving Update-IR and                 (plan 11.3).                                    count and the
           Update-DR.                                                                                            request_rising_edge fault.
   U3      The +0.073 ns product path limits a faster  low       No action: the ECO changes no core path.        Sign-off's slack check (run
           grade.                                                                                                59).
   V1      Cut ``tck`` branches change layers, so a    high      The mask set counts the cut segments' layers,   make eco3-gds-layers against
           mask set of the new wires alone would                 and no clock net is rerouted (plan 11.5 and     the planned nine masks.
           fail.                                                 11.6).
   V2      The MUX2 may not drive six clock pins,      high      A spare buffer behind the MUX2 and a repeater   Sign-off's clocks and slack
           and its delay exceeds the worst fast hold             near the flops drive the five flops, and the    checks (run 59).
           slack.                                                hold into them is mended with spare cells,
                                                                 at most two to a scan link (plan 11.3 and
                                                                 11.7).
   V3      A bench opened in this job would judge      high      The bench stays locked, and release 3.1's       signoff lock.
           both sign-offs unread.                                tests are a patch on a copy.
   V4      Mending B2, B4 and B5 moves checks.         medium    Deferred with the bench's weaknesses            Design Review, section 11.
                                                                 (section 11).
   V5      No digest of run 55's DEF or GDS layers is  medium    The rebuild is shown equal by the undated view  make release30-views, and
           committed, and the GDS and SPEF carry                 digests, and its layer and DEF digests are in   the ECO's start check.
           dates.                                                runs/.
   ======  ==========================================  ========  ==============================================  ==============================

13 Release 3.2: Testbench and Test Hand-off
===========================================

Release 3.2 mends the testbench's known weaknesses of section 11 and
release 3.1's own, and adds the pattern simulation with delays and the
capture mask, on release 3.1's unchanged layout. Every mend makes a
check that can fail, and each is shown by a planted fault, listed with
its name in signoff/dlu.toml or signoff/dlu_eco3.toml, except B6 and B8,
which change no checked outcome. Checks B4 and B5, and F4, bring a bound
to the specification; each gives its old and new value.

.. table:: Mends of the testbench and findings of release 3.2

   ======  ==========================================  ========  ==============================================  ==============================
   ID      Failing case                                Severity  Mend, old and new value                         Planted fault or run
   ======  ==========================================  ========  ==============================================  ==============================
   B1      The full-store phase bounded the kept       medium    The bench models the result queue at the grant  abort_kept_result
           results at five and did not require the               from the memory pins and the result port, and
           five complete at the grant.                           requires exactly the results it finds complete
                                                                 to be kept, in order and with their fields,
                                                                 and every open one to be ABORTED (section
                                                                 7.3).
   B2      No grant after a request that rises in a    low       Checked at the ports: s_axis_tready stays 1     mbist_second_run
           run was decided by the bench's own state.             for 300 cycles (was 100, by state), no ABORTED
                                                                 result follows, and MBIST_STATUS read through
                                                                 the TAP keeps done at 1 (sections 7.3 and
                                                                 8.2).
   B3      The grant after rst_n with the request at   low       The run is armed for K + 2, so its grant is K   request_sync_port_reset; make
           1 was not checked.                                    + 6 (was K + 4 in the bench's model). The       tap-check stays the check of
                                                                 reload hides the grant itself, so the check is  the cycle
                                                                 the end of the run at K + 6 plus the idle
                                                                 run's length, at the ports of the RTL and both
                                                                 netlists (section 7.3).
   B4      The run against traffic was bounded from    low       The 5,120-cycle minimum counts from its         mbist_start_early
           the last ABORTED result's hand-over.                  earliest entry into the queue, five cycles
                                                                 before it is taken: old 5,120 cycles after the
                                                                 hand-over, new 5,115 (section 7.3).
   B5      The stall phase assumed a scale-factor      low       Every 0 on s_axis_tready inside the packet      factor_stall_long
           stall of at least 10 cycles.                          must lie within 20 cycles of the header: old
                                                                 at least 10 cycles (0 at R and R + 1, header
                                                                 at R - 8), new from none to 20 (section 2.3).
   B6      +seed reached the tests only in a           low       Each test process and the driver seed from      Run: seeds 1 and 2 of workload
           simulator with one random generator.                  +seed and log the seed and first draw. Changes  give draws 24800459 and
                                                                 no checked outcome.                             516497e1 and different first
                                                                                                                 results
   B7      The full-store phase found its waiting      low       It finds the packet by its number, and run 3    header_at_full_store
           packet by header count.                               places mbist_phases after mbist.
   B8      The run's start against traffic is bounded  low       Kept: no port shows the start to the cycle      Review of section 13
           from the port, not seen.                              (s_axis_tready is 0 from the grant, and the
                                                                 status reaches the TAP through a
                                                                 synchronizer). Changes no checked outcome.
   B9      No phase placed a malformed packet behind   low       A phase places one there and expects its        abort_length_result
           a sweep at the grant.                                 LENGTH result after the ABORTED one, in header
                                                                 order (sections 2.4 and 7.3). A result the
                                                                 queue model finds complete may follow an
                                                                 ABORTED one, one cycle after it: old every
                                                                 result after an ABORTED one was ABORTED.
   B10     No request edge near a clk edge was         low       request_edges places update edges 0.485 ns      request_sync_one_stage
           simulated.                                            before and 0.057 ns after a clk edge E and
                                                                 accepts a grant at E + 3 or E + 4 and no other
                                                                 (section 7.3).
   T1      tap_reset left the bench's TAP model out    low       tap_reset holds tms at 1, so the TAP stays in   tap_reset_idle
           of step with the TAP.                                 Test-Logic-Reset as the model has it, and
                                                                 tap_after_reset reads IDCODE from there.
   T2      The clear in Test-Logic-Reset with          low       Tested on the patched RTL and at the final      request_clear_test_mode,
           test_mode at 1 was not tested.                        netlist's ports, through tms and through        clears_off_in_test_mode
                                                                 trst_n, by IDCODE and MBIST_CTRL reads.
   T3      The instruction's update edge is visible    low       Listed: the RTL mode of the TAP check and       make eco3-tap-check
           only inside the design.                               equivalence's clock-edge item stand, and no
                                                                 port shows the edge.
   R31-3   No simulation of the test_mode change       medium    Simulated on the patched RTL: changes at the    clock_mux_swapped
           rule.                                                 stated tck level or with trst_n low leave the
                                                                 instruction and request, and changes at the
                                                                 other level give the extra edge. Three cases
                                                                 are also read at the netlist's ports.
   R31-5   The flow's timer read the tdo flop's        medium    Cause found: in the ECO stage's session of      make eco3-removal-by-mode
           trst_n removal at +0.069 ns in mbist and              four modes, the budget helper picks its
           +25.087 ns in func.                                   reference register from every scene loaded.
                                                                 Read after shift and capture, mbist takes the
                                                                 tdo flop, reached by tck's falling edge there,
                                                                 so its TAP budgets count from that edge.
                                                                 Alone, each mode reads +25.060 ns (fast). No
                                                                 constraint is wrong; sign-off and the views
                                                                 load one mode a session.
   W1      dlu_eco3.toml stated a die goal of          medium    Restored to 3,222,000 um2. The other goals and  Sign-off's goals check
           5,722,000 um2.                                        sections equal dlu.toml's.
   W2      The README gave 40,051 placed instances     low       It gives sign-off's placed_cells of run 60,     Run 60's report
           for release 3.1.                                      40,039, as release 3.0's.
   W3      Record 030 listed the instruction's update  low       The shorter item was removed.                   None
           edge twice.
   R3-1    No simulation of capture with delays and    high      SDF views of the final netlist at the slow and  scan_en_in_capture_hold,
           tester skew.                                          fast corners, and a pattern simulation with     scan_link_without_delay,
                                                                 the kit's timing checks, pin skew at both       capture_mask_short
                                                                 signs and the mask, against zero delay.
   R3-2,   No capture mask list.                       medium    The mask is traced on the final netlist from    undriven_capture
   H5                                                            the memories' outputs with test_mode 1 and
                                                                 scan_en 0: 384 bank capture registers, as
                                                                 planned.
   N1      A rst_n of the minimum length asserted in   medium    Open: the RTL is frozen. Found when run 3 was   None in the bench runs
           the cycle after s_axis_tready rises from a            tried in another order (mbist, seq_mbist,
           reload makes the core take two                        mbist_phases, copy_mbist). Interface
           configurations.                                       Specification 5.4 and integration notes
                                                                 section 11 state the departure and a 200 ns
                                                                 spacing.
   ======  ==========================================  ========  ==============================================  ==============================

The mended testbench and release 3.1's test patch were read three times
in reviews independent of their writing, each given only the locked and
mended testbenches, the old and new patches, the Interface Specification
and the release's requirements, and asked for a check removed, loosened
or unable to fail. The first reading gave F1 to F6, and the second, of
the mends, gave G1 to G5. The third reading found the taking back of
F2's change exact. The files as read are given below.

.. table:: Files as read

   =======  ================================================================  ================================================================
   Reading  tb/dlu_tb.sv (sha256)                                             eco/tap_update/test.patch (sha256)
   =======  ================================================================  ================================================================
   first    deeee5d86f0fb01069ae8eb53f47fb4cdc2b3d2cb303fa4e0717113f6c2fa4ec  fa51ec65de33f5cda7ff8cff4bf63292063591a7bd62996bc3672660d92a7b3a
   second   4fbcfe657854c73056905f26c9bfc7a4a3adb8bb9469839f058263bfb0ced9bb  d7a111bc61b39e90d2f27ac540b3671393077f4f198997c06f38fcca970d9e27
   third    981e031d9673d9afd0ecfc2ba7e1c228df642a2837bbe245a68224489aa279dd  675078309ad2b4e138903e06e3594b88222ba9daf27fe43585b9496b5df8232c
   =======  ================================================================  ================================================================

.. table:: Findings of the readings

   ======  ==========================================  ========  ==============================================  ==============================
   ID      Failing case                                Severity  Mend, old and new value                         Planted fault or run
   ======  ==========================================  ========  ==============================================  ==============================
   F1      For B9 a kept result could follow an        medium    Both relaxations hold for LENGTH and            abort_queue_head
           ABORTED one, and a kept result leave after            ZERO_NOISE results only. A swept result after
           grant + kept, for swept results too.                  an ABORTED one must be ABORTED, and a kept
                                                                 swept result leaves by grant + kept, as in the
                                                                 locked bench (section 7.3).
   F2      The queue model takes slots round-robin in  medium    Open. A model that took each new sweep from a   None
           header order from 0 after rst_n, which                change of slot at the memory pins was tried
           section 7.1 does not state, and an unswept            and taken back (G1). A store giving slots in
           result as complete 512 cycles after the               another order would fail the bench although it
           sweep ahead starts, whatever the                      meets the specification, and a LENGTH result
           configuration or its stalls.                          behind a stalled sweep could be judged
                                                                 complete early. No memory BIST phase uses a
                                                                 stalled or narrow configuration.
   F3      B3's check assumes the run after rst_n is   low       Listed: old bound K + 6,000, new K + 2 +        None
           as long as the idle run, and arming at K +            6,000, as section 7.3 counts a request held at
           2 moves that run's 6,000-cycle bound by               1 through rst_n. The equal-length assumption
           two cycles.                                           stays.
   F4      The 6,000-cycle limit counted from five     low       It counts from the latest possible entry, one   A run started 870 cycles late
           cycles before the last ABORTED result is              cycle before the result is taken: old 5,995     fails (not committed as a
           taken, up to four cycles stricter than                cycles after it is taken, new 5,999 (section    fault)
           section 7.3.                                          7.3).
   F5      At the netlist's ports the clear in Test-   low       Before each clear, test_mode returns to 0 with  update_blocked_in_test_mode
           Logic-Reset with test_mode at 1 was not               tck high and MBIST_CTRL is read at the ports,
           shown to follow a load.                               all ones.
   F6      request_edges depended on its place in the  low       It brings the TAP to Run-Test/Idle through tms  request_edges alone and after
           chain.                                                first.                                          seq_tap_reset pass
   ======  ==========================================  ========  ==============================================  ==============================

.. table:: Findings of the second reading

   ======  ==========================================  ========  ==============================================  ==============================
   ID      Failing case                                Severity  Mend, old and new value                         Planted fault or run
   ======  ==========================================  ========  ==============================================  ==============================
   G1      The sweep tracking tried for F2 took a      medium    The change was taken back and the first         Third reading
           sweep in the slot of the one before as its            reading's model restored, so F2 stays open.
           resume, so later sweeps matched one
           detection late.
   G2      The tried model kept a fixed 512-cycle      low       Gone with G1's change.                          Third reading
           sweep as its default.
   G3      The tried model learned sweep lengths with  low       Gone with G1's change.                          Third reading
           back-pressure pauses.
   G4      Sweeps in header order, and an unswept      low       Listed here and under F2. Sections 7.1 and 7.3  None
           result complete once the sweep ahead has              give the header order of results, not of
           ended, are the bench's assumptions.                   sweeps.
   G5      The 5,120-cycle minimum counts from five    low       As B4: old 5,120 cycles after it is taken, new  mbist_start_early
           cycles before the last ABORTED result is              5,115, sound under section 7.3 because the run
           taken.                                                starts after the entry.
   ======  ==========================================  ========  ==============================================  ==============================


The mended testbench is to be read again, and locked, before a later
release changes the design.

14 Release 3.3: Configuration Handshake across Resets
=====================================================

Release 3.3's tests of the configuration handshake (eco/handshake/
test.patch) were written from the Interface Specification, sections 5.4
and 9, and read afresh, given only the specification, the rules of the
mend and the tests. The three faults that the release mends are the
failing cases of the first table, each shown by a test on release 3.2's
RTL and by a planted fault that reverts its part of the mend.

.. table:: Faults mended in release 3.3

   ======  ==========================================  ========  ==============================================  ==============================
   ID      Failing case                                Severity  Mend                                            Test and planted fault
   ======  ==========================================  ========  ==============================================  ==============================
   C1      A ring write during ``rst_n`` and the       high      ``rst_n`` sets the core's acknowledge, so the   reload_power_up,
           reload after it: the first results are                offer in progress is withdrawn and the reload   reload_kept_update;
           swept with the reset configuration (or a              offer starts after the release with the latest  ack_reset_clear
           superseded offer) and a later take                    update (Gapan-DLU Design Plan, section 12.1).
           inverts ``CONFIG``.
   C2      A second ``rst_n`` soon after a take:       high      The core's request synchronizer resets to 1,    reload_twice,
           the same offer is taken twice and                     so the acknowledge falls only on a request      reset_sweep_update,
           ``CONFIG`` is inverted (N1 of section 13).            seen low after the release.                     reset_sweep_reload;
                                                                                                                 req_sync_reset_clear
   C3      ``ring_rst_n`` alone while an update waits  high      The ring's acknowledge synchronizer resets to   ring_reset_take;
           for a blocked take: the core loads the                1, so the holding register is rewritten only    ack_sync_reset_clear
           reset configuration.                                  once the core's acknowledge has come through.
   ======  ==========================================  ========  ==============================================  ==============================

The fresh reading found the ten weaknesses below, none of which would
fail a conforming design. H1, H2, H3, H5 and H6 were mended, and each
mended check failed once on a planted fault or on a break of its own
expectation, not committed. The rest stay open.

.. table:: Findings of the reading of release 3.3's tests

   ======  ==========================================  ========  ==============================================  ==============================
   ID      Failing case                                Severity  Mend                                            Planted fault or run
   ======  ==========================================  ========  ==============================================  ==============================
   H1      An update edge inside a reload was placed   high      reset_sweep_update places a one-bit update      ack_reset_clear fails every
           only 0 to 4 cycles after the ``rst_n``                edge 0 to 72 cycles after the release, alone    point
           release.                                              and with a ring reset (146 points).
   H2      An update inside a reload took its          high      Its ``CONFIG`` follows from the order of        ack_reset_clear; expectation
           ``CONFIG`` from the design, so a second               results (merged: 1, taken after: inverted),     breaks at 32 and 29 points
           take or a lost inversion passed.                      and the header taken as ``s_axis_tready``
                                                                 rises must carry 1.
   H3      ring_reset_take accepted the old copy       medium    A take due two or more cycles before the ring   Expectation break at the 42
           where the take came before the ring                   reset must give the offered copy.               points of offsets -4 to -2
           reset.
   H4      The 7.5 ns part of ring_reset_take reached  medium    Open.                                           None
           only one outcome.
   H5      ``ring_rst_n`` was at its minimum length    medium    Minimum pulses end after the second edge that   Break of the release: "spanned
           at about a fifth of the points.                       sees them, and a counter fails any other.       3"
   H6      No test released the two resets within      medium    reset_sweep_reload_ring sweeps the ring         ack_reset_clear fails all 36
           about 25 cycles of each other.                        release from -25 to +10 cycles of the core's.   points
   H7      Every sweep value has ``h_hi`` below        low       Open.                                           None
           ``h_lo``, so bits 79:70 are not seen.
   H8      The reload sweeps' second packet is a       low       Open.                                           None
           LENGTH packet, so the copy's value is
           checked once.
   H9      The reload bound is checked only when       low       Open.                                           None
           ``s_axis_tready`` rises.
   H10     ``rst_n`` at a waiting offer is tested at   low       Open.                                           None
           one point, and not as a blocked take comes
           due.
   ======  ==========================================  ========  ==============================================  ==============================

Further limits of the tests: reset_sweep_reload_ring and the 7.5 ns part
of ring_reset_take were never seen to fail on release 3.2's RTL, the H1
and H6 sweeps failed only on the planted fault that clears the
acknowledge, the H1 sweep does not cover ``ring_rst_n`` before
``rst_n``, the sweeps ran at one clock pair each and seed 1 only, and
three lanes were simulated only in copies with the ``LANES`` default
changed.
