.. ============================================================
..  022_release21_layout.rst   Release 2.1 layout runs
.. ============================================================

================================
Run 022: Release 2.1 Layout
================================

1 Setting
=========

Release 2.1 places release 2.0's RTL, with the clock gates' test enable
on ``scan_en`` (commit 69b2e0d), on release 2.0's outline and pins. The
placement stage adds spare cell groups and builds the ``scan_en`` tree by
script (Gapan-DLU Design Plan, section 8). The runs below were made in
build folders of their own with 8 threads, and each was judged by the
flow's reports, the project's checks and a sign-off subset that leaves
out the faults and the record.

2 Placement Trials of the scan_en Tree
======================================

The tree was first judged at placement, with estimated wires, under the
flow constraints' 5.0 ns bound from ``scan_en``. That bound takes off the
capture clock's uncertainty and the setup time at each SE pin, so it
leaves about 4.2 ns for the core's pins and 3.0 ns for those of ``tck``
and ``ring_clk``. Depth counts the cells between the port buffer and an
SE pin; n/m marks a trial whose depth was not measured.

.. table:: Placement trials of the scan_en tree

   =====  ==================================================  =======  =====  ===========================
   Trial  Change                                              Buffers  Depth  Worst slack, flow bound
   =====  ==================================================  =======  =====  ===========================
   P1     leaves buf_2, three delay cells, port buffer buf_1  639      n/m    -4.73 ns, port slew 3.4 ns
   P2     port buffer buf_16, two delay cells, one slow top   639      n/m    -1.05 ns (``tdo`` SE)
   P3     repair adds repeaters on nets over 500 um           759      13     -0.48 ns
   P4     repeaters over 1,000 um, tree cells keep sizes      741      11     -0.30 ns
   P5     buf_8 and buf_16 above the leaves, 1,500 um         737      11     -0.10 ns
   P6     repeaters only on the port's net and level 2 up     662      10     +0.05 ns
   P7     top buffers halfway to the port, 2,000 um           662      8      -0.22 ns (core SE)
   P8     leaves buf_4                                        658      8      -0.02 ns (``tdo`` SE)
   =====  ==================================================  =======  =====  ===========================

Repeaters from repair settle the long nets but string up to five in a
row, and the depth limit of 8 then fails. P8 went on to routing as run
33. In run 37 every buffer above the leaves moves halfway between its
driver and the centre of its loads, which shares the 3.5 mm from the port
to the far corner out over the levels.

3 Routed Runs
=============

Each run below is ``make final handoff-views`` on the commit named, then
the project's checks and a sign-off subset (every check but lock, faults
and record). Setup and hold are the ECO stage's own, after its repair.

.. table:: Routed runs of release 2.1

   ===  =======  ==========================================  =======  =======  ============================================
   Run  Commit   Change                                      Setup    Hold     Result
   ===  =======  ==========================================  =======  =======  ============================================
   33   20005a7  first routed layout                         +0.031   +0.032   sign-off cannot read the netlist
   34   33fb101  net names of the trees and spares           +0.031   +0.032   scan link of 3 cells, views 10.6 ps off
   35   ed235bf  spares beside macros, link fold             +0.116   +0.051   views 10.4 ps off, tree depth 10
   36   41b6327  clock root buffers at their pins            +0.143   +0.070   tree depth 10, reset tree 2.124 ns
   37   a5c2140  tree buffers halfway toward their drivers   +0.002   +0.037   reset tree 2.199 ns
   38   71c58b2  core reset tree built by script             +0.085   +0.024   see section 4
   ===  =======  ==========================================  =======  =======  ============================================

Run 33. A Verilog netlist cannot give a net and a cell the same name,
and the tree and spare scripts had named each buffer's output net after
the buffer. Sign-off's netlist reader stopped on it, so rtl, equiv,
structure, crossings, power, drop and the final gate simulation could not
run:

.. code-block:: text

   ERROR rtl  0 of 1 items passed, 8 s
          error run: yosys exited with 1: final.v:162542: ERROR: Cannot add cell `\scan_en_core_0_0'
          because a signal with the same name was already created

Run 34. The nets now end in ``_out``. Sign-off's checks that ran passed,
among them rtl, equiv, structure and crossings with the 53 spare flops on
the chains, and setup and hold (+0.109 and +0.034 ns in run 33's subset).
Two project checks failed. ``make check-routed`` found one scan link
three cells deep, ``u_reset_sync.stage2`` to ``u_mbist.bist_write``,
where setup repair after the clock tree had strung three buffers of its
own in front of the scan input, more than the fold of hold cells could
take back. ``make check-views`` found ``tdo`` late by 10.6 ps in the
views against the 10 ps it allows. A sampled distance map of the spare
groups also left 311 um from the spine's foot to the nearest group,
against the 250 um of the plan, because the clearance around the macros
had kept the grid's spine column out.

Run 35. Grid points are moved off a macro only within the clearance above
or below it, which gave 58 groups, two of them in the spine, and at most
200 um to a group. The link fold now removes the surplus of repair's own
buffers on a link. The whole subset of 28 checks passed, DRC and LVS
included, and the link check passed. ``tdo`` stayed 10.4 ps off, with
``tdi`` 8 to 9 ps off (release 2.0: 2.3 and 1.5 ps), and the new
``make scan-enable-report`` found a depth of 10, since repair had strung
five repeaters after one top buffer.

Run 36. The tree builder had put ``tck``'s root buffer 340 um from its
pin, at (499.7, 200.3) um, where release 2.0 had it beside the pin. The
views lump a port's load, so the long wire from the pin moved their
``tck`` arcs. With every root buffer at its pin, ``make check-views``
passed all 144 paths, ``tdo`` within 3.1 ps. The reset tree, which repair
builds anew under the flow's bound, came out at 2.124 ns against the plan's
2.0 ns, and the ``scan_en`` tree was still 10 deep.

Run 37. With the buffers spread toward their drivers the ``scan_en``
tree needed 12 repeaters and was 6 deep, but the reset tree came out at
2.199 ns.

Run 38. The reset tree is now built by the placement stage as well: 205
pins in 26, 4 and 1 buffers below the bypass mux, 1.286 ns from stage2 to
the farthest reset pin.

4 Run 38
========

.. table:: Trees of run 38 (routed, slow corner unless named)

   ==========================================  ==========  ==========
   Figure                                      scan_en     Core reset
   ==========================================  ==========  ==========
   buffers behind the root                     653         32
   depth (cells to a pin)                      8           3
   latest arrival, slow                        2.545 ns    1.286 ns
   ==========================================  ==========  ==========

Utilization is 56.92% (606,607 um2 of cells), within the 55% to 57% of
the specification.
