.. ============================================================
..  interface.rst   Ports, formats, registers and behaviour
.. ============================================================

=====================================
Gapan-DLU Interface Specification
=====================================

The DLU (Doppler velocity unfolder) takes one detection at a time from the
Doppler FFT and CFAR block, resolves its Doppler ambiguity from three folded
spectra by maximum likelihood and returns one result beat per detection to
the tracking DSP. This document gives everything that is seen at the ports and
registers of the block, at the level needed to verify it. The arithmetic is
bit exact, and the reference model in ``model/`` follows it.

1 Ports
=======

All ports are listed below. Every input and output of the two streams passes
through a register at the boundary.

.. table:: Port list

   =====================  =====  ======  =========  ==================================================
   Port                   Dir    Width   Clock      Function
   =====================  =====  ======  =========  ==================================================
   ``clk``                in     1                  core clock, 133 MHz
   ``rst_n``              in     1       async      core reset, active low
   ``s_axis_tdata``       in     64      clk        spectrum input data
   ``s_axis_tvalid``      in     1       clk        spectrum input valid
   ``s_axis_tlast``       in     1       clk        last beat of a detection
   ``s_axis_tready``      out    1       clk        spectrum input ready
   ``m_axis_tdata``       out    64      clk        result data
   ``m_axis_tvalid``      out    1       clk        result valid
   ``m_axis_tlast``       out    1       clk        always 1 while ``m_axis_tvalid`` is 1
   ``m_axis_tready``      in     1       clk        result ready
   ``ring_clk``           in     1                  configuration ring clock, 20 MHz
   ``ring_rst_n``         in     1       ring_clk   ring reset, active low
   ``ring_en``            in     1       ring_clk   ring shift enable
   ``ring_si``            in     1       ring_clk   ring serial input
   ``ring_so``            out    1       ring_clk   ring serial output
   ``tck``                in     1                  TAP clock, 20 MHz
   ``trst_n``             in     1       tck        TAP reset, active low
   ``tms``                in     1       tck        TAP mode select
   ``tdi``                in     1       tck        TAP data input
   ``tdo``                out    1       tck        TAP data output, changes on the falling edge
   ``test_mode``          in     1       static     scan test mode
   ``scan_en``            in     1       clk        scan shift enable, see section 10.1
   ``scan_in``            in     8       all        scan chain inputs
   ``scan_out``           out    8       all        scan chain outputs
   =====================  =====  ======  =========  ==================================================

The three clocks are asynchronous to one another. ``test_mode`` and
``scan_en`` are 0 in functional operation and in memory BIST.

2 Spectrum Input
================

2.1 Packet format
-----------------

A detection arrives as one AXI4-Stream packet of 97 beats. A beat is taken
in a cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are both 1.
Beat 0 is the header. Beats 1 to 96 carry the three spectra in sub-frame
order, 32 beats per sub-frame, four 16-bit unsigned power bins per beat in
ascending bin order. ``s_axis_tlast`` is 1 on beat 96 only.

The header fields are given in the table below.

.. table:: Header beat (beat 0)

   =======  =========  ============================================
   Bits     Field      Meaning
   =======  =========  ============================================
   15:0     ``n0``     noise estimate of sub-frame 0, unsigned
   31:16    ``n1``     noise estimate of sub-frame 1, unsigned
   47:32    ``n2``     noise estimate of sub-frame 2, unsigned
   57:48    ``range``  range index, passed to the result
   63:58    ``angle``  angle index, passed to the result
   =======  =========  ============================================

In beat ``1 + 32s + k`` (sub-frame ``s``, 0 to 2, and ``k`` 0 to 31), bits
``16j+15:16j`` hold bin ``4k + j`` of sub-frame ``s``.

2.2 Noise scaling
-----------------

Each spectrum is scaled to the smallest of the three noise estimates, so
that every scaled bin still fits in 16 bits and the three spectra carry
weights proportional to their inverse noise. With ``m = min(n0, n1, n2)``
the scale factor of sub-frame ``s`` is

* ``f_s = 32768`` where ``n_s = m``,
* ``f_s = floor(m * 32768 / n_s)`` otherwise,

and each bin ``P`` of sub-frame ``s`` is stored as ``x = floor(P * f_s / 32768)``.
A factor can be 0 (where ``n_s > 32768 m``), which removes that sub-frame from
the sum.
A common factor changes neither the position of the maximum nor the
refinement, so the result is that of an exact inverse-noise weighting up to
the rounding above.

2.3 Flow control
----------------

``s_axis_tready`` is 0 while ``rst_n`` is asserted and after its release until
the configuration has been loaded from the ring (section 5.4). It is also 0
in these cases:

* for up to 20 cycles after each header beat, while the scale factors are computed;
* at a header beat while all 16 detection slots of the spectrum store are occupied;
* from the grant of a memory BIST run until the run has ended (section 7.3).

A slot is freed when its sweep ends, and a flagged detection's slot when it
is launched, so with ``m_axis_tready`` at 0 the input takes up to 21
headers: 16 in the store and five results in the queue and the output
register. The source may present a beat in any cycle. No beat is lost or taken twice.

2.4 Malformed packets
---------------------

A packet whose length is not 97 beats is flagged and not swept.

* ``s_axis_tlast`` on beat ``k < 96`` ends the packet at beat ``k``. The next
  beat is a header.
* Beat 96 without ``s_axis_tlast``: the following beats are taken and
  discarded up to and including the next beat with ``s_axis_tlast``. The
  beat after that is a header.

Both give a result with the ``LENGTH`` flag. A packet gives its result only
once its ``s_axis_tlast`` beat has been taken. A header whose smallest noise
estimate is 0 gives a result with the ``ZERO_NOISE`` flag, and its detection
is not swept either. A malformed or zero-noise detection still takes a
slot of the store and its result leaves in header order.

3 Unfolding
===========

3.1 Hypotheses
--------------

Hypothesis ``h`` (0 to 1023) stands for a velocity of ``h - 512`` half-bins of
the longest sub-frame. Every detection is swept over the hypothesis range
``h_lo`` to ``h_last`` of its configuration, where ``h_last = h_hi`` if
``h_hi >= h_lo``, else ``h_last = h_lo`` (a range of one).

The position of hypothesis ``h`` in sub-frame ``s`` is computed from the
ratio ``r_s`` (unsigned, 4 integer and 16 fraction bits) as

* ``t = ((h - 512) * r_s) mod 2^24``,
* ``q = floor(t / 2^11)``, a 13-bit value in units of 1/64 bin,
* integer bin ``i = floor(q / 64)`` (0 to 127) and phase ``p = q mod 64``.

3.2 Interpolation
-----------------

The interpolated power of sub-frame ``s`` at hypothesis ``h`` is

``y = max(0, floor((c0(p) x[i-1] + c1(p) x[i] + c2(p) x[i+1] + c3(p) x[i+2] + 32) / 64))``

where ``x[k]`` is stored bin ``k mod 128`` of that sub-frame and the
coefficients are the four-tap Catmull-Rom kernel at ``u = p/64``, rounded to
signed 8-bit integers as ``c_k(p) = floor(64 w_k(u) + 1/2)``:

* ``w0 = (-u^3 + 2u^2 - u) / 2``
* ``w1 = (3u^3 - 5u^2 + 2) / 2``
* ``w2 = (-3u^3 + 4u^2 + u) / 2``
* ``w3 = (u^3 - u^2) / 2``

``y`` is at most 73,727 and has 17 bits. The likelihood of ``h`` is
``L(h) = y0 + y1 + y2`` (19 bits).

3.3 Peak and refinement
-----------------------

The peak ``h*`` is the first hypothesis in sweep order whose likelihood is
the largest of the range, and ``L0 = L(h*)``.

* If ``h* = h_lo`` or ``h* = h_last`` the refinement is 0 and the result
  carries the ``EDGE`` flag. This covers a range of one and a flat likelihood,
  whose peak is ``h_lo``.
* Otherwise, with ``Lm = L(h* - 1)`` and ``Lp = L(h* + 1)``,
  ``D = 2 L0 - Lm - Lp`` and ``N = Lp - Lm``. Because ``Lm < L0`` and
  ``Lp <= L0``, ``D`` is at least 1 and ``|N| <= D``. The refinement is
  ``frac = sign(N) * floor(|N| * 128 / D)``, from -127 to 128, in 1/256
  half-bin. A zero denominator cannot occur here.

The velocity is ``v = (h* - 512) * 256 + frac`` in 1/256 half-bin of the
longest sub-frame. Neighbours are never taken across two detections.

4 Result Output
===============

Each header gives exactly one result beat, and results leave in header
order. ``m_axis_tlast`` is 1 on every beat. ``m_axis_tvalid`` and
``m_axis_tdata`` hold their values until the beat is taken. No result is lost
whatever the back-pressure on ``m_axis_tready``: the sweep waits instead.

.. table:: Result beat

   =======  ==============  ============================================================
   Bits     Field           Meaning
   =======  ==============  ============================================================
   19:0     ``velocity``    ``v``, two's complement, 1/256 half-bin
   38:20    ``peak``        ``L0``
   48:39    ``range``       from the header
   54:49    ``angle``       from the header
   55       ``CONFIG``      configuration copy of the detection (release 2.2), 0 up to release 2.1
   56       ``EDGE``        peak at either end of the range, refinement 0
   57       ``LENGTH``      malformed packet, not swept
   58       ``ZERO_NOISE``  smallest noise estimate was 0, not swept
   59       ``ABORTED``     store cleared for a memory BIST run, not swept
   63:60    ``sequence``    result number modulo 16 (release 1.1), 0 in release 1.0
   =======  ==============  ============================================================

A detection that is not swept (``LENGTH``, ``ZERO_NOISE`` or ``ABORTED``) has
``velocity``, ``peak`` and ``EDGE`` at 0, and carries ``range`` and ``angle``
from its header. An ``EDGE`` result carries ``peak = L0`` and
``v = (h* - 512) * 256``. ``LENGTH`` and ``ZERO_NOISE`` can be
set together. ``ABORTED`` is set alone.

From release 1.1, ``sequence`` is the number of result beats taken before
this one since the end of the last core reset, modulo 16, so that a lost or
repeated beat can be seen downstream. The first beat after a core reset carries 0, and the count
wraps from 15 to 0. Every result is counted, including ``LENGTH``,
``ZERO_NOISE`` and ``ABORTED`` ones, and the field holds with the rest of
the beat while ``m_axis_tready`` is 0. Only ``rst_n`` clears the count. A
``ring_rst_n`` or ``trst_n`` alone and a memory BIST run leave it counting.
In release 1.0 the field is reserved and always 0.

From release 2.2, ``CONFIG`` is the configuration copy that the detection
was marked with when its header was taken (section 5.3). The configuration
that the core loads from the ring after a core reset (section 5.4) gives
``CONFIG`` 1, whatever it was before the reset, and each later configuration
that the core takes inverts it. A change of ``CONFIG`` between two results
therefore shows that an odd number of configurations was taken between their
headers, even where the ring wrote an equal value. A comparison across a core
reset shows nothing, since ``sequence`` restarts there too. ``LENGTH``,
``ZERO_NOISE`` and ``ABORTED`` results carry their detection's bit, and the
abort of a queued result keeps it. The bit holds with the rest of the beat
while ``m_axis_tready`` is 0. Up to release 2.1 the bit is reserved and
always 0.

With two lanes and every ratio at most 1, a detection is swept in 512 cycles.
Under sustained input there are at most 540 cycles between two results. With
the block otherwise idle there are at most 560 cycles from the cycle in which
the last beat is taken to the cycle in which the result is first offered.

5 Configuration Ring
====================

5.1 Register
------------

The ring register holds the configuration below, 80 bits. The reset value is
every ratio 1.0 and the full hypothesis range.

.. table:: Ring register

   =======  =========  ==========  ===========================================
   Bits     Field      Reset       Meaning
   =======  =========  ==========  ===========================================
   19:0     ``r0``     0x10000     sub-frame 0 period over the longest, 4.16
   39:20    ``r1``     0x10000     sub-frame 1 period over the longest, 4.16
   59:40    ``r2``     0x10000     sub-frame 2 period over the longest, 4.16
   69:60    ``h_lo``   0           first hypothesis of the sweep
   79:70    ``h_hi``   1023        last hypothesis of the sweep
   =======  =========  ==========  ===========================================

A ratio above 1 stands for a sub-frame longer than the reference and is
legal. The throughput figure of section 4 holds with every ratio at most 1.
Larger ratios can stall a lane (section 8.1) and lengthen the sweep.

5.2 Shift and update
--------------------

Signals are sampled on the rising edge of ``ring_clk``. In each cycle with
``ring_en`` at 1 the shift register moves one place towards bit 0, taking
``ring_si`` into bit 79. ``ring_so`` is bit 0 of the shift register. The
first bit sent therefore ends in bit 0, and the bits shifted out are the
earlier contents, so that blocks can be chained. The first rising edge with
``ring_en`` at 0 after one or more shifts is an update: the shift register is
taken as a new configuration. The shift register keeps its value, so that a
further 80 shifts read back the last value written. Its reset value is the
reset configuration.

5.3 Transfer to the core
------------------------

The core keeps two copies of the configuration, the current one and the
previous one, and marks each stored detection with the copy that was current
when its header was taken. A detection is always swept with that copy.

An update is offered to the core through a four-phase handshake, and its
bits are held steady until the core acknowledges. The core takes it as soon
as no stored detection uses the previous copy, and the taken value becomes the
current copy. A header counts as taken in the cycle of its handshake at the
port. Detections whose headers are taken in the same cycle as the update, or
later, use the new value.

While an update waits for its acknowledge, a further update is kept in a
second register and offered next. Each further update replaces the kept one,
so the latest write always takes effect and the ones between may be skipped.

5.4 Load after a core reset
---------------------------

After ``rst_n`` the core asks the ring to offer its configuration again, and
holds ``s_axis_tready`` at 0 until it has taken it. The core takes exactly
one configuration before ``s_axis_tready`` rises, and ``CONFIG`` is 1 until
the next ring write is taken (section 4). An offer in progress when
``rst_n`` is asserted is withdrawn without a take, and the reload's offer
starts after the release. The reload gives the
ring's latest update whose update edge comes before the ``rst_n`` release,
or the reset configuration where a ring reset came after that update. An
update whose edge comes after the release, but before the ring starts the
reload's offer, is loaded in its place and not taken again.

``s_axis_tready`` rises at most 8 ``ring_clk`` periods and
20 ``clk`` cycles after the later of the ``rst_n`` and ``ring_rst_n``
releases. ``ring_clk`` must therefore run for ``s_axis_tready`` to rise
after ``rst_n``. No reset needs a spacing from another reset, from a ring
write or from the core's take.

6 TAP
=====

6.1 Controller and instructions
-------------------------------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register. TDI
and TMS are sampled on the rising edge of ``tck``, and ``tdo`` changes on the
falling edge. ``tdo`` is 0 outside Shift-IR and Shift-DR. Capture-IR loads
``0001``. From release 3.1 the instruction register loads on the falling edge
of ``tck`` in Update-IR, and the run request on the falling edge in
Update-DR, as IEEE 1149.1 gives. Release 3.0 loads both on the rising edge
that leaves those states. Section 6.3 lists where each release departs from
IEEE 1149.1.

.. table:: Instructions

   ========  ================  =======  =========================================
   Code      Name              Length   Data register
   ========  ================  =======  =========================================
   ``0001``  ``IDCODE``        32       0x4D1A0001, loaded in Capture-DR
   ``1000``  ``MBIST_CTRL``    1        bit 0: run request
   ``1001``  ``MBIST_STATUS``  13       bit 0 done, bits 12:1 fail per memory
   ``1111``  ``BYPASS``        1        0 loaded in Capture-DR
   others    ``BYPASS``        1        as ``1111``
   ========  ================  =======  =========================================

Data registers shift towards bit 0, so bit 0 leaves on ``tdo`` first. The
instruction register is ``IDCODE`` and the run request 0 at once when
``trst_n`` falls. From release 3.1 both are also set so at the falling edge of
``tck`` in Test-Logic-Reset reached through ``tms``. Release 3.0 sets the
instruction from the first rising edge there and keeps the request (section
6.3).
The IDCODE holds version 4, part number 0xD1A0 and manufacturer field 0,
which chip integration replaces with its own. Version 4 (0x4D1A0001) is
release 3.3. Releases 3.1 and 3.2 read version 3 (0x3D1A0001), releases
2.2 and 3.0 version 2 (0x2D1A0001), and releases up to 2.1 version 1
(0x1D1A0001).

6.2 Memory BIST registers
-------------------------

``MBIST_CTRL`` captures the present run request and sets it on the falling
``tck`` edge in Update-DR (release 3.0: the rising edge that leaves
Update-DR, section 6.3). Test-Logic-Reset clears it from release 3.1.
A run starts when the core sees the request rise (section 7.3). Writing 0
clears the request and has no other effect.

``MBIST_STATUS`` is loaded in Capture-DR. Bit 0 is 1 once the last run has
finished, and 0 while a run is in progress. Bits 12:1 are the fail bits of memories 0 to 11, and read 0 while
bit 0 is 0. Memory ``4s + b`` is bank ``b`` of sub-frame ``s``. A fail bit is
1 when any read of that memory in the run returned a wrong bit. The status
reaches the TAP through a synchronizer and follows the core by up to three
``tck`` cycles, so a status read within three ``tck`` cycles of a run request
or of a core reset can show a mix of old and new bits. A run lasts far
longer than that.

6.3 Departures from IEEE 1149.1
-------------------------------

Releases 3.1 to 3.3 keep three of release 3.0's departures, each of which
needs a port or a new cell. ``make tap-check`` simulates the TAP on the
RTL, and ``make tap-check-netlist`` what its ports show on the final
netlist.

.. table:: Departures from IEEE 1149.1, from release 3.1

   ==================  ===================================  ======================================================
   State or pin        This TAP                             Effect at the ports, and why it stays
   ==================  ===================================  ======================================================
   ``tdo``             Driven 0 outside Shift-IR and        As in release 3.0. An output enable needs a port.
   ..                  Shift-DR; the standard sets it
   ..                  inactive.
   ``tdo``             With ``test_mode`` at 1, changes on  As in release 3.0. A falling-edge ``tdo`` in test
   ..                  the rising edge of ``tck``.          mode needs a second clock select, a new cell.
   Instructions        No boundary-scan register, no        As in release 3.0. A boundary register needs new
   ..                  ``SAMPLE/PRELOAD`` or ``EXTEST``.    cells and ports.
   ``test_mode``       The instruction, the request and     A change of ``test_mode`` is an edge on that clock:
   ..                  ``tdo`` take inverted ``tck`` with   1 to 0 with ``tck`` low, or 0 to 1 with ``tck``
   ..                  ``test_mode`` at 0 and ``tck`` with  high, is a rising edge, which can load the
   ..                  it at 1.                             instruction or a request. ``test_mode`` must change
   ..                                                       with ``trst_n`` low, or 1 to 0 with ``tck`` high and 0
   ..                                                       to 1 with ``tck`` low. In test mode the clear in
   ..                                                       Test-Logic-Reset comes at the rising edge in it.
   ==================  ===================================  ======================================================

The rest of this section is release 3.0's. The table lists every step, read
state by state from release 3.0's RTL (``rtl/dlu_tap.sv``), where the TAP
departs from IEEE 1149.1, with its effect at the ports. ``make tap-check``
simulates each of them on the RTL, with the request's cycles after ``rst_n``
of section 7.3. Every other step follows the standard: the controller moves
on the rising edge of ``tck``, ``trst_n`` resets it asynchronously to
Test-Logic-Reset, Capture-IR and Capture-DR load on the rising edge that
leaves them, Shift-IR and Shift-DR shift on the rising edge in them, and
``tdo`` changes on the falling edge with ``test_mode`` at 0.

.. table:: Departures from IEEE 1149.1, release 3.0

   ==================  ===================================  ======================================================
   State or pin        This TAP                             Effect at the ports
   ==================  ===================================  ======================================================
   Update-DR           The run request loads on the rising  The request changes half a ``tck`` period later than
   ..                  edge that leaves Update-DR; the      the standard gives (25 ns at 50 ns). The grant's
   ..                  standard updates on the falling      cycles in section 7.3 count from this rising edge.
   ..                  edge in Update-DR.                   No other data register has an update stage.
   Update-IR           The instruction loads on the rising  None: the instruction steers only Capture-DR,
   ..                  edge that leaves Update-IR; the      Shift-DR, Update-DR and ``tdo`` in Shift-DR, and
   ..                  standard updates on the falling      Capture-DR ends at least two rising edges after that
   ..                  edge in Update-IR.                   load (Select-DR-Scan, then Capture-DR).
   Test-Logic-Reset    Instruction: ``IDCODE`` from the     None: Capture-DR ends at least three rising edges
   ..                  first rising edge in the state,      after that edge (Run-Test/Idle, Select-DR-Scan,
   ..                  whether it leaves or stays; the      Capture-DR), and ``tdo`` is 0 meanwhile. With
   ..                  standard sets it on entering the     ``trst_n`` the instruction is ``IDCODE`` at once.
   ..                  state.
   Test-Logic-Reset    Run request: cleared only by         A request at 1 stays 1 through a reset made with
   ..                  ``trst_n``, not in Test-Logic-Reset  ``tms`` alone. It starts no run there, since a run
   ..                  reached through ``tms``. The         starts on a rise, but a later ``rst_n`` released
   ..                  standard keeps test logic from       with the request still at 1 starts one (section
   ..                  acting on the system logic in that   7.3), with ``s_axis_tready`` at 0 for up to 6,000
   ..                  state.                               cycles. A chip that resets the TAP with ``tms`` must
   ..                                                       write 0 to ``MBIST_CTRL`` or pulse ``trst_n``.
   ``tdo``             Driven 0 outside Shift-IR and        None in a series chain. A chip that joins ``tdo``
   ..                  Shift-DR; the standard sets it       pins in parallel, or needs a tri-state output, must
   ..                  inactive (high impedance).           add the enable.
   ``tdo``             With ``test_mode`` at 1, changes on  Each bit comes half a period later than the standard
   ..                  the rising edge of ``tck``, so that  gives, from the rising edge that ends its Shift cycle.
   ..                  scan shifts every flop on one edge   A tester strobes it before the next rising edge; a TAP
   ..                  (section 10).                        behind this one in a chain would take it one edge
   ..                                                       late. In the func and memory test modes
   ..                                                       ``test_mode`` is 0.
   Instructions        No boundary-scan register and no     A chip's ``SAMPLE/PRELOAD``, ``EXTEST`` or any other
   ..                  ``SAMPLE/PRELOAD`` or ``EXTEST``,    code outside ``0001``, ``1000`` and ``1001`` selects
   ..                  which the standard requires of a     this TAP's 1-bit bypass register. The chip's own TAP
   ..                  chip's TAP.                          and boundary register provide them.
   ==================  ===================================  ======================================================

7 Memories and Memory BIST
==========================

7.1 Spectrum store
------------------

The store has twelve two-port 256 x 32 SRAMs and holds 16 detections. Pair
``j`` of sub-frame ``s`` (bins ``2j`` in bits 15:0 and ``2j+1`` in bits 31:16) of
the detection in slot ``d`` lies in memory ``4s + (j mod 4)`` at address
``16d + floor(j / 4)``. Port A writes and port B reads. A slot is written only
while it is free of any sweep, and read only after its last beat is written,
so the two ports never meet on one address.

7.2 March C-
------------

A memory BIST run tests memories 0 to 5 and then 6 to 11, six at a time,
with March C- on a solid background:
``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``.
Each operation of an element finishes before the next begins (one read or
write per cycle on the six memories), writes go through port A's BIST pins
and reads through port B's. The run takes at most 6,000 core cycles from the
request to the done bit when the block is idle. A run starts once the
results that it aborts are in the result queue (7.3), so back-pressure at the
result port delays it only while the queue and the output register are full.

7.3 Start, traffic and resets
-----------------------------

A rising run request is granted at the next packet boundary: at once if no
packet is in progress, else after the beat with ``s_axis_tlast``. From the
grant ``s_axis_tready`` is 0. Every detection then in the store, including one
being swept, gives a result with the ``ABORTED`` flag, in header order, because
the run overwrites the store. The run starts once these results have been
handed to the result queue and no read is in flight. When it ends the done
bit is set and ``s_axis_tready`` returns to 1.

From release 3.1 the TAP drives the request from the falling edge of ``tck``
in Update-DR, as IEEE 1149.1 gives, and that edge is the request edge below.
Release 3.0 drives it from the rising edge that leaves Update-DR, half a
``tck`` period later (25 ns at 50 ns), and that rising edge is its request
edge. Section 6.3 lists release 3.0's other departures that concern the
request: ``MBIST_CTRL`` loads on the rising edge that leaves Update-IR, and
Test-Logic-Reset reached through ``tms`` does not clear the request. The
request reaches the core through a two-stage
synchronizer on ``clk``. Where the request edge falls in ``clk`` cycle C, clear
of both ``clk`` edges by more than a setup and a hold time, the first stage
takes it at the edge that starts cycle C + 1 and the second stage at the edge
that starts cycle R = C + 2. The table below gives the cycles that follow.
Cycle numbers count rising ``clk`` edges, and a cycle begins at its edge.

.. table:: From the request to the grant

   ==============  ================================================================
   Cycle           ``s_axis_tready``
   ==============  ================================================================
   up to R + 1     follows the traffic as in section 2.3, because it is registered
   ..              and was computed before the core saw the request; a header
   ..              taken in any of these cycles makes a packet in progress
   R + 2           0 where no packet is in progress after the beats of cycle R + 1:
   ..              this edge is the grant
   later           with a packet in progress, follows the traffic up to the beat
   ..              with ``s_axis_tlast``, and is 0 from the next cycle, whose edge is
   ..              the grant
   ==============  ================================================================

The grant decides, at its edge, which results are aborted. A result that is
complete before the grant keeps its value, however long it waits at the
result port. A ``LENGTH`` or ``ZERO_NOISE`` result is complete when its
detection is launched, in header order once the sweep ahead of it has ended,
so it can be kept behind an ``ABORTED`` result whose sweep had ended but was
still in the pipeline. Every other detection taken before the grant, whether
stored, being swept or in the sweep's pipeline, gives ``ABORTED``. With
``m_axis_tready`` at 1, a kept result is offered by the cycle after the grant
or, behind an ``ABORTED`` result, by the cycle after it (the next in line one
cycle later each), and an ``ABORTED`` result from the second cycle after the
grant. The result queue holds four results ahead of the
output register, so at most five kept results wait behind a stalled result
port, and the last ``ABORTED`` result enters the queue at most five cycles
before it is taken while ``m_axis_tready`` is 1. The run takes at most 6,000
cycles from the request edge when the block is idle, and from the
cycle in which the last ``ABORTED`` result enters the queue otherwise.

A ``trst_n`` during a run does not stop it, and the status can be read once
the TAP is out of reset. From release 3.1 the same holds for Test-Logic-Reset
reached through ``tms``, which clears the request at its falling edge. The
core starts a run on the request's rise, and Test-Logic-Reset comes at least
three ``tck`` periods after Update-DR, so a request once loaded is seen and
its run goes ahead. A ``rst_n`` during a run stops it, and clears the
done and fail bits. The BIST reads and writes stop at once, and the memories
leave BIST mode at the next ``clk`` edge, so that no access falls in the
cycle before that change, as the macro's datasheet requires. A run request
that is still 1 when ``rst_n`` is released is seen as rising and starts a
new run. From release 3.1 it can only be one written since the last
Test-Logic-Reset. The core reset clears the request's synchronizer, and ends only
when the reset synchronizer (section 9) has taken the release through its
two stages. Where ``rst_n`` rises in ``clk`` cycle K, clear of both ``clk``
edges by more than a recovery and a removal time, the reset synchronizer's
stages take the release at the edges that start cycles K + 1 and K + 2, the
core reset ends after the edge of K + 2, and the request's synchronizer
takes the 1 at the edges of K + 3 and R = K + 4. The core thus sees the
request as if its ``tck`` edge fell in cycle K + 2, and the table above
applies from R. The configuration reload (section 5.4) holds
``s_axis_tready`` at 0 beyond R + 1, so no packet is in progress and the
grant is R + 2 = K + 6.

8 Internal Behaviour Seen at the Ports
======================================

8.1 Lanes and stalls
--------------------

The sweep handles ``LANES`` hypotheses per cycle (2 in this design). In each
sub-frame the taps of all lanes must fall in a window of eight bins that
starts with lane 0's first tap ``i - 1`` (modulo 128) rounded down to an even
bin, and wraps modulo 128. A lane whose taps leave the
window in any sub-frame waits, with every higher lane, and is taken as lane 0
in the next cycle. Stalls change the cycle count only, never a result.

8.2 Order where requests meet
-----------------------------

The table below lists every resource where two requests can meet, and the
outcome. The rows that name cycle R are memory BIST requests against
traffic, with R the cycle in which the request's synchronizer gives 1
(section 7.3).

.. table:: Requests on one resource

   ===================================================  =================================================================
   Meeting                                              Outcome
   ===================================================  =================================================================
   write and read on one SRAM address                   cannot occur: a slot is never written and read at once (7.1)
   ring update against a sweep                          the sweep keeps its detection's copy; the update waits (5.3)
   ring update against another update                   the latest one wins (5.3)
   MBIST request against traffic                        granted at the packet boundary, stored detections aborted (7.3)
   header in cycle R - 1, R or R + 1                    the header is taken and its packet completes; the grant follows
   ..                                                   its last beat, and its detection is ``ABORTED``
   header offered in cycle R + 2                        the header waits; the grant is R + 2, and the header is taken in
   ..                                                   the cycle in which ``s_axis_tready`` returns to 1
   request in the scale-factor stall                    the packet is in progress; the grant follows its last beat, and
   ..                                                   its detection is ``ABORTED``
   request mid-packet                                   the grant follows the packet's last beat
   last beat in cycle R - 1 or R                        a next header offered at once is taken in the cycle after the
   ..                                                   last beat; the grant follows that packet's last beat
   last beat in cycle R + 1                             the grant is R + 2; a next header offered at once waits for the
   ..                                                   end of the run
   request between packets, source idle                 the grant is R + 2; detections being swept or stored are
   ..                                                   ``ABORTED``
   header at a full store, sink stalled                 the grant is R + 2; the 16 stored detections are ``ABORTED``,
   ..                                                   results complete before the grant keep their values, and the
   ..                                                   header is taken when the run ends
   MBIST request against a run                          a request that rises during a run starts nothing; the request
   ..                                                   must fall and rise again after done
   request that falls and rises again before its grant  one run
   header against a full store                          the header waits with ``s_axis_tready`` at 0 (2.3)
   ===================================================  =================================================================

9 Resets
========

Each clock domain has its own reset. Each is asserted asynchronously.
``rst_n`` is released into the core through a two-stage synchronizer.
``ring_rst_n`` and ``trst_n`` act directly on their domains and must be
released synchronously to ``ring_clk`` and ``tck`` with the port timing of
those interfaces, so that the ring and the TAP act on the first rising edge
after release.

.. table:: Reset lengths and effects

   ===============  =====================  ================================================================
   Reset            Minimum length         Effect
   ===============  =====================  ================================================================
   ``rst_n``        4 ``clk`` cycles       core idle and store empty, results in flight lost
   ..                                      result ``sequence`` back to 0 (release 1.1)
   ..                                      ``s_axis_tready`` and ``m_axis_tvalid`` at 0
   ..                                      MBIST run stopped, done and fail bits cleared
   ..                                      a request still at 1 is seen at R = K + 4, with
   ..                                      the release in cycle K, and starts a run (7.3)
   ..                                      configuration reloaded from the ring (5.4)
   ``ring_rst_n``   2 ``ring_clk`` cycles  shift register and kept update back to reset values,
   ..                                      shifts not yet updated are forgotten
   ..                                      offer in progress withdrawn, core copies kept, or the
   ..                                      offer taken whole where the core takes it as the reset
   ..                                      comes
   ..                                      the next reload gives the reset configuration (5.4)
   ``trst_n``       2 ``tck`` cycles       TAP in Test-Logic-Reset with instruction ``IDCODE``
   ..                                      run request cleared, a running MBIST continues
   ..                                      (Test-Logic-Reset through ``tms``, from release 3.1:
   ..                                      ``IDCODE`` and request 0 at the falling ``tck`` edge
   ..                                      there; release 3.0: ``IDCODE`` from the first rising
   ..                                      edge there, request kept, section 6.3)
   ===============  =====================  ================================================================

The ring and TAP lengths let the core's synchronizers see the withdrawn
handshake (a ``ring_clk`` or ``tck`` cycle is more than six ``clk`` cycles).
A port is not ready for a transfer while the logic behind it is in reset:
the first rising edge after ``ring_rst_n`` or ``trst_n`` is released already
acts, and ``s_axis_tready`` rises only after the configuration reload.

10 Test Modes
=============

Every clock gate is open while ``scan_en`` is 1, so in capture a gated
register loads only where its own enable is 1. With ``test_mode`` at 1 the
core reset synchronizer is bypassed so that ``rst_n`` acts directly, the
TAP's falling-edge registers are clocked on the rising edge of ``tck``, and
the SRAM memory enables are held off. ``scan_en`` at 1 selects shift and at
0 capture. The RTL ties
``scan_out`` to 0. In the netlist each bit is the last cell of its chain
gated by ``scan_en``, so it is 0 whenever ``scan_en`` is 0.

10.1 Shift
----------

The tester shifts with one waveform on ``clk``, ``ring_clk`` and ``tck``: a
period of 40 ns (25 MHz), all three rising together at the start of the
cycle and falling at 20 ns. The block tolerates a skew of up to 1.0 ns
between the three clock pins in either direction, which the shift
constraints add to the uncertainty of every path between two of the clocks.
Chain 0 passes from the TAP's flops to the ring's and then to the core's,
with a lockup latch at each change of clock, and chains 1 to 7 contain core
flops only.

The timing of the scan ports is given below relative to the rising clock
edge. ``scan_in[0]`` counts from ``tck``, the other inputs and every output
from ``clk``.

.. table:: Scan port timing in shift

   =================  =========================================================
   Port               Requirement
   =================  =========================================================
   ``scan_in``        changes between 0 and 20 ns after an edge, taken at the next
   ``scan_en``        changes between 0 and 20 ns after an edge, so at least 20 ns
                      before the next edge that must see it
   ``scan_out``       valid 20 ns before an edge, held until that edge
   =================  =========================================================

``scan_out`` must be strobed only once ``scan_en`` has been steady for a
whole cycle, because a change of ``scan_en`` is allowed two cycles to reach
the output gates. The first strobe after capture therefore comes one cycle
after ``scan_en`` rises. ``test_mode`` is held at 1 for the whole pattern set.

10.2 Capture
------------

Capture runs at 133 MHz with ``scan_en`` at 0, and each pattern captures
one clock domain only. The test program pulses one of ``clk``, ``ring_clk``
and ``tck`` in the capture cycle and holds the other two low. Paths between
two domains are timed without hold in capture, because the three clock trees
are not balanced against each other. With one domain pulsed, a crossing path
is launched by the last shift edge of its own domain and never by an edge
near the capture pulse, so no captured value rests on an unchecked hold
time. Masking the crossing endpoints instead would need the list of them in
the test program, which pulsing one domain avoids.
