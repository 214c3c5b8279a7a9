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
clocking, floorplan, flow and the budgets that they rest on.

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
shift. The RTL's 282 clock gates are ``sg13g2_slgcp_1`` cells behind the
wrapper ``chebba_clock_gate``, on each gain layer, on the threshold
registers, on the pipeline stages that hold valid data, on each of the 256
buffer slots' flags, on the read header, the combiner sum, the result data
and the table address and data, each with its test enable on ``scan_en``.
The slot flags and the four groups after them were gated in release 1.1,
from their activity on the workload (``runs/r19_gating.rst``). The
pass-through is not gated.

The reset is asserted asynchronously and released through the two-stage
synchronizer ``chebba_reset_sync``. In test mode the synchronizer is
bypassed, so the tester controls the flip-flops' resets. The reset network
is a buffered tree timed by recovery and removal and is outside the register
fanout rule.

In mission mode the chip drives ``rst_n`` from a register on ``clk``, and
the constraints give it an input budget of 1.0 ns with its hold check. The
timer then traces the flip-flops' clear arcs, which it leaves out by
default, so that the assertion is timed through the synchronizer and the
reset tree to the pins whose values outlive the reset: ``trk_in_ready``,
``res_valid`` and ``res_data``, every input of both table macros and the
enables of the configuration registers' clock gates. Its paths to the other
registers, stage clock gates and buffer macros are cut, since those hold
only what the reset clears or discards. Two proofs on the RTL
(``scripts/reset_proofs.sh``) carry the cuts: while ``rst_n`` is low the
kept pins hold the values that stop every table access and configuration
load, and the synchronizer's second stage never falls at a clock edge, so
the timer's paths that begin with such a fall are cut as well.
``scripts/reset_assertion.tcl`` times the assertion to the kept pins at one
corner and fails where one is untimed or late. The cut to registers
without a clear rests on reasoning: such a register can take a changing
value at the first edge after the assertion, and only the interface's
statement that the reset discards that data, tested by the bench's resets
in mid-traffic on the RTL, covers what follows. In scan shift ``rst_n``
stays asynchronous, bounded to one period without a hold check.

Clock tree
~~~~~~~~~~

The tree is built in the clock tree stage on the placed database. In the
place stage, after global placement and ahead of register cloning, each
clock gate whose registers spread over more than 200 um in x or y is
cloned by location, so that the registers that drive the enables see every
gate clone as a load when they are cloned themselves. Its registers are halved along the wider side
of their box until each group fits within 200 um, and a group of 8
registers or fewer is not split further. The original keeps the group
nearest to it, and each other group gets a clone named
``<gate>_clone<N>`` with the original's clock, enable and test enable. Each
gate and clone is placed at the centre of its group, so its tree stays
below the 300 um at which the long-wire repair adds repeaters. The enable
nets are then buffered again and the clones legalized. The stage lists the
clones in ``reports/3_gate_clones.csv``.

The ``clk`` pin has no port buffer, so the tree builder's root buffer is
the first cell on the clock. From it the builder makes one tree for the six
SRAMs and the clock gates and one for the registers that no gate drives,
and each gate drives a separate tree below it. Leaf clusters hold at most
8 registers within 80 um, because Liberty allows a fanout of 8 on the clock
too. The gates and SRAMs are clustered by 8 within 100 um, since the
builder's default clusters of 4 on their tree can span the whole die. The
tree is built from ``sg13g2_buf_4`` and ``sg13g2_buf_8``, with
``sg13g2_buf_8`` at the root and ``sg13g2_buf_4`` leaves, and without dummy
loads. Given the whole buffer list, the builder took ``sg13g2_buf_16`` for
every role, most of them driving under 40 fF, and that tree drew 31.5 mW
in run r15. The tree wires take a buffer every 200 um. A buffer every
100 um put so many buffers on the trunk to the register leaves that their
arrival grew late.

Below each clock gate the builder splits even a handful of registers into
two leaves. The leaves of a gate with at most eight registers are merged
into one at their centre, and every gated leaf takes the smallest of
``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` that keeps its edge
near 100 ps at slow on its estimated load. The gates' root buffers stay:
bypassing them moved the gated registers against the rest by enough to
put the event output registers 0.77 ns after the mean once routed
(``runs/r20_release.rst``).

The SRAMs block Metal1 to Metal4, and the grid's Metal5 straps cross them,
so no vertical clock wire passes over a macro: a branch that the builder
draws straight across a macro stack is routed round the end of the column,
hundreds of micrometres longer, by a detour that the placement estimate
does not see and whose length changes with the congestion at the column's
end. After the builder, each clock pin whose driver lies across a stack
moves to the nearest clock net on its own side that is nearer than the
path round the stack: a net of the same gated tree (the same gate or one
of its clones, which share the enable), whose driver's clock
arrives within 0.08 ns of the old driver's at slow, with fewer than 8 pins
and outside the pin's own subtree. Buffers left driving nothing are
removed. ``scripts/clock_spread.tcl`` routes a clock tree database
globally and prints the arrival spread that the detours leave; the figures
of the change are in ``runs/r09_crossings.rst``.

The 40 um channel between the SRAM column and the core's west edge holds
the event output registers of that edge and their wires. It counts as no
way past two or more macros that it runs beside: in run r20 and in two
trials on its placement, the global router took every clock wire that had
to pass beside both ``bank0_high`` and ``bank1_low`` round the far end of
the column, up to 0.67 ns late at slow, while wires that passed beside one
of them were routed in the channel. So the registers of that edge below
the two bands take their clock from nets of the band below them, as any
other pin across a stack does, from a driver whose clock arrives about
0.2 ns earlier than the old driver's, since the old driver's wire to them
was the longest of its branch. On r20's placement this put them at most
0.13 ns after the mean at the clock tree stage, against 0.26 to 0.31 ns
with the usual window about the old driver's arrival.

After the long-wire repair, a clock pin that its driver reaches by neither
L-shaped path without passing a macro (the repair places its buffers on
the wire's Steiner tree, which runs across the macros) is driven through a
buffer in the channel at the near end of the macros, one for each channel
point and gate family. Where the old driver is a buffer that then drives
only the channel buffer, the channel buffer takes its place, and buffers
just after it whose loads lie within 200 um are taken out, so the path
keeps its number of buffers or loses some. The tree builder can still
give one buffer more than 8 loads (16 below one gate clone in run r20):
after the builder and again after the clock edits, every clock net over 8
loads behind a buffer is cut by location into groups of at most 8, each
driven by a copy of the buffer.

The tree reaches each SRAM through a chain of delay buffers that balances
it against the registers. After a first setup repair, an SRAM whose read
path has less setup slack than its inputs is clocked early by half the
difference, and by 1 ns at most, so that its read registers keep their hold
margin at the fast corner. Its clock pin leaves the chain and is driven by
a dedicated ``sg13g2_buf_8``, which stands at the driver of the chain net
whose arrival is early enough, with another ``sg13g2_buf_8`` every 300 um on
the way to the macro. The trunk thus gains one input pin and none of the
wire to the macro. Chain buffers that drive nothing afterwards are removed.
The early clock also widens the hold window of the 256x64 macros' data
inputs. The advance of each SRAM is written to ``reports/4_cts_macros.rpt``.

Clock wires longer than 300 um are then buffered, with ``sg13g2_buf_1`` and
``sg13g2_buf_2`` barred while the repair runs, because in run r04 the
repair put ``sg13g2_buf_2`` cells on 400 fF leaf nets, which gave 1.3 ns
edges once routed. The driver of each clock pin whose edge is still over
120 ps at the slow corner becomes an ``sg13g2_buf_16``.

Sign-off holds the 610 registers on port paths within 0.5 ns of the mean
clock arrival. A port register whose clock arrives over 0.15 ns after the
mean at slow moves to the nearest clock net of its own gate family within
150 um whose driver is at least 0.1 ns earlier, and on a net of 8 pins it
takes the place of a register that faces no port.

The scan chains, stitched by location at placement, are then reordered by
clock arrival (``flow/scripts/scan_restitch.tcl``). A scan link whose
capture clock comes later than an allowance taken from the tree (the first
percentile of the links' own delay, less 0.04 ns) is taken out by reversing
a run of up to 40 flip-flops or moving one to three of them up to 40
places, where the wire allows. The scan taps are handed round, so that no
net gains a load, and the chains keep their ports, their lengths and the
rule for the reset synchronizer. The stage ends with setup repair, hold
repair at the fast corner, and a check that stops it when the enable of a
clock gate is untimed or misses hold.

The route stage puts the clock on Metal4 and Metal5, whose resistance is a
third of the lower layers', because some leaf nets must run around the
macro column. In each ECO round, a leaf net whose clock pins see an edge
over 0.18 ns at the slow corner gets an ``sg13g2_buf_8`` at the centre of
its slow registers.

Such a buffer after a clock gate's clone, on a late leaf of the tree, can
bring port registers past the 0.5 ns that sign-off allows: in run r36 it
left 11 tracklet input registers 0.525 ns after the mean at sign-off. So
each ECO round first measures the port registers on the previous round's
extracted wires, before it changes any net. Where one comes over 0.4 ns
after the mean of all registers at slow, the clock pin at the top of its
run of buffers (its clock gate's, or its own where no gate stands above
it) moves up the ungated tree to the nearest earlier net that brings it
within 0.25 ns of the mean, without passing 0.1 ns before it, whose driver
lies within 150 um and keeps at most 8 loads. Both nets are routed again
in the same round.

The ECO also borrows time for registers that miss setup at their input
while their output has at least 1 ns of slack, such as the registers
behind the SRAM read. Their clock pins leave the leaf net for a chain of
two ``sg13g2_buf_2`` and one ``sg13g2_buf_4`` of their own, which delays
their clock by about 0.3 ns at slow. A register gets one chain at most, so
that its arrival stays well inside the 1.2 ns that scan shift allows about
the mean, and hold repair follows in the same round.

Scan chains
~~~~~~~~~~~

Every flip-flop is a scan flip-flop. The floorplan stage replaces the
flip-flops before the power grid exists, because ``scan_replace`` crashes
on this kit once it does. The place stage stitches eight chains after
global placement and register cloning, so the clones are stitched like any
other flip-flop. No lockup latch is needed, because all flip-flops
capture on the rising edge of ``clk``, directly or behind a clock gate.
Stitching stops on any flip-flop that another clock or an inverted branch
reaches.

The scan order is a serpentine through the flip-flop centres. Bands of ten
heights from 2 to 20 rows are cut across x or across y and walked along the
other axis, turning at the end of each band, and the order with the least
Manhattan length is kept. The order is cut into eight chains whose lengths
differ by at most one. The second stage of the reset synchronizer follows
its first stage, and where a chain would end on the first stage, the
flip-flop after the pair is moved in front of it.

The flip-flops take their scan enable from the top of the tree that feeds
the clock gates' test enables, so both share one ``scan_en`` tree. Each
chain ends in an ``sg13g2_buf_1`` beside its last flip-flop, which drives
``scan_out[i]``. The chains reach their ``scan_in`` ports after the port
buffers are placed, so the ECO puts a buffer at each of those ports. The
chains are listed in shift order in ``reports/scan_chains.txt``.

Lint
----

Verilator lints the RTL against the kit's cell and SRAM models, which the
wrappers instantiate. The files under ``rtl/`` are those of
``design.json``. Run from the top of the repository:

.. code-block:: sh

    lib=$PDK_ROOT/ihp-sg13g2/libs.ref
    verilator --lint-only -Wall --bbox-unsup --timescale 1ns/1ps \
      --top-module chebba_pid rtl/*.sv \
      -v $lib/sg13g2_stdcell/verilog/sg13g2_udp.v \
      -v $lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
      -v $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      -v $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
      -v $lib/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

It ends with 17 warnings, and the command exits with status 1. Thirteen
are in the kit's model files (unused and undriven signals of the models,
and a missing newline). The four in the RTL are listed below. None is a real
fault, and the RTL is frozen, so they are left without ``lint_off``
comments. The three ``MULTIDRIVEN`` warnings were first seen in run r19,
and the sign-off command's own bench build reports them too.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - Warning
     - Signal
     - Reason
   * - ``MULTIDRIVEN``
     - ``u_buffer.wr_first_q`` (``chebba_buffer.sv`` line 39)
     - Each of the 256 slots of ``g_flag`` has an ``always_ff`` of its own,
       clocked by the slot's own gated clock, and writes only bit
       ``[slot]`` (line 173). Every bit has exactly one driver. Verilator
       counts drivers per vector, not per bit, so it sees 256 blocks on
       different clocks.
   * - ``MULTIDRIVEN``
     - ``u_buffer.wr_last_q`` (line 40)
     - As ``wr_first_q``, written at line 174.
   * - ``MULTIDRIVEN``
     - ``u_buffer.wr_config_q`` (line 41)
     - As ``wr_first_q``, written at line 175.
   * - ``SYNCASYNCNET``
     - ``rst_n_sync`` (``chebba_pid.sv`` line 29)
     - The synchronized reset drives asynchronous resets only. It is read
       synchronously only in the immediate assertions of
       ``chebba_buffer``, ``chebba_lookup`` and ``chebba_combiner``, which
       check a property while the block is out of reset and make no
       logic.

The sign-off command's structure check finds no net with drivers that can
fight, and its equivalence checks pass on the same RTL (run r30).

Floorplan
---------

Data enters on the north edge, is written into the charge buffer, is read
out into the lanes and flows south to the result on the south edge. The
buffer macros form a column on the west side.

===============================  ====================================================================
Region                           Contents
===============================  ====================================================================
West strip, 40.32 um             ``evt_in`` pins on the west edge and pass-through stage 1
Macro column, north to south     Bank 0 low (R0, pins south), north lane channel, bank 1 low (MX, pins north), bank 0 high (R0, pins south), south lane channel, bank 1 high (MX, pins north)
North lane channel               Read registers, ``gs`` landing registers, multipliers and product registers of the low-macro lanes
South lane channel               The same for the high-macro lanes
Logic column, channel mouths     Gain registers and gain select of each channel, first tree level
Logic column, north              Ingress, flag array, ``trk_in_*``, ``clk`` and ``rst_n`` pins
Logic column, middle and south   Trees, cluster detector, lookup and combiner, both table macros on the south edge (MX, pins north) with ``res_*`` and the test pins in the 120 um gap between them, pass-through stage 2 and ``evt_out`` pins on the east edge
===============================  ====================================================================

Each channel pairs the early and the late macro of one bin group, so the
bank mux is local to the channel. Metal1 to Metal4 are blocked over every
macro and TopMetal1 carries no signals, so nothing crosses a macro from
north to south, and the pass-through crosses the macro column on Metal5.

Bank 0 low is flush with the north core edge and bank 1 high with the south
one, and the two middle macros stand back to back on the row boundary
nearest the middle of the core, so the channels share the rest of the core
height. The table gap is centred in the logic column. No row is left within
ten sites (4.8 um) of a macro's side or one row (3.78 um) of its top and
bottom, which keeps cells off the macro edges and their straps. A band of
20 um in front of each macro's pins is held to 50% density, so that the
registers at the pins stay close without blocking the pin escapes. The
pass-through flip-flops are placed in the row nearest their pin, stage
1 in the west strip and stage 2 along the east core edge, and are held
there through global placement.

The pins of each group are spread evenly over their stretch of edge in bit
order, on Metal2 on the north and south edges and on Metal3 on the west and
east edges.

The block as built in run r15, the closing run of release 1.0.1
(``runs/r15_release.rst``), north up: the
four buffer macros in the west column with the two lane channels between
them, the two table macros on the south edge of the logic column, and the
TopMetal1 straps of the grid running north to south.

.. image:: ../runs/img/r15_6_final.png

Outline
~~~~~~~

The outline follows from the first synthesis. The starting utilization is
taken on the netlist as it enters placement, after scan replacement: its
standard-cell area plus the macro area, divided by the core area, is 0.52.
The die is 1.6 times as wide as high.

The macros take 4 x 93,180 + 2 x 28,127 = 428,976 um2. With about
0.562 mm2 of standard cells after scan replacement, the core is
(0.562 + 0.429) / 0.52 = 1.91 mm2. The core margins are 10.08 um in x and
11.34 um in y, which keep the core on the site grid (0.48 um) and the row
grid (3.78 um). The core height is rounded to an even number of rows and
the die width to whole sites, which gives a core of 1,757.76 x 1,088.64 um
and a die of 1,777.92 x 1,111.32 um, with 51.77% at placement entry (run
r02). Four macro rows of 118.78 um take 475.12 um of the core height, so
each lane channel is (1,088.64 - 475.12) / 2 = 306.76 um high. The
floorplan script computes these figures from the synthesized netlist and
prints them.

The outline is held at these figures after the RTL freeze, so that an RTL
change leaves the block's outline and pins as they are. The floorplan
script keeps 144 pairs of rows and prints beside them the outline that the
netlist would give at 52%. After scan replacement, the netlist of release
1.1, with its clock gates, has 6,575 um2 less standard-cell area than that
of release 1.0.1 (floorplan logs of runs r15 and r24). At 52% it would
give a die of 1,765.92 x 1,103.76 um, and in the held outline it starts
at 51.43%.

Power grid
~~~~~~~~~~

Metal1 rails follow the rows and reach the TopMetal1 straps, which run
north to south, through a via stack at every crossing. The TopMetal1 straps
are also the block's supply pins. Metal5 straps run along the rows, each
midway between two rails, and connect to TopMetal1 only, so they add no via
stack along the rows. They form a separate grid, because the grid
generator treats rails without an orthogonal layer above them as gaps to
repair. Over each SRAM, Metal5 straps cross the macro's Metal4 supply pins,
which run its full height, and connect to both. The SRAM array supply joins
``VDD``. The strap widths and pitches are listed in the integration notes
(Chebba-PID integration notes, Supplies).

TopMetal2 is left to the chip. Signals are routed on Metal2 to Metal5, and
the clock on Metal4 and Metal5. The static IR drop limit is 3% of 1.2 V on
each rail, fed from the TopMetal1 pins.

Spare cells
~~~~~~~~~~~

Spare cells let a later fix change the function in metal alone. They are
placed in groups, each a block of three rows 17.76 um wide that is narrow
enough for the west strip beside the pass-through flip-flops.

==================  ====================  =====  ====================================================
Cell                Master                Count  Use in a fix
==================  ====================  =====  ====================================================
Inverter            ``sg13g2_inv_1``      2      Polarity, and with a NAND2 or NOR2 any gate
NAND2, NOR2         ``sg13g2_nand2_1``,   2 + 2  The bulk of any small cone (nand2 is the design's
                    ``sg13g2_nor2_1``            most used gate after the flip-flop)
AOI21, OAI21        ``sg13g2_a21oi_1``,   1 + 1  An AND-OR term, such as a qualified enable, in one cell
                    ``sg13g2_o21ai_1``
MUX2                ``sg13g2_mux2_1``     1      A changed select or a bypass
XOR2                ``sg13g2_xor2_1``     1      A compare or a parity bit
Buffer              ``sg13g2_buf_2``      1      A long new wire, or a load taken off a busy net
Flip-flop           ``sg13g2_sdfrbpq_1``  1      A new pipeline bit, of the design's own scan kind
Tie low             ``sg13g2_tielo``      4      Ties every input of the group, seven pins at most
==================  ====================  =====  ====================================================

A group covers about a disc of 100 um radius, straight-line distance, so
that a fix finds its cells within the reach of its own stage. The groups
stand on a staggered grid, 170 um along the rows and 150 um across them,
with every other grid row offset by half a pitch. One staggered point
serves about 170 x 150 = 25,500 um2, so the 1.46 mm2 of rows would need 57
groups without edges. The regions' edges raise this to 80: 52 in the logic
column, 11 in each lane channel (two grid rows in 267 um between the pin
bands) and 6 in the west strip, where a single column of groups 181 um apart
reaches the strip's cells beside the macros, more than 118 um from either
channel. The flow places each group at the legal place nearest its grid
point, clear of macros, hard blockages and fixed cells.

A group takes 163.3 um2 of spare cells and 29.0 um2 of tie cells, so 80
groups take 960 spare cells, 320 tie cells and 15,386 um2. That is 2.3% of
release 1.1's final standard-cell area (668,790 um2, run r30) and 2.6% of
its area at placement.

Every input of a spare is tied low, and every output is left open. The
spare flip-flop has its data, scan data, scan enable, clock and reset tied
low, so it stays off the clock tree, held in reset and off the scan chains.
A clock leaf with room cannot be promised for a fix, because the tree fills
leaves up to the library's fanout of 8, and a spare on a leaf would cost
clock power and skew for a cell that may never be used. A fix that uses the
spare flip-flop must therefore connect its clock to a leaf with fewer than
8 loads (the spare report gives the nearest one for each spare flip-flop),
or through the group's spare buffer from a leaf, connect its reset to the
reset net of the stage that it joins, take it off its tie cells, and check
hold at the fast corner on that leaf. Its scan data input stays on its own
tie cell, so the flip-flop stays off the chains and the fix's record lists
it as a register without scan.

The spares are placed in the place stage before global placement, by
``flow/scripts/spares.tcl``, fixed and marked do-not-touch with their tie
nets, so that repair, sizing, the clock tree and the ECO rounds never use
them. The flow's own steps edit the database directly, where do-not-touch
does not bind them, so the register cloning, tie sharing, scan stitching and
restitching, and the clock tree stage's register loops leave ``spare_*``
alone by name. Each spare flip-flop's scan data input shares its tie net
with no other scan data input, so that the restitch can never read it as a
scan link. The own checks count the spares by name on a line of their own.

Flow
----

Synthesis runs in ORFS, flat, with the slow views and ABC's area script.
The stages after it are the project's OpenROAD scripts in
``flow/scripts``, run by ``make``. Each stage reads the previous stage's
database and runs again only when the content of its inputs changes.

=================  ====================  ==========================================================================================
Stage              Target                Work
=================  ====================  ==========================================================================================
``1_synth``        ``make synth``        ORFS synthesis, register names restored
``2_floorplan``    ``make floorplan``    One tie cell per tied pin, synthesis buffers removed, scan replacement, core and die, tracks, macros, pins, keep-out rings, pin bands, pass-through registers, power grid
``3_place``        ``make place``        Port buffers, global placement, read registers at the macro pins, clock gate and register cloning, shared tie cells, scan chains, electrical and setup repair
``4_cts``          ``make cts``          Clock tree, gated leaves merged and sized, clock fanout split, clock pins moved off macro-stack crossings, port registers near the mean, macro clocks, long-wire repair, leaf driver upsizing, channel buffers, scan chains by clock arrival, setup and hold repair
``5_route``        ``make route``        Global route, macro pin buffers, repair at global route, antenna repair, detailed route, extraction
``5_eco``          ``make eco``          First repair round on the extracted wires: port registers near the mean, slow clock edges, late clocks, port and macro pin buffers, slow edges, setup and hold, routing only the nets that it changed
``5_eco2``         ``make eco``          Second round, on the first round's wires
``6_final``        ``make final``        Fill, routing and antenna checks, netlist, DEF, GDS, extraction, Liberty limit report
=================  ====================  ==========================================================================================

The flow times one set of constraints that leaves ``scan_en`` and
``test_mode`` free and gives the scan ports the tracklet budget, so that
shift paths are repaired for hold along with the mission paths. Each
stage loads both corners, so hold is repaired at the fast corner against
setup at the slow one.

Parasitics
~~~~~~~~~~

Sign-off extracts the routed block once with the kit's OpenRCX rules and
the technology LEF's cut resistances, then times the slow corner with the
capacitance scaled by 1.12 and the fast corner with 0.88. Every stage from
placement on times both corners the same way. The route stage, each ECO
round and the final stage extract once after writing their database, and
each corner reads the SPEF with its scale. Timed this way, run r05b's
final database gives sign-off's setup slack (run record "r05: correlation
of the pre-route estimate with extraction", Comparison).

Before extraction, the estimates take values calibrated on run r05b's
extraction (same record, Calibration). Resistance is the platform's, cuts
take the LEF's resistance, and each capacitance is scaled for its corner
as at sign-off.

=======================  ===========================================================
Estimate                 Capacitance before the corner scale
=======================  ===========================================================
Metal2 to Metal4         0.9 of the platform's, 0.152, 0.165 and 0.149 fF/um
Metal5                   Metal4's platform value, 0.166 fF/um, since Metal5 is as thin as Metal4 in this kit
Placement, signal wires  1.1 of the platform's
Placement, clock wires   The platform's
=======================  ===========================================================

Repair margins
~~~~~~~~~~~~~~

=============================  ============  ===========  ===============================================
Step                           Setup (ns)    Hold (ns)    Repair
=============================  ============  ===========  ===============================================
Placement                      0             None         Buffering and sizing, ideal clocks
Clock tree                     0             0.03         Buffering and sizing
Global route, one round        0.3           0.05         Buffering and sizing, legalized and routed again
ECO rounds                     0.1           0.05         Sizing alone for setup, delay buffers for hold
=============================  ============  ===========  ===============================================

The margin at global route covers the estimate's error. With the
calibrated values, global route was within 0.3 ns of the extracted slack on
91 of run r05b's 100 worst endpoints. The route stage stops before
detailed routing when setup at global route is below -1.0 ns or hold below
-0.05 ns. When detailed routing stops after its first pass on nets whose
guides miss a pin (DRT-0206), the stage routes those nets globally again
and restarts the router once. With ``CHEBBA_ROUTE_STOP=global`` the stage stops after writing
``5_route_global.odb``, which lets you judge a change at global route
without the detailed route. In the ECO rounds setup is mended by sizing
alone, because nets that a repair creates have no wires in that session
and new buffer trees would look free of wire.

Electrical repair at global route holds edges to 1 ns with 15% margins on
slew and load, well inside Liberty's 2.5 ns, because slow edges cost up to
a nanosecond on a path once the wires are real. Each ECO round sizes up the
driver of a net with an edge over 1.2 ns, or buffers it where no larger
size exists. The final stage reports the Liberty slew and capacitance
violations.

The SRAM pins have Liberty limits far below the cells' (0.595 ns and 64 fF
at the slow corner). A signal pin of an SRAM whose slow-corner edge or load
exceeds a fraction of its limit gets an ``sg13g2_buf_4`` one and a half rows
off the nearest macro edge, which drives an input pin or takes an output
pin's long wire. A buffer at the driver would leave the wire's delay on
the pin.

==============  ==========  ===========  =======================================================
Step            Input edge  Output load  Reason
==============  ==========  ===========  =======================================================
Global route    0.6         0.75         In run r05b, input edges grew by up to 1.52 times and output loads by up to 1.27 times from global route to sign-off, and the fast corner is up to 8% tighter at the inputs
ECO rounds      0.9         0.9          Sign-off's parasitics, with room for the wires of the next round
==============  ==========  ===========  =======================================================

Register cloning
~~~~~~~~~~~~~~~~

The register fanout rule covers all flip-flops except the clock gates and
the reset synchronizer, and counts loads through buffers, inverters and
delay cells, with ports and antenna diodes as loads. The place stage clones
registers after the read registers have been moved to their macro pins and
before the scan chains are stitched. A register is cloned when its loads,
with the scan load that stitching adds, exceed 24, or when it is on a
failing setup path and has more than 12 loads. A group made for fanout
holds at most 19 loads. That leaves one load for the scan successor and
four for antenna diodes, the most that the repair after detailed routing
put into the tree of one clone in run r05b. A group made for slack holds at
most 9.

The loads are split by location, halving along the wider spread. The
original keeps the group nearest to it, and each other group gets a clone
named ``<register>_clone<N>``. A clone stands on the line from the original
to its group's centre, at a share of the distance (0.1 to 0.9) set by the
slack at the register's data input against the slack at its output, so read
registers stay beside their macro pins. Each input of a clone comes from
the nearest net of the original input's buffer tree, and a tied input gets
a tie cell of its own. Loads of the other polarity share one
``sg13g2_inv_1`` at their centre. A clone's inputs load the registers that
drive them, so cloning repeats, for up to six rounds, until no register is
over. The stage stops if a register then drives more than 23 loads or an
input is left floating, and checks the limit of 24 again at its end, after
stitching.

After cloning, the tied pins are gathered in groups of up to eight, the
library's fanout limit: each group takes the nearest free pins within
60 um of its first pin, on one tie cell at the group's centre. In run r15
the 5,473 pins tied high needed 1,583 tie cells; the nearest-neighbour
groups need 732.

The place stage lists its clones in ``reports/3_clones.csv``, and
``make clone-table`` writes ``runs/clones.csv`` from both clone tables of a
finished build, the register clones and the clock gate clones.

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
