.. ============================================================
..  012_scan_links.rst   Scan links kept off the repair trees
.. ============================================================

====================================
Run 012: Scan Links and Repair Trees
====================================

1 Cause
=======

The stitcher connects each scan input to the output net of the flop
before it, and repair then buffers that net with the scan input still
on it. Each later repair could hang the link deeper, and on the routed
layout of commit 8730024 14 links ran through three to ten cells, the
deepest from ``u_store.current`` into ``u_hyp.position[0][1][13]``. The
chain shift simulation still passed, since buffers and inverter pairs
pass the data, but those links shifted through functional fanout trees.

2 Fix
=====

After every setup and design repair (placement, clock tree, global
route and ECO) each link that repair moved behind shared cells is put
back on the output of its flop or lockup latch, or on the net behind its
``scan_in`` buffer. This runs ahead of hold repair, so that the hold
buffers and repeaters that serve one link alone stay with it. A link
buffer for every flop would have cost about 37,000 um2, and in a trial
with link buffers on the 2,542 flops of fanout three or more, marked
dont_touch, repair still moved 4 to 8 of them behind fanout buffers.
A source net that is at the Liberty fanout limit of 8 keeps its link
where repair put it, and is counted in the stage log. None was met.

Where hold repair strings more than two cells on a link, the link's own
hold buffers are replaced by up to two delay cells
(``sg13g2_dlygate4sd3_1``). The chain order file is unchanged and still
names both ends of every link.

3 Check
=======

The floorplan check (``make check-floorplan`` in CI, ``make
check-routed`` on final.def) now follows each link of
build/flow/scan_chains.txt back from its scan input to the source that
the file gives it. It fails on more than two cells between them (a
``scan_in`` buffer counts as one), on a link that reaches another
source, and on a chain file that it cannot read. Every bad input below
was a copy under build/, never committed, and each failed.

.. table:: The link check on bad inputs

   ==========================================  ==========================================
   Bad input                                   Result
   ==========================================  ==========================================
   final.def with the SCD link of              FAIL, 1 of 5123 links through 3 cells
   ``u_hyp.position[0][1][13]`` moved behind   (the old chain check passed)
   three buffers
   chain file missing                          FAIL, cannot read the chain order
   chain file with an extra word on line 5     FAIL, line 5 unparsed
   routed DEF of commit 8730024                FAIL, 14 of 5123 links, deepest 10 cells
   ==========================================  ==========================================

4 Results
=========

The layout was rebuilt from synthesis on commit 6b9e3e8. The stages put
65, 11 and 7 links back after placement, clock tree and global route,
and the ECO found nothing to repair. The check then reported:

.. code-block:: text

   PASS scan_links: 5123 links of build/flow/scan_chains.txt, cells between
        source and scan input: 4972 at 0, 135 at 1, 16 at 2 (limit 2)

The table below compares the routed layouts before and after the fix.
Slack comes from sign-off's ``--only`` runs (parasitics before, and
slack, electrical, clocks, placement, routing, antenna, structure and
equiv after, all passed), area and utilization from the routed
floorplan check.

.. table:: Routed layout before and after

   ==================================  ==============  ==============
   Figure                              Commit 8730024  Commit 6b9e3e8
   ==================================  ==============  ==============
   links at 0 / 1 / 2 cells            4884/195/30     4972/135/16
   links deeper than 2 cells           14              0
   deepest link (cells)                10              2
   setup slack, worst (ns)             +0.541          +0.326
   hold slack, worst (ns)              +0.083          +0.088
   standard-cell area (um2)            732,856         733,132
   utilization                         55.89%          55.90%
   hold buffers                        78              135
   ==================================  ==============  ==============

Worst setup is in capture mode at the slow corner in both, on ring
inputs: from ``ring_en`` to ``u_ring.kept[64]`` before, and from
``ring_rst_n`` to ``u_ring.u_ack_sync.stage1`` after. Capture mode bounds
these inputs at one 7.518 ns period, while the flow's constraints time
them against the 50 ns ring clock, so no stage before the ECO repairs
them, and the rebuilt placement lengthened the second. The flow's own
worst setup after routing rose from +0.634 to +0.926 ns.

5 Links From the Scan Inputs
============================

Once the shift constraints and the 8x scan port buffer had moved the
placement, the link from ``scan_in[7]`` to the first flop of chain 7,
3.2 mm away in the east strip, came out three cells deep at placement
(the port buffer and two repeaters that repair had hung on it), and the
placed check in CI failed on it:

.. code-block:: text

   FAIL scan_links: 1 of 5123 links (5057 at 0, 61 at 1, 4 at 2, 1 at 3):
        scan_in[7] -> u_result.record\[2\]\[3\]$_DFFE_PP_/SCD through 3 cells

The scan input buffers are now 16x, and the nets from them to the chains
are dont_touch, so that repair leaves those wires alone. With that the
placed layout has 5,050 links at 0 cells, 71 at 1 and 2 at 2, and the
routed one 4,995, 115 and 13, and the ECO stage finds no slew or
capacitance miss on them.

6 Open Points
=============

No source net at the fanout limit was met in any run, and the
delay-cell fold ran only in the tightened copy of run 011. The chain shift
simulation, the netlist BIST check and ``make ci`` passed on the rebuilt
layout. No whole sign-off run was made, and the next one will differ
from runs/signoff.csv by more than 2% in setup and hold slack, so it
needs ``--record``.
