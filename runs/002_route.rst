.. ============================================================
..  002_route.rst   Platform views, clock tree and routing
.. ============================================================

=======================================
Run 002: Clock Tree, Routing and GDS
=======================================

1 Design
========

The same RTL as in run 001 (``LANES = 2``, 5,111 registers after the reset
fixes in ``dlu_result`` and ``dlu_reset_sync``) was taken from synthesis to
a routed GDS. The flow now reads the platform's technology LEF, cell LEF and
cell Liberty, which are the views that sign-off reads. The two-port memory
views still come from the kit, since the platform has none.

2 Readable DEF
==============

Sign-off could not read the placed DEF. The kit's technology LEF names its
top via rules ``viaTop1Array`` and ``viaTop2Array``, and the DEF written
with it referred to them, while sign-off reads the platform's LEF:

::

   [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).

With the platform's LEFs the grid uses ``viagen56`` and ``viagen67``, and
the early run reads the DEF. The platform's cell Liberty differs from the
kit's only in its revision (footprints, ``sdf_cond`` forms and capacitance
ranges), so timing moved by a few picoseconds.

3 Port Budgets
==============

The early run then failed its ``sdc`` check in four modes. The test modes
gave the ring and TAP ports a zero delay, and the functional modes gave
``scan_in`` a zero delay, for which the limits have no port budget:

::

   fail input_delay/capture: ring_en, ring_rst_n, ring_si and 10 more: no [[timing.port]] gives input_ns
   fail input_delay/func: scan_in[1], scan_in[2], scan_in[3] and 4 more: no [[timing.port]] gives input_ns

These ports are now asynchronous in those modes. Each is bounded by
``set_max_delay -ignore_clock_latency`` at its clock's period, with no hold
check. The placement check in ``check_design.tcl`` counts an endpoint that
such a bound alone reaches as constrained (8 or 9 ``SCD`` pins a mode).

4 Clock Tree
============

The register trees are built from the clock ports with ``sg13g2_buf_16`` at
the root and clusters of at most 8 sinks. The memories' 48 clock pins are
taken off ``clk`` before the tree and get a branch of their own: a root
buffer above the clock pin at the south end of the spine, a buffer in the
spine at the height of each group, and one buffer beside each memory. The
branch is set to lead the registers by 0.8 to 1.0 ns at the slow corner.
Delay cells would go in at its root if it led by more. Hold is repaired at
both corners to 0.05 ns, and to 0.1 ns into the memories.

The table below gives the tree as built (slow corner, late arrivals).

.. table:: Clock trees

   ==========  =====  =============  ===========  ============
   Clock       Sinks  Leaf buffers   Latency (ns)  Skew (ps)
   ==========  =====  =============  ===========  ============
   clk         4,814  759            1.58-1.69    105
   ring_clk    250    33             0.67-0.68    15
   tck         50     10             0.68-0.87    186
   ==========  =====  =============  ===========  ============

The ``tck`` skew comes from the ``tdo`` clock mux. The memory branch leads
the registers by 0.993 ns after the tree and by 1.041 ns on global routes,
where the trunk estimates run long. With extracted wires it leads by
0.946 ns at the slow corner and by 0.363 ns at the fast one, and the worst
hold slack into a memory is 0.100 ns. The
110 hold buffers of all stages take 840 um2, or 0.12% of the cell area.

5 Routing
=========

Global routing leaves no overflow against the real track count. Against
the reduced capacity of the layer adjustments, 11 gcell edges are over by
13 tracks, all in the spine at the mouth of the northern channel
(x 1130 to 1210 um, y 1130 to 1145 um). Two antenna violations found on
the global routes of an earlier run were cured with diodes, and none are
left. Detailed routing on Metal1 to Metal5 ends with no violation.

.. table:: Timing by stage (flow SDC, slow and fast corners)

   =========  ========  ========  =========  ==============
   Stage      WNS (ns)  TNS (ns)  Hold (ns)  Parasitics
   =========  ========  ========  =========  ==============
   place      +0.950    0.0       -0.461     placement, ideal clocks
   cts        +0.892    0.0       +0.053     placement
   grt        +0.719    0.0       +0.064     global routes
   route      +0.902    0.0       +0.076     extracted
   =========  ========  ========  =========  ==============

The worst core path after routing runs in the intake, from
``u_intake.factor_current[2]`` to ``u_intake.wr_data_odd[31]`` (+0.902 ns).
In an earlier routed run it lay inside the interpolators
(``u_interp.coefficient[1][1]`` to ``u_interp.product[1][24]``, +0.994 ns).

6 Sign-off
==========

The layout checks of sign-off (slack, electrical, clocks, placement,
macros, grid, routing, antenna) were run on ``final.def`` and
``final.gds``. The first run failed ``port_buffers``: the scan ports were
buffered by nothing, since the chains are stitched after ``buffer_ports``
and repair had turned the chain ends into inverter pairs. Each scan port now
gets its own buffer at stitching, and the output gates and port buffers
are kept from repair. The next run failed one capacitance limit
(``scan_out_gate_4/X`` at 300.1 fF in shift mode) because the gate sat at
the last flop and drove the wire to the port. The gate is now placed beside
its port.

.. table:: Sign-off figures of the passing layout run

   ===============================  ===========
   Figure                           Value
   ===============================  ===========
   setup slack (capture, slow)      +0.746 ns
   setup slack (func, slow)         +0.868 ns
   hold slack (func, fast)          +0.073 ns
   clock latency                    1.674 ns
   clock skew                       0.142 ns
   port skew                        0.054 ns
   clock slew (typical)             58 ps
   router violations                0
   wire length                      3.04 m
   cell area                        726,852 um2
   utilisation                      55.7%
   ===============================  ===========

All eight layout checks pass. The worst setup path of capture mode runs
from ``u_tap.dr[23]`` to the lockup latch ``scan_lockup_0_1``, where
``tck`` runs at the core period. In functional mode it runs from
``u_intake.factor_current[4]`` to ``u_intake.wr_data_odd[31]``.

The kit's DRC deck, main and extra rules, was run by sign-off on
``final.gds`` and found no marker (18 minutes on 8 threads). The memories
are checked as black boxes, and density was not checked.

The equivalence check of the flow passes on the placed netlist, which CI
checks, and also on the routed ``final.v`` (same job, 20 s).

7 Open Items
============

LVS, power, IR drop and the rebuilt and equivalence checks of sign-off were
not run on this layout. The register tree is the builder's own topology from
the south clock pin, not a hand-placed trunk up the spine. Only the memory
branch follows that structure.
