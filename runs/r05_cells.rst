r05b: cells added after placement
=================================

Run r05b placed 33,704 cells and finished with 40,190, so 6,486 cells
were added after placement. Fill cells (67,248) and the six SRAMs are not
counted. The cells were sorted by instance name and master in the
databases of each stage, and a cell that kept its name but changed its
master is counted as resized, not added.

================================  =====  ======  =====  =====  =====  ======
Kind                              Tree   Global  Route  ECO 1  ECO 2  Total
================================  =====  ======  =====  =====  =====  ======
Clock tree buffers                2,108  --      --     9      --     2,117
Clock tree dummy loads            757    --      --     --     --     757
Register clones                   286    --      --     --     --     286
Inverters of cloned registers     295    --      --     --     --     295
Clock-gate clones                 --     --      --     --     --     0
Hold buffers                      681    271     --     1,077  27     2,056
Setup and slew repair buffers     258    310     --     36     2      606
Tie cells                         140    --      --     --     --     140
Antenna diodes                    --     178     69     30     11     288
Logic cells removed               -59    --      --     --     --     -59
All kinds                         4,466  759     69     1,152  40     6,486
Resized cells                     47     276     --     85     12     325
================================  =====  ======  =====  =====  =====  ======

"Global" is the routing stage up to detailed routing and "Route" is
detailed routing. Resized cells are counted once each over the whole run
(325), and a cell that was resized in two stages appears in both columns.
The clone stage removed 1,088 repair buffers and 59 inverters from the
trees of the registers that it cloned, and its own repair added 1,346
buffers back, which gives the net 258 in the table.

Clock tree
----------

The tree holds 979 leaf buffers, 1,061 buffers on upper levels, 61 delay
buffers, seven SRAM clock taps and nine ECO repeaters, every one of them
``sg13g2_buf_16`` or ``sg13g2_buf_8``. The tree has 5,239 sinks, so a
leaf buffer drives 5.4 of them on average against a cluster limit of 8.
The upper levels outnumber the leaves, and 757 dummy loads were added,
because the tree is built with balanced levels behind 22 clock gates, with
a buffer every 100 um. The tree is probably larger than the design needs,
but no run has tried a smaller one. The clock draws 30.9 mW of the
block's 87.1 mW at sign-off.

Register clones and their inverters
-----------------------------------

Of the 286 clones, 271 split a register over the limit of 24 loads, and 15
were made for slack. Each clone drives 20 to 22 loads, so the count is
what the load limit requires. Every group of loads that needs the other
polarity gets its own ``sg13g2_inv_1``, which gave 295 inverters in place
of the 59 that the old trees held. The 140 extra tie cells are one
``sg13g2_tiehi`` on the reset pin of each clone whose original had a tied
reset, so they are not shared as the placement's ties are.

Hold buffers
------------

Every hold buffer is ``sg13g2_dlygate4sd3_1``. Followed through buffers to
the pin that it delays, each one ends at:

==============================  =====
Pin reached                     Count
==============================  =====
Scan data input only            993
Scan data and logic             224
Logic only                      564
Output port                     179
SRAM input                      96
==============================  =====

Most of them delay shift paths, because the flow constraints leave
``scan_en`` free so that shift paths get hold repair. The first ECO round
alone added 1,077, with a hold margin of 0.1 ns on top of the SDC's 0.05 ns
uncertainty. The count is larger than the design needs, mainly on the scan
paths, since sign-off times hold without that margin.

Repair buffers and resized cells
--------------------------------

Repair at global routing added 310 buffers, mostly ``wire*`` buffers on
long nets that hold edges within 1 ns. The ECO rounds added 34 buffers for
slow edges, four input buffers and 97 resizings. These are what the edge
and slew limits require.

Antenna diodes
--------------

The 288 diodes sit on 203 nets. One diode served 161 nets, and 42 nets
took two to ten. 104 of the nets come from input ports. The count is
small against about 40,000 nets, and it grew by 110 after global routing,
because detailed routing and both ECO rounds repaired antennas again.
