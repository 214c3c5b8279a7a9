r02: first placement at 7.5 ns
==============================

The full design at 12 lanes was placed on the planned floorplan with the
project's floorplan and placement stages (core 1,757.76 x 1,088.64 um,
51.77% at placement entry after scan replacement). Timing is at the slow
corner with placement parasitics and ideal clocks, with scan flip-flops,
clock gates, 5% derates and 0.22 ns of setup uncertainty in.

r02a: stock placement steps
---------------------------

Global placement, repair_design and repair_timing gave a worst slack of
-0.623 ns (TNS -0.722 ns). The three worst endpoints were read registers::

    u_buffer.rd_word_q[60..62]   endpoint of A_DOUT -> bank mux -> register

Each read register had been placed about 760 um from its bank mux, in the
south logic column, near its distant loads. An o21ai_1 then drove 0.13 pF
with a 1.9 ns slew, which repair_timing could not mend. The clock to
``A_DOUT`` of 5.3 ns leaves about 1.3 ns for the mux and the wire, so the
read registers must sit at the macro pins, as the plan says.

Fix: after global placement, ``flow/scripts/place.tcl`` moves the 168
registers that an SRAM output reaches through its bank mux to the pins of
their macro, and the placer then keeps them there. Timing-driven global
placement stays off, since it is not used with scan on this kit.

r02b: read registers at the macro pins
--------------------------------------

========================  ==========  ==========
Figure                    r02a        r02b
========================  ==========  ==========
WNS, slow (ns)            -0.623      +0.009
TNS, slow (ns)            -0.722      0.000
Hold WNS, fast (ns)       --          -0.541 (not repaired yet)
Utilization               --          53%
Placed standard cells     --          36,974
========================  ==========  ==========

Stage report of r02b (``scripts/stage_report.tcl``, func constraints)::

    stage    endpoints   wns (ns)    tns (ns)  worst path
    in             275      0.286       0.000  trk_in_valid -> u_ingress.in_open_tag_q[2]_reg/D
    wr            1224      0.173       0.000  u_buffer.rd_pointer_q[2]_reg/Q -> u_buffer.wr_written_q[8]_reg/D
    rd             283      0.085       0.000  u_buffer.rd_pointer_q[2]_reg/Q -> u_buffer.rd_slot_first_q_reg/D
    gs             260      0.072       0.000  u_buffer.rd_layer_q[0]_reg/Q -> u_gain_array.gs_gain_q[91]_reg/D
    ac1            139      0.009       0.000  u_gain_array.m2_part_q_reg/Q -> u_accumulator.ac1_sum_q[71]_reg/D
    cl2             39      0.385       0.000  u_cluster.cl1_sum_q[27]_reg/Q -> u_cluster.cl2_max_q[11]_reg/D
    th1             49      0.257       0.000  u_accumulator.ac2_window_q[35]_reg/Q -> u_cluster.th1_lcode_q[0]_reg/D
    cb              78      0.203       0.000  u_lookup.lk_first_q_reg/Q -> u_combiner.u_prob_table.u_macro/A_ADDR[7]

Density by region (``scripts/region_density.tcl``)::

    west strip           10-50, 11-1100                     41499        15651     626    37.7%
    north lane channel   50-835, 674-981                   231296        97259    5546    42.0%
    south lane channel   50-835, 130-437                   231296       101340    6079    43.8%
    logic column north   835-1768, 737-1100                337914       123476    7535    36.5%
    logic column middle  835-1768, 374-737                 337275       137183   10424    40.7%
    logic column south   835-1768, 11-374                  276362       112097    6764    40.6%

The channels sit a few points above the logic column, far from the 70% that
the review found in the first plan, so moving the gain registers to the
channel mouths worked.

.. image:: img/r02_3_place.png

r02c: shared tie cells
----------------------

Of the 36,974 placed cells of r02b, 5,803 were tie cells, one for each
tied pin (mostly the reset pins of registers without a functional reset).
``flow/scripts/share_ties.tcl`` now gathers up to eight loads within a
30 um bucket on one tie cell after global placement, which keeps each tie
net short and within the library's fanout limit of 8::

    Tie sharing: sg13g2_tiehi kept 1251 cells, removed 3890
    Tie sharing: sg13g2_tielo kept 84 cells, removed 570

The placed count fell to 32,517 cells and the area to 983,649 um2 (51%),
with worst slack +0.010 ns and TNS 0 at the slow corner. The starting
utilization is still taken at placement entry, before the sharing, where
it is 51.77%.

r02d: scan chains stitched
--------------------------

The place stage now stitches eight chains after global placement
(``flow/scripts/scan_stitch.tcl``): a serpentine through the flip-flops in
30.24 um bands, split into chains of 618 or 619, with the synchronizer's
two stages kept together and never at a chain's end. Every scan enable pin
joins the net that already fed the clock gates' test enables. Run in a
fresh clone at 8 threads::

    Scan chains
      4947 flip-flops, 129.2 mm between flip-flops and 18.0 mm to the ports
    worst slack max 0.007
    tns max 0.000
    Design area 992280 um^2 52% utilization.

The scan enable tree and the chain wiring added about 1,200 buffers (33,704
placed cells). The floorplan check reports "8 chains of 618 to 619
flip-flops", and the scan shift simulation passes on every chain.

Open after this run: the clock tree and hold repair, the
cloning of the registers that reach all lanes (``rd_layer_q`` and
``m2_part_q`` lead the worst paths above and have hundreds of loads), and
routing. The ``ac1`` and ``gs`` stages have the least margin; both carry a
channel crossing.
