.. ============================================================
..  004_clock_trunk.rst   Trial of a spine trunk for the clk tree
.. ============================================================

======================================
Run 004: Spine Trunk for the clk Tree
======================================

1 Design
========

The placed layout of run 003 was given a register tree for ``clk`` that
follows the clock structure of the design plan (section 2.4), in place of
the tree that the builder grows from the south clock pin. The run was
judged at the clock tree and global route stages and was not adopted.

2 Structure
===========

A root buffer above the clock pin drives a trunk net up the spine to one
tap buffer at the centre of each channel (y 1259, 756 and 254 um). Each tap
drives a west and an east branch buffer, and every register of ``clk`` was
moved onto the branch of its nearest channel and its side of the spine, so
that the strips are reached from the channel ends. The eleven clock gates
were moved onto gate buffers beside the tap of their channel, at most six to
a buffer. The tree builder then built a tree on each of the six branch nets,
the eleven gated nets and the ``ring_clk`` and ``tck`` nets. The root, tap,
branch and gate buffers are ``sg13g2_buf_16``, and no clock net drives more
than 8 loads.

The builder balances each net on its own. With the gates inside the branch
trees, the gated registers came out about 1.0 ns after the others. On gate
buffers of their own, the branch means still spread from 1.00 to 1.82 ns.
That was taken back to 73 ps by a buffer (``sg13g2_buf_8``, about 0.1 ns)
ahead of each early branch or gate, added in rounds until every branch lay
within 75 ps of the latest. A finer round that made those buffers weaker, with the
builder's skew bound at 50 ps, did not settle and spread the registers over
342 ps, so it was dropped.

3 Results
=========

The table below compares the standing tree with the trunk. Skew and latency
are taken from the mean of early and late arrival at the register clock pins
with the SDC's derates, read with one corner loaded, on placement parasitics
at the clock tree stage and on global routes after it. The memory lead is
the flow's own figure (late arrivals).

.. table:: Standing tree against the spine trunk

   ====================================  ==============  ==============
   Figure                                Standing tree   Spine trunk
   ====================================  ==============  ==============
   clk skew, tree stage, slow / fast     105 / 102 ps    118 / 89 ps
   clk skew, global route, slow / fast   168 / 131 ps    202 / 143 ps
   clk latency, global route, slow       1.664-1.833 ns  1.693-1.896 ns
   memory lead, global route, slow       1.041 ns        0.935 ns
   setup WNS, global route               +0.719 ns       +0.814 ns
   hold WNS, global route                +0.064 ns       +0.079 ns
   hold buffers, tree and global route   105             89
   ====================================  ==============  ==============

The trunk gives a little more setup and hold slack and needs fewer hold
buffers, but its skew is 34 ps worse at the slow corner and 12 ps worse at
the fast one on global routes. The largest part is the tree behind the
``u_hyp`` gate (703 registers), whose own spread is 89 ps, and the 73 ps
between branch means that whole buffers leave. The standing tree is kept,
since the trunk does not hold the skew.

4 Open Items
============

A finer balance (delay cells of a few tens of picoseconds, or the ``u_hyp``
tree split into two gated halves) was not tried. The trial was not routed
or signed off.
