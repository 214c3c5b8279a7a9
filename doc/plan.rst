Chebba-PID design plan
======================

Chebba-PID is the electron identifier of the track trigger chip. It weighs
each tracklet's 24 drift-time charges by per-layer gains, forms window sums
and a cluster test, looks up a log-likelihood ratio per layer, sums the
layers of a track and maps the sum to a probability and a trigger flag. A
144-bit event-data bus of the readout chain passes through the block in two
register stages. The block is hardened flat in IHP SG13G2 at 7.5 ns, with one
clock, full scan and clock gating, and holds six SRAM macros.

What you see at the ports is specified in the interface document (Chebba-PID
interface). This plan covers the inside: units, pipeline, memories,
clocking, floorplan and the budgets that they rest on.

Units
-----

=====================  ===============================================================
Unit                   Work
=====================  ===============================================================
Ingress                Input register with a skid entry, registered ready, framing, track start and end flags
Charge buffer          256-slot FIFO on four 256x64 macros in two banks, 256 x 3 flag array in flip-flops, read scheduling, configuration drain
Configuration          Threshold registers, gain loads and table writes from packets that leave the buffer
Gain array             Gain registers of six layers, gain select, one 10x10 multiplier per lane
Accumulators           Total, early and late window sums over the parts of a tracklet
Cluster detector       Three-bin sums, running maximum, fraction test, charge and momentum codes
Lookup                 Likelihood table on a 256x16 macro
Combiner               Running sum over the layers, clip, probability table on a 256x16 macro, trigger flag, result
Pass-through           Two register stages of the 144-bit event bus
=====================  ===============================================================

The RTL has one module per unit in ``rtl/``, and the SRAMs, the clock gates
and the reset synchronizer sit behind wrappers.

Lanes
-----

``LANES`` is the number of time bins that the gain array handles per cycle.
It must divide 12, so a tracklet takes ``24 / LANES`` cycles, called parts.
Lane *l* in part *p* handles bin ``p * LANES + l``. At 12 lanes part 0 is
the early half (bins 0 to 11) and part 1 the late half, and one six-layer
track takes 12 cycles, which is the upstream pace. At 6 lanes it takes 24.

The bins are interleaved across the two macros of a bank in groups of
three. The low macro of bank 0 holds bins 0 to 2 and 6 to 8, and the high
macro bins 3 to 5 and 9 to 11 (bank 1 likewise for bins 12 to 23). Any six
consecutive bins therefore come half from each macro, so every lane draws
from one macro pair at both widths. The lanes of the low macros sit in the
north lane channel and those of the high macros in the south lane channel.
The reference model holds the same bin map and checks this property for 6
and 12 lanes.

Pipeline
--------

Registers carry their stage name as a prefix, so that the stage report and
the flow find them by query. The edges below are for the late half of a
track's last tracklet at 12 lanes, counted from the edge at which its last
beat is accepted.

=====  ============  ================  ===========================================================
Edge   Stage         Unit              Work
=====  ============  ================  ===========================================================
0      ``in``        ingress           Beat 1 registered, framing, flags
1      ``wr``        buffer            Early word written to bank 0, late word to bank 1, flags to the array
2-4    ``rd``        buffer            Early word read at 2, late word at 3, each registered at the macro pins one edge later
4-5    ``gs``        gain array        Gain selected by layer and part at the channel mouths, landed in the lanes
5-6    ``m1``        gain array        10x10 multiply in carry-save form
6-7    ``m2``        gain array        Final add, round half up
7-8    ``ac1``       accumulators      Partial window trees per channel
8-9    ``ac2``       accumulators      Total, early and late over both parts
7-8    ``cl1``       cluster detector  Three-bin sums, two products kept from the previous part
8-9    ``cl2``       cluster detector  Maximum and position within the part
9-10   ``cl3``       cluster detector  Running maximum over the parts
10     ``th1``       cluster detector  Total times the fraction in carry-save form, charge and momentum codes
11     ``th2``       cluster detector  Final add, cluster test, likelihood address
12     ``la``        lookup            Likelihood macro samples the address
13     ``lk``        lookup            Ratio registered at the macro pins
14     ``cb``        combiner          Running sum, clip, probability macro samples the address
15     ``pr``        combiner          Probability registered at the macro pins
16     ``rs``        combiner          Threshold compare, result registers
=====  ============  ================  ===========================================================

The receiver samples the result at edge 17, so the track latency is 17
cycles. When the read of the previous tracklet's late word holds bank 1 at
edge 1, the late word is written one cycle later and the latency is 18. The
limit is 20, and the budget has no further spare stage.

The cluster search runs on every part, because a programmable late window
can start in the early half. A track that a new tracklet closes (falling
layer or new tag) is closed in that tracklet's part-0 cycle at ``cb``, when
the probability macro is otherwise idle. A tracklet that closes its own
track does so in its last part, so one tracklet can cause two lookups in
two different cycles.

Stage budget
------------

At the slow corner (1.08 V, 125 C) a stage has 7.5 ns less 0.22 ns of
uncertainty, about 0.49 ns of scan flip-flop clock to output, 0.37 ns of
setup and about 0.10 ns of clock-path variation. That leaves 6.3 ns of
derated delay, or 6.0 ns of library delay at the 5% late derate, including
wire. The widest logic is placed so:

* The 10x10 products are split into a carry-save compression (``m1``) and
  a final add with rounding (``m2``).
* The 12-input window trees are split per channel (``ac1``) and across the
  parts (``ac2``).
* The cluster maximum gets its own stage for the running maximum (``cl3``),
  and the 16 x 8 fraction multiply is split into carry-save form (``th1``)
  and the final add with the compare (``th2``).
* Read data of every macro is registered at its pins with at most a
  two-input mux in front, because clock to ``A_DOUT`` is 5.2 to 5.3 ns at
  the slow corner.

The stage report (``scripts/stage_report.tcl``) gives the worst slack of
each stage at the slow corner, finding stages by their register prefix.

Memories
--------

======================================  =====  ================  ==========================================
Macro                                   Count  Size (um)         Role
======================================  =====  ================  ==========================================
RM_IHPSG13_1P_256x64_c2_bm_bist         4      784.48 x 118.78   Charge buffer, banks 0 and 1, low and high
RM_IHPSG13_1P_256x16_c2_bm_bist         2      236.80 x 118.78   Likelihood table and probability table
======================================  =====  ================  ==========================================

A buffer slot is one address in both banks. Bank 0 holds the early word
(charges 0 to 11 and header bits 7:0) and bank 1 the late word (charges 12
to 23 and header bits 15:8). The 256 bits are full, so the track flags
(first, last, configuration) live in a 256 x 3 flip-flop array beside the
buffer, written with the words and read with the late word.

Reads have priority over writes. A word that finds its bank being read
waits in a staging register and is written in the next cycle in which its
bank is free. At the full input rate each bank is read every other cycle,
so a staged word waits at most one cycle.

Every macro wrapper ties the BIST inputs off and ``A_DLY`` to 1 and writes
all bits. The inputs of the 256x64 macros need about 0.85 ns of hold on the
address and 1.05 ns on the data at the slow corner, so about two delay
cells per data pin are planned (about 600 cells in the lane channels).

Configuration
-------------

Configuration packets travel through the charge buffer in stream order.
When the read side reaches one, it stops reading and counts down the depth
of the pipeline below the buffer, which never stalls, so that every earlier
tracklet and close event has left ``rs``. It then hands the packet to the
configuration unit, which loads a gain layer or the thresholds in one cycle,
or writes eight table entries in eight cycles, and resumes. The threshold
registers are stored decoded: the window bounds become 24-bit bin masks and
a 22-bit mask of valid cluster starts, so each lane reads only its own mask
bits. Gain and threshold registers have no reset and each group sits behind
a clock gate.

Clocking and reset
------------------

There is one clock, ``clk``, 7.5 ns in mission mode and 40 ns in scan
shift. Clock gates are ``sg13g2_slgcp_1`` cells behind the wrapper
``chebba_clock_gate``, on each gain layer, on the threshold registers and
on the pipeline stages that hold valid data, each with its test enable on
``scan_en``. The pass-through is not gated.

The reset is asserted asynchronously and released through the two-stage
synchronizer ``chebba_reset_sync``. In test mode the synchronizer is
bypassed, so the tester controls the flip-flops' resets. The reset network
is a buffered tree timed by recovery and removal and is outside the register
fanout rule.

Every flip-flop is a scan flip-flop. Eight chains are stitched by location
after global placement, balanced within one flip-flop, and none ends on a
synchronizer's first stage.

Floorplan
---------

Data enters on the north edge, is written into the charge buffer, is read
out into the lanes and flows south to the result on the south edge. The
buffer macros form a column on the west side.

===============================  ====================================================================
Region                           Contents
===============================  ====================================================================
West strip, about 40 um          ``evt_in`` pins on the west edge and pass-through stage 1
Macro column, north to south     Bank 0 low (R0, pins south), north lane channel, bank 1 low (MX, pins north), bank 0 high (R0, pins south), south lane channel, bank 1 high (MX, pins north)
North lane channel               Read registers, ``gs`` landing registers, multipliers and product registers of the low-macro lanes
South lane channel               The same for the high-macro lanes
Logic column, channel mouths     Gain registers and gain select of each channel, first tree level
Logic column, north              Ingress, flag array, ``trk_in_*``, ``clk`` and ``rst_n`` pins
Logic column, middle and south   Trees, cluster detector, lookup and combiner; both table macros on the south edge (MX) with ``res_*`` and the test pins between them; pass-through stage 2 and ``evt_out`` pins on the east edge
===============================  ====================================================================

Each channel pairs the early and the late macro of one bin group, so the
bank mux is local to the channel. Metal1 to Metal4 are blocked over every
macro and TopMetal1 carries no signals, so nothing crosses a macro from
north to south, and the pass-through crosses the macro column on Metal5.

Outline
~~~~~~~

The outline follows from the first synthesis. The starting utilization is
taken on the netlist as it enters placement, after scan replacement: its
standard-cell area plus the macro area, divided by the core area, is 0.52.
The die is 1.6 times as wide as high.

The macros take 4 x 93,180 + 2 x 28,127 = 428,976 um2. With about
0.52 mm2 of standard cells after scan replacement, the core is
(0.52 + 0.43) / 0.52 = 1.83 mm2, or about 1,710 x 1,070 um. Four macro rows
of 118.78 um take 475 um of that height, so each lane channel is about
(1,070 - 475) / 2 = 297 um high. The floorplan script computes these figures
from the synthesized netlist and prints them.

Power grid
~~~~~~~~~~

Metal1 followpins feed the rows. Metal5 straps run across the rows and
across every macro's Metal4 supply pins. TopMetal1 straps cross them and
are also the block's supply pins. TopMetal2 is left to the chip. Signals
are routed on Metal2 to Metal5. The static IR drop limit is 3% of 1.2 V on
each rail, fed from the TopMetal1 pins.

Budgets to check first
----------------------

==================  =========================================================================================
Item                Budget
==================  =========================================================================================
Stage logic, slow   6.0 ns of library delay including wire, with clock gates, scan flip-flops, 5% OCV and 0.22 ns uncertainty
Buffer read path    5.3 ns to ``A_DOUT``, so about 1.3 ns to the read register
Channel crossings   Up to 800 um between a lane and its channel mouth, one stage of wire in ``gs`` and in ``ac1``
Fanout              At most 8 per net (the library's limit) and at most 24 loads per datapath or control register after routing
Track latency       17 cycles planned, 18 with the bank phase, 20 at most
Throughput          12 cycles per six-layer track at 12 lanes, no stall at the full input rate
IR drop             3% of 1.2 V on each rail
Cells               About 31,000 as placed, set by ``LANES`` after the first synthesis
==================  =========================================================================================
