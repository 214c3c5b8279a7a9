Chebba-PID integration notes
============================

These notes are for the chip team that places Chebba-PID. The interface
document gives the ports and their behaviour, and the plan gives the
floorplan from which the pin sides below follow.

Outline and pins
----------------

The block is a rectangle 1.6 times as wide (west to east) as it is high,
about 1,778 x 1,111 um. Its pins sit on the edges that face their partners:

==================================================  ==========  ==========
Ports                                               Edge        Layer
==================================================  ==========  ==========
``clk``, ``rst_n``, ``trk_in_*``                    North       Metal2
``res_*``, ``scan_*``, ``test_mode``                South       Metal2
``evt_in[143:0]``                                   West        Metal3
``evt_out[143:0]``                                  East        Metal3
==================================================  ==========  ==========

Place the tracklet merger north of the block and route the result bus
south to the decision unit. The event-data bus crosses the block from west
to east, so the link receivers belong on the west side and the serializer
on the east side.

Supplies
--------

``VDD`` and ``VSS`` are TopMetal1 straps running north to south across the
whole block, and each strap is a pin. Connect them from TopMetal2, which the
block leaves free. The block's static IR drop is held to 3% of 1.2 V per
rail, fed from those pins; your grid's drop comes on top.

Inside the block, Metal1 rails follow the rows and join the TopMetal1
straps (4 um wide, 60 um pitch). Metal5 straps (1.8 um wide, 37.8 um pitch)
run under them. Each SRAM has its own Metal5 straps (2 um wide, 30 um
pitch) across its Metal4 supply pins. Sign-off measured a static drop of
0.628 mV (0.052%) on VDD and 0.674 mV (0.056%) on VSS in run r32, with the
block drawing 68.69 mW on the workload at the typical corner (15.41 mW of
it in the clock network).

The DC current of each grid segment in the static analysis of run r32
stays well within the technology's average current density limits.
``scripts/current_density.py`` compares each segment of sign-off's current
files with its width (wires) or its number of cuts (vias) times the limit
of its layer in the technology LEF, and ``make signoff`` fails on any
segment over its limit. The kit's process specification (section Maximum
Current Densities) gives the cut limits in mA per via, and the check reads
them so.

==========  ===========  ===========
Layer       Worst, VDD   Worst, VSS
==========  ===========  ===========
Metal1      0.173        0.273
Via1        0.017        0.017
Via2        0.017        0.017
Via3        0.017        0.017
Metal4      0.011        0.008
Via4        0.017        0.017
Metal5      0.021        0.011
TopVia1     0.019        0.013
TopMetal1   0.000        0.000
==========  ===========  ===========

The figures are ratios of current to limit. The worst segments are the
cells' own supply pins on Metal1 (0.26 um wide). These are DC averages at
the workload's power. Peak and RMS currents, the signal and clock nets,
and the TopMetal1 straps, which the analysis feeds as ideal sources, are
not checked.

Clock
-----

The clock tree starts at the ``clk`` pin and reaches every register and
SRAM inside the block. Its mean insertion delay to the registers is given
below, and your tree must balance the block's ``clk`` pin against it.

==============================  ===============  ===============
Corner                          Insertion delay  Run
==============================  ===============  ===============
Slow (1.08 V, 125 C)            2.565 ns         r32
Typical (1.20 V, 25 C)          1.594 ns         r32
Fast (1.32 V, -40 C)            1.061 ns         r32
==============================  ===============  ===============

Timing budgets
--------------

The block is timed with the budgets below, counted from the mean arrival of
``clk`` at the registers. Keep your side of each interface within what is
left of the 7.5 ns period.

==============  ==============  ===============  ===================================
Interface       Input delay     Output delay     Load and driver
==============  ==============  ===============  ===================================
``trk_in_*``    3.0 ns          3.0 ns           20 fF, driven by ``sg13g2_buf_4``
``res_*``       --              3.75 ns          50 fF
``evt_*``       3.4 ns          3.4 ns           20 fF, driven by ``sg13g2_buf_4``
``scan_*``      10 ns at 40 ns  10 ns at 40 ns   20 fF, scan shift only
==============  ==============  ===============  ===================================

The worst slack at each interface in run r32 is given below, for setup
at the slow corner and hold at the fast corner. It comes from
``scripts/interface_report.tcl`` (``make interface-report``) on the final
database, which times one nominal extraction of the routed wires with the
capacitance scaled for each corner as sign-off scales it.

==================  ===========  ==========
Interface           Setup slow   Hold fast
==================  ===========  ==========
``trk_in_*`` in     0.333 ns     0.051 ns
``trk_in_ready``    3.367 ns     0.222 ns
``res_*``           2.787 ns     0.098 ns
``evt_in``          2.405 ns     0.116 ns
``evt_out``         2.958 ns     0.059 ns
==================  ===========  ==========

Reset
-----

While ``clk`` runs, drive ``rst_n`` from a register on ``clk``: each of its
edges must reach the block within 1.0 ns of the rising edge that launches
it, counted from the mean clock arrival at the block's registers like the
other inputs' budgets. With ``clk`` stopped its assertion is free. The
mission constraints give ``rst_n`` this budget and time its assertion
through the synchronizer and the reset tree to ``trk_in_ready``,
``res_valid``, ``res_data``, every input of both table macros and the
enables of the configuration registers' clock gates, so that these settle
before the next edge. The release is synchronized inside the block. Hold
``rst_n`` low across at least two rising edges of ``clk``. A reset clears the control
state, drops ``trk_in_ready`` and ``res_valid``, sets ``res_data`` to 0 and
discards every track and result in flight. The configuration is kept, and
the event-data pass-through is not reset. The interface document gives the
full behaviour under Reset.

Bring-up
--------

The configuration is undefined after power-up. After the first reset, send
the six gain packets, the threshold packet and the 64 table packets while
the input is idle, then wait until the packets have drained (11 cycles
each, plus one cycle for each table entry) before sending tracks. A
later reset keeps the configuration, so reload only what changes.

Test
----

Hold ``test_mode`` at 1 and pulse ``scan_en`` to shift the eight chains at
25 MHz. In run r32 chains 0 to 2 hold 688 flip-flops and chains 3 to 7
hold 687, with every register clone on a chain. ``test_mode`` hands the
flip-flops' resets to ``rst_n`` directly.
Hold ``trk_in_*`` and ``evt_in`` constant from the first shift of a pattern
to its capture: the scan shift constraints give them no budget, and sign-off
lists them as static in that mode. In mission mode tie ``scan_en``,
``test_mode`` and ``scan_in`` low.

The SRAMs' built-in test ports are not brought out. Inside the block, each
SRAM has its BIST enable, clock, strobes, address, data and mask inputs tied
to 0, ``A_DLY`` tied to 1 as the datasheet requires, and its bit mask
``A_BM`` tied to all ones. Scan therefore does not test the SRAM arrays.

Spare cells
-----------

The block carries 80 groups of spare cells for a fix in metal alone. Each
group holds two inverters, two NAND2, two NOR2, an AOI21, an OAI21, a
MUX2, an XOR2, a ``sg13g2_buf_2`` and one scan flip-flop
(``sg13g2_sdfrbpq_1``), with four ``sg13g2_tielo`` cells that tie every
input low. The outputs are open. The groups stand on a staggered grid over
the logic column, both lane channels and the west strip, so that every
standard cell lies within 101.1 um of a group's centre (run r32). The
instances are named ``spare_gNN_ROLE``, and ``make spare-report`` lists
them, their groups and, for each spare flip-flop, the nearest clock leaf
with fewer than 8 loads. The spare flip-flop is off the clock tree and
held in reset, so a fix that uses it must connect its clock, reset and
enable as the design plan describes (Spare cells).

A metal-only fix must start from the released base layers. ``make
base-check`` compares a database with the release's placement fingerprint
(``runs/release_1.2.fingerprint``) and stops where any instance's master,
place or orientation differs. Release builds run every stage at 7 threads,
whatever ``THREADS`` says.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/handoff/``. The slow
corner is 1.08 V at 125 C, and the fast corner is 1.32 V at -40 C for the
cells and -55 C for the SRAMs, whose fast view is characterized there.

==========================  ================================================  ==========
View                        Contents                                          Corner
==========================  ================================================  ==========
``chebba_pid.gds``          Final layout, copied from the flow                --
``chebba_pid.lef``          Abstract with pins, supply straps and blockages   --
``chebba_pid.v``            Routed netlist, and ``.pg.v`` with supply pins    --
``chebba_pid_CORNER.lib``   Timing model of the mission mode                  slow, fast
``chebba_pid_CORNER.spef``  Extracted parasitics, capacitance x1.12 or x0.88  slow, fast
``chebba_pid_MODE.sdc``     Flat constraints of ``func`` or ``scan_shift``    slow
==========================  ================================================  ==========

The GDS holds filler cells in the rows but no metal fill, and the kit's
metal density rules were not run on it: the sign-off command reports
"density was not checked" on every run. Fill the block's area with the
chip's own metal fill and judge density on the chip.

Each Liberty model is written in a session that loads its own corner alone,
from the mission-mode constraints without input drivers and without the
on-chip derates, because your own timing applies both. The SDC carries port
budgets resolved against the block's clock tree at the slow corner. The
``func`` SDC ends with ``sta::set_preset_clr_arcs_enabled 1``, the OpenSTA
setting under which it times the assertion of ``rst_n`` through the
flip-flops' clear arcs; a timer without it leaves those paths out.
