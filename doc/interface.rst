Chebba-PID interface
====================

Chebba-PID takes tracks from the tracklet merger, one tracklet of 256 bits
over two beats of 128 bits, and returns one 32-bit result for each track to
the trigger decision unit. Configuration packets share the tracklet input.
A 144-bit event-data bus of the readout chain passes through the block with
a fixed latency of two cycles. This document gives what you see at the ports
and in the configuration registers, fully enough to verify the block from it.
The reference model (``model/chebba_model.py``) follows it bit for bit.

Every output is driven straight from a flip-flop. All inputs are sampled on
the rising edge of ``clk``.

Ports
-----

=====================  =====  =========  =====================================================
Port                   Dir    Width      Description
=====================  =====  =========  =====================================================
``clk``                in     1          Clock, 133 MHz (7.5 ns) in mission mode, 25 MHz in scan shift
``rst_n``              in     1          Reset, active low, from a register on ``clk`` while ``clk`` runs, released through a two-stage synchronizer
``trk_in_data``        in     128        Tracklet or configuration beat
``trk_in_valid``       in     1          Beat valid
``trk_in_sop``         in     1          Asserted with beat 0 of every tracklet and configuration packet
``trk_in_last``        in     1          Asserted with beat 1 of a track's last tracklet
``trk_in_ready``       out    1          The block accepts the beat in this cycle
``res_data``           out    32         Result, see `Result`_
``res_valid``          out    1          Result valid for one cycle, no backpressure
``evt_in``             in     144        Event data from the link receivers
``evt_out``            out    144        ``evt_in`` delayed by exactly two cycles
``scan_en``            in     1          Scan shift enable, held at 0 in mission mode
``test_mode``          in     1          Test mode, held at 1 in scan shift and 0 in mission mode
``scan_in``            in     8          Scan chain inputs
``scan_out``           out    8          Scan chain outputs, tied low in the RTL and stitched by the flow
=====================  =====  =========  =====================================================

In mission mode ``clk`` may stop in either phase and restart, and may run
slower than 133 MHz with each phase at least 3.75 ns.

A beat is accepted at a rising edge of ``clk`` at which ``trk_in_valid`` and
``trk_in_ready`` are both high. ``trk_in_ready`` does not depend on
``trk_in_valid``. The sender may hold or drop a beat while ``trk_in_ready`` is
low, and may insert idle cycles anywhere.

Parameter
---------

=========  =======  ==========================================================
Parameter  Default  Description
=========  =======  ==========================================================
``LANES``  12       Time bins that the gain array handles per cycle. The block is hardened at 12, and the figures in this document that depend on it are given at 12 lanes. A value of 6 is used only for trial synthesis.
=========  =======  ==========================================================

Tracklet format
---------------

A tracklet is 256 bits, beat 0 first. Bit *n* of the tracklet is bit *n* of
beat 0 for *n* < 128 and bit *n* - 128 of beat 1 otherwise.

=================  ==============  ==============================================
Bits               Field           Meaning
=================  ==============  ==============================================
15:7               tag             Track tag, copied to the result
6:4                layer           Detector layer 0 to 5; 6 is reserved, 7 marks a configuration packet
3:0                momentum bin    Unsigned, 0 to 15
16+10k+9:16+10k    charge *k*      Drift-time charge of time bin *k* (0 to 23), unsigned 10 bits
=================  ==============  ==============================================

Charge 11 occupies bits 135:126, so it straddles the two beats.

A packet with layer code 6 is accepted and discarded. It takes no buffer
slot, opens and closes no track, and its ``trk_in_last`` is ignored.

Framing
-------

Every packet is two beats. Beat 0 carries ``trk_in_sop`` = 1 and beat 1
carries ``trk_in_sop`` = 0. ``trk_in_last`` is read on beat 1 of a tracklet
and ignored on beat 0 and on configuration packets.

The ingress discards beats until it sees a beat with ``trk_in_sop`` = 1. This
is its state after a reset. After that it checks every beat:

* A beat 0 without ``trk_in_sop`` is a framing error. The beat is discarded,
  and the ingress discards beats until the next beat with ``trk_in_sop``.
* A beat with ``trk_in_sop`` where beat 1 is due is a framing error. The
  packet that is missing its beat 1 is discarded, and the beat is taken as
  beat 0 of a new packet.

A discarded packet has no effect at all. Discarded beats are still accepted,
so ``trk_in_ready`` does not fall because of a framing error.

Tracks
------

A track is a run of tracklets with strictly rising layers and the same tag.
The block keeps one open track. A tracklet (layer 0 to 5) opens a new track
when no track is open, when its layer is not above the layer of the open
track's previous tracklet, or when its tag differs from the open track's
tag. The open track is then closed first, and its result comes out before
any result of the new track. A tracklet with ``trk_in_last`` on its beat 1
closes its own track after it. A track therefore has at most six tracklets.

A track that is open when no further tracklet comes stays open. Always end
a track with ``trk_in_last``: only then is its latency bounded.

Configuration packets do not open or close tracks. A track may be open
across a packet (see `Ordering`_).

Processing
----------

For each tracklet the block computes:

#. Products. For each bin *k*, ``p[k] = (q[k] * g[layer][k] + 256) >> 9``,
   where ``q[k]`` is the charge and ``g`` the 10-bit gain with 9 fraction
   bits. The largest product is 2044, so 11 bits hold it without saturation.
#. Window sums, exact. ``total`` is the sum of all 24 products. ``early``
   is the sum of ``p[k]`` for ``early_start <= k <= early_end`` and ``late``
   the same over the late window. Each fits 16 bits.
#. Cluster. For each start bin *s* from 0 to 21 with ``late_start <= s``
   and ``s + 2 <= late_end``, the three-bin sum ``c[s] = p[s] + p[s+1] +
   p[s+2]`` is formed. ``cmax`` is the largest of them and ``cpos`` the
   smallest *s* that gives it. The cluster passes when at least one *s* is
   in range and ``cmax * 256 >= total * cluster_fraction``.
#. Codes. ``mclass`` is the number of momentum thresholds ``m0``, ``m1``,
   ``m2`` that the momentum bin is greater than or equal to. ``ecode`` is the
   number of early thresholds ``e0``, ``e1``, ``e2`` that ``early`` is
   greater than or equal to, and ``lcode`` the same for ``late`` against
   ``l0``, ``l1``, ``l2``. ``ctime`` is 0 when the cluster does not pass,
   1 when ``cpos < ct1``, 2 when ``ct1 <= cpos < ct2`` and 3 otherwise.
#. Likelihood. The address ``{mclass, ecode, lcode, ctime}`` (two bits each,
   ``mclass`` in bits 7:6) reads a 16-bit two's complement log-likelihood
   ratio from the likelihood table.

For each track the block sums the ratios of its tracklets exactly (missing
layers add zero), clips the sum to the range -128 to +127, adds 128 and
reads the 16-bit probability at that address of the probability table. The
flag is set when the probability is greater than or equal to the trigger
threshold, both unsigned.

Result
------

=========  ===========  ====================================================
Bits       Field        Meaning
=========  ===========  ====================================================
31:23      tag          The track's tag
22:7       probability  Probability table entry
6          flag         Probability >= trigger threshold
5:0        layer mask   Bit *n* set when the track has a tracklet in layer *n*
=========  ===========  ====================================================

``res_data`` holds its value between results and is 0 after a reset.

Configuration packets
---------------------

A configuration packet has the tracklet's shape with layer code 7. Its
header selects a target and an address, and its 240 payload bits (packet
bits 255:16) carry the data.

==========  ============  ==================================================
Bits        Field         Meaning
==========  ============  ==================================================
15:13       target        0 gains, 1 thresholds, 2 likelihood table, 3 probability table, 4 to 7 reserved
12:7        address       Gain layer (0 to 5) or table block (0 to 31)
6:4         layer code    7
3:0         --            Ignored
==========  ============  ==================================================

A packet with a reserved target, a gain address above 5 or a table address
above 31 travels through the buffer like any other and changes nothing.

Gains (target 0) load the 24 gains of one layer. Gain *k* is in packet bits
16+10k+9:16+10k, the place of charge *k* in a tracklet.

Table blocks (targets 2 and 3) write eight entries. Payload word *i* is
packet bits 16+16i+15:16+16i. Words 0 to 7 go to table entries
``8 * address + i``, and words 8 to 14 are ignored.

Thresholds (target 1) load every register below at once. The address is
ignored.

=======  ========  ======================  =============================================
Word     Bits      Register                Meaning
=======  ========  ======================  =============================================
0        4:0       ``early_start``         First bin of the early window
0        12:8      ``early_end``           Last bin of the early window
1        4:0       ``late_start``          First bin of the late window
1        12:8      ``late_end``            Last bin of the late window
2        7:0       ``cluster_fraction``    Fraction of the total, in 1/256
3        4:0       ``ct1``                 First cluster-time boundary, a bin
3        12:8      ``ct2``                 Second cluster-time boundary, a bin
4        3:0       ``m0``                  Momentum threshold 0
4        7:4       ``m1``                  Momentum threshold 1
4        11:8      ``m2``                  Momentum threshold 2
5 to 7   15:0      ``e0`` to ``e2``        Early charge thresholds
8 to 10  15:0      ``l0`` to ``l2``        Late charge thresholds
11       15:0      ``trigger``             Trigger threshold on the probability
=======  ========  ======================  =============================================

Bits not listed are ignored. A window is empty when its start is above its
end, and bins 24 to 31 do not exist.

The configuration is undefined after power-up. Load every gain layer, the
thresholds and both tables before you rely on a result. A reset keeps the
applied configuration: gains, thresholds and both tables. Packets that are
still in the buffer or being applied when the reset is asserted are lost, so
send them again. A packet that was being applied may be partly applied.
A packet has surely taken effect once a result has come out for a track
with a tracklet sent after it. After a reset, send again every packet for
which none had.

Ordering
--------

Configuration packets travel through the charge buffer in stream order with
the tracklets. When the read side reaches a packet, it stops reading and
waits until every earlier tracklet and every earlier closed track has left
the stages that use configuration. It then applies the packet and resumes.
A packet therefore takes effect for every tracklet after it and for no
tracklet before it. A track that is open across a packet keeps its running
sum. It is closed with the probability table and trigger threshold in force
when it closes, and its earlier tracklets keep the ratios that they were
given.

Where requests can meet, the outcome is as follows.

===================================================  ==========================================================
Requests                                             Outcome
===================================================  ==========================================================
Read and write on one buffer bank in one cycle       The read goes first. The word is written in the next cycle in which its bank is not read. No data is lost, and latency grows by at most one cycle.
Configuration packet against tracklets in flight     Stream order, as above.
Table write against a lookup                         Cannot meet: lookups have drained before a table is written.
Two packets for one register or table entry          The later one in stream order wins.
Buffer full                                          ``trk_in_ready`` falls. No beat is lost or duplicated. Outside reset, ``trk_in_ready`` falls only when all 256 slots are taken, a packet whose beat 0 has been accepted holding one.
Tag change or falling layer against an open track    The open track closes first.
Reset against a beat                                 No beat is accepted while ``rst_n`` is low or until ``trk_in_ready`` rises after the release.
Reset against the block's state                      See `Reset`_.
===================================================  ==========================================================

Each configuration packet stops the read side for 11 cycles, plus one
cycle for each table entry that it writes. At the full input rate the read
side has no spare cycles, so that stall stays as a backlog in the buffer
until the input pauses. Load the tables while the input is idle: loading
both tables (64 packets) during traffic fills the buffer, and
``trk_in_ready`` then holds the sender back.

Throughput and latency
----------------------

The charge buffer holds 256 packets. At 12 lanes a tracklet takes two
cycles of the read side, so the block keeps up with one beat in every cycle
and a six-layer track every 12 cycles, with ``trk_in_ready`` high throughout
when no configuration packet intervenes.

Latency is counted in rising edges. A beat accepted at edge 0 has latency
*n* when the receiver first samples the matching output at edge *n*.

=========================  ========  ======================================================================
Figure                     Value     Condition
=========================  ========  ======================================================================
Track latency              17 or 18  From the last beat of a track that ends with ``trk_in_last`` to its result, buffer empty (no earlier packet waits to be read when the track's last beat is accepted), 12 lanes. 18 when the previous tracklet's read delays the write. At most 20.
Pass-through latency       2         Exactly, in every cycle, through a reset too
Track interval             12        Cycles between results of back-to-back six-layer tracks at the full input rate
=========================  ========  ======================================================================

Reset
-----

``rst_n`` is the only reset. It resets the block alone: the neighbours may go
on sending and receiving while it is low.

* While ``clk`` runs, drive ``rst_n`` from a register on ``clk``, so that
  each of its edges reaches the block within 1.0 ns of the rising edge that
  launches it. This is the reset's input budget, counted like the other
  inputs' from the mean clock arrival at the block's registers. With
  ``clk`` stopped, ``rst_n`` may fall at any time.
* Assertion clears every control flip-flop at once, without waiting for an
  edge. Before the next rising edge ``trk_in_ready`` and ``res_valid`` are
  low, ``res_data`` is 0, neither table takes an access and no
  configuration register loads, so of the tables only the entries of a
  block that was being written can have changed.
* Hold ``rst_n`` low across at least two rising edges of ``clk``. This is
  the minimum length. It lets the synchronizer's two stages and the
  registered ``trk_in_ready`` settle.
* Release is synchronous. The block leaves reset at the second rising edge
  after ``rst_n`` rises. A receiver first samples ``trk_in_ready`` high at
  the fourth rising edge after ``rst_n`` rises, one edge later where
  ``rst_n`` rises inside the synchronizer's setup and hold window. A beat
  presented earlier simply waits.

A reset discards the contents of the charge buffer, every tracklet and
packet in flight, a beat 0 that waits for its beat 1, the open track and
every result not yet sent. The ingress then hunts for ``trk_in_sop``, so a
beat 1 that the sender presents after the reset is discarded. Tracklets of
a track whose start was lost form a track of their own, with only their
layers in the mask. The configuration is kept, as stated above. The
pass-through has no reset: ``evt_out`` follows ``evt_in`` by two cycles
throughout.

In test mode (``test_mode`` = 1) the synchronizer is bypassed, so ``rst_n``
drives the flip-flops' resets directly from the tester.

Test
----

Every flip-flop is a scan flip-flop in one of eight chains, from
``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` = 1 shifts the chains at
25 MHz. The clock gates take ``scan_en`` as their test enable, so every
flip-flop is clocked while shifting. In mission mode hold ``scan_en`` and
``test_mode`` at 0. Scan shift overwrites every flip-flop and can write both
tables, so after test mode, reset the block and load the whole configuration
again.
