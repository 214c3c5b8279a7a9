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

Timing budgets
--------------

The block is timed with the budgets below, counted from the mean arrival of
``clk`` at the registers. Keep your side of each interface within what is
left of the 7.5 ns period.

==============  ==============  =============  ===================================
Interface       Input delay     Output delay   Load and driver
==============  ==============  =============  ===================================
``trk_in_*``    3.0 ns          3.0 ns         20 fF, driven by ``sg13g2_buf_4``
``res_*``       --              3.75 ns        50 fF
``evt_*``       3.4 ns          3.4 ns         20 fF, driven by ``sg13g2_buf_4``
``scan_*``      10 ns at 40 ns  10 ns at 40 ns  20 fF, scan shift only
==============  ==============  =============  ===================================

``rst_n`` is asynchronous. Its assertion must reach the block within one
clock period; its release is synchronized inside the block.

Bring-up
--------

The configuration is undefined after power-up. After the first reset, send
the six gain packets, the threshold packet and the 64 table packets while
the input is idle, then wait until the packets have drained (about 11
cycles each, plus one cycle for each table entry) before sending tracks. A
later reset keeps the configuration, so reload only what changes.

Test
----

Hold ``test_mode`` at 1 and pulse ``scan_en`` to shift the eight chains at
25 MHz. ``test_mode`` hands the flip-flops' resets to ``rst_n`` directly.
Hold ``trk_in_*`` and ``evt_in`` constant from the first shift of a pattern
to its capture: the scan shift constraints give them no budget, and sign-off
lists them as static in that mode. In mission mode tie ``scan_en``,
``test_mode`` and ``scan_in`` low.

Hand-off views
--------------

``make handoff`` writes the GDS, the LEF abstract, Liberty models at the
slow and fast corners, the routed netlist, SPEF at both corners and the SDC
of each mode into ``build/handoff/``.
