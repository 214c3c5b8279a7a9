Runs r22 and r23: port skew and clock fanout for release 1.1
=============================================================

Runs r20 and r21 (commit 415066e, ``runs/r20_release.rst``) met the power
and cell aims of release 1.1 but failed two items of the sign-off command:
port skew in mission mode (0.585 ns at slow against 0.5 ns, at
``evt1_data_q[7]``) and Liberty's fanout of 8 on one clock buffer (16 at
``clkbuf_0_u_cluster.cl1_clk_clone14/X``). Commit d5fc107 changes the clock
tree stage for both. Runs r22 and r23 build it.

Cause
-----

The 29 late port registers of r20 are event output registers at the west
edge of the die, at x = 10 um and y = 15 to 343 um, below the SRAM bands
``bank0_high`` (y 433 to 552) and ``bank1_low`` (y 552 to 671), which span
x = 50 to 835 um. The core starts at x = 10, so a channel of 40 um runs
between the bands and the core's edge. r20's final database, read in
OpenSTA with the SPEF of sign-off's slow corner and the flow's mission-mode
constraints (whose derating puts every arrival about 0.15 ns later than
sign-off's figures), gives this clock path for ``evt1_data_q[7]``
(arrival at each output, slow corner):

.. code-block:: text

    clkbuf_4_0_0_clk_regs   (535, 695)  2.126 ns
    clkbuf_5_0_0_clk_regs   (343, 691)  2.261 ns
    wire11073               (242, 695)  2.459 ns
    wire11072  buf_16       (147, 404)  2.964 ns
    wire11071               ( 27, 336)  3.116 ns
    clkbuf_leaf_0_clk_regs  ( 21,  90)  3.310 ns   (mean of the registers 2.697 ns)

The long-wire repair had put ``wire11073`` above the bands and
``wire11072`` below them, on the Steiner tree of the net, which runs across
the macros. The route guides of that net (``5_route.guide``) reach from
x = 151 to x = 864 um: the global router took it round the east end of the
bands, and its wire holds 350 fF at slow. The net of ``wire11070``, which
feeds the registers at y = 124 to 238 um the same way, went round the east
end too (guides to x = 878 um, 155 fF). Within the channel, nets that pass
beside one band only were routed in it (``net11064`` from y = 576 to 410,
beside ``bank0_high``). At the clock tree stage, whose estimate draws
every wire straight, ``evt1_data_q[7]`` stood 0.242 ns after the mean.

The 16-way net is the tree builder's own: ``clkbuf_0_u_cluster.cl1_clk_clone14``
at (1562, 599) drove the 16 leaf buffers ``clkbuf_4_0__f`` to
``clkbuf_4_15__f`` of that gate clone, and it was already in
``4_cts.odb``.

Trials
------

Each trial ran the clock tree stage of a candidate script on r20's
``3_place.odb`` (which any build of the current placement inputs gives
byte for byte) at 7 or 8 threads. Trials w5 to w8 then ran the route
stage to global routing, with a report added to a copy of
``route.tcl`` that prints the clock arrival of the port registers from
the global routes (``estimate_parasitics -global_routing``) after
``5_route_global.odb`` is written; that copy was not committed. Figures
are at slow, from the flow's constraints, about the mean of the 5,494
registers: the latest port register, and the latest of the event output
registers below the bands (y = 15 to 404 um).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Stage: latest port register
     - Stage: event outputs at y 15 to 404 um
     - Global route: latest port register
   * - r20
     - release 1.1 candidate as built
     - +0.242 ns
     - +0.242 ns
     - (sign-off: 0.585 ns)
   * - w1
     - channel buffer for pins left across after the crossing fix
     - +0.239 ns
     - +0.239 ns
     - not run
   * - w2
     - west channel closed to every clock wire that leaves it
     - +1.119 ns (``in_beat0_q[47]``, round the east end)
     - +0.417 ns
     - not run
   * - w4
     - channel buffers after the long-wire repair (pins reached by no L-shaped path)
     - +0.323 ns
     - +0.323 ns
     - not run
   * - w5
     - w4, and buffers just after a channel buffer taken out
     - +0.237 ns (``in_beat1_q[52]``)
     - +0.183 ns
     - +0.664 ns (``evt1_data_q[14]``)
   * - w6
     - w5, one channel buffer per point and gate family
     - +0.237 ns
     - +0.194 ns
     - +0.627 ns (``evt1_data_q[14]``)
   * - w7
     - w6, and the channel closed past two or more macros
     - +0.307 ns
     - +0.307 ns
     - +0.291 ns (``evt1_data_q[30]``)
   * - w8
     - w7, and the new driver sought 0.2 ns earlier for pins so closed
     - +0.240 ns (``in_beat1_q[52]``)
     - -0.013 ns (``evt1_data_q[7]``)
     - +0.206 ns (``in_beat1_q[52]``)

In w5 the two wires that the channel buffers drew into the channel from
(343, 691) and (346, 695) to (35, 423) went different ways: one through
the channel, the other round the east end (0.67 ns from
``clkbuf_5_0_0_clk_regs`` to the channel buffer's output). In w6 the one
wire that remained went round the east end as well. So the channel is no
way past both bands for a clock wire, and commit d5fc107 takes w8's
script: the crossing fix counts a channel under 60 um wide as no way past
two or more macros that it runs beside, and pins put across by that rule
look for a net whose driver's clock comes 0.2 ns before the old driver's.
In w8 the event output registers below the bands moved to leaf nets of
the macro and gate tree 117 to 401 um away; at global route the 41 latest
port registers lay between +0.179 and +0.206 ns, and the event output
registers below the bands were not among them. w8's ``4_cts.odb`` is
byte-identical to that of the committed script at 2 threads.

The channel buffers of w4 to w6 stay in the script for pins that their
driver reaches by no L-shaped path after the long-wire repair. In w8 there
were two, both at the east end (860, 423), each in place of the buffer
before it.

Clock fanout: ``split_wide_clock_nets`` in ``gated_trees.tcl`` cuts each
clock net over 8 loads behind a buffer by location into groups of at most
8, each driven by a copy of the buffer fed from its input net. It runs
after the builder and again after the clock edits. On r20's placement it
added one buffer, below ``u_cluster.cl1_clk_clone14``; the second pass
found none.

Runs r22 and r23
----------------

Both are clean clones of d5fc107, started side by side at 8 threads with
the synthesis, floorplan and placement outputs of r20 copied into their
build folders (the stage inputs up to placement are unchanged since
415066e, so ``make`` restarted at the clock tree stage). r22 ran
``make final gds`` and then ``signoff run --record``; r23 ran
``make signoff``.

Route and ECO, r22 (the flow's own figures; the ECO reads its own
extraction):

.. code-block:: text

    route: worst slack max 0.189 ns, worst slack min -0.005 ns (TNS -0.018 ns)
    Before the ECO: setup 0.189 ns, hold 0.013 ns, 0 slew and 0 capacitance violations
    Scan enable tree: 1091 nets left alone
    After the ECO: setup 0.190 ns, hold 0.033 ns, 0 slew and 0 capacitance violations
    second round: Found 4 endpoints with hold violations. Inserted 1 hold buffers.

The route stage of trial w8, run at 7 threads with the report added, and
r22's at 8 threads gave byte-identical ``5_route_global.odb`` and
``5_route.odb``.

r23 was stopped in its route stage at 00:08, after the trials w7 and w8
were found still running their route and ECO stages at 7 threads each
beside r22 and r23 (30 threads on 15 cores for about 80 minutes); w7 and
w8 were stopped too, and r22 kept the machine.

Sign-off command on r22's database, ``signoff run --only
clocks,electrical,power -D flow=<r22>/build/flow`` from r22's clean clone
at 14 jobs (6 minutes):

.. code-block:: text

    PASS  electrical   19 of 19 items passed, 96 s
    PASS  power        3 of 3 items passed, 138 s
    PASS  clocks       10 of 10 items passed, 219 s
    port_skew/func/slow_1p08V_125C/clk | 0.34619 ns (at most 0.5), evt1_data_q[53]_reg/CLK at 2.216, mean 2.562; 0 of 610 port registers over
    port_skew/scan_shift/slow_1p08V_125C/clk | 0.60239 ns (at most 1.2), u_buffer.rd_fetch_late_q_reg_clone6/CLK at 1.96, mean 2.562; 0 of 5494 port registers over
    slew/func/typ_1p20V_25C | 82.014 ps (at most 150), u_buffer.rd_packet_early_q[5]_reg/CLK; 0 of 5494 pins over
    fanout/func/slow_1p08V_125C | 0 pins over; worst fanout6724/X 8 (at most 8), u_config.cfg_gain_load_q[2]_reg_clone1/Q 6 (at most 8)
    power total | 68.19 mW on the run test=workload, mode func, corner typ_1p20V_25C
    SIGNOFF PARTIAL chebba_pid (not signed off): 3 passed; not run: lock, design, bench, ...

The worst port register in mission mode is now an early one:
``evt1_data_q[53]``, one of the registers that the crossing fix moved to
a net of the band, comes 0.346 ns before the mean (typical 0.215 ns, fast
0.142 ns). In scan shift the widest is ``rd_fetch_late_q_reg_clone6``,
0.602 ns early, against 0.738 ns (late) in r20.

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim of 1.1
     - r20 (sign-off)
     - r22
   * - power at typical, workload
     - at most 78.0 mW
     - 68.67 mW
     - 68.19 mW (sign-off's power check)
   * - clock network
     - at most 23.0 mW
     - 15.24 mW
     - 14.85 mW
   * - sequential / combinational / macros
     -
     - 22.91 / 15.02 / 15.50 mW
     - 22.92 / 14.92 / 15.50 mW
   * - internal / switching power
     -
     - 48.17 / 20.49 mW
     - 47.98 / 20.20 mW
   * - standard cells, final (without fill)
     - at most 36,500
     - 36,221 (297 diodes)
     - 36,156 (275 diodes), counted on ``6_final.odb``
   * - setup at slow
     - at least +0.05 ns
     - +0.1677 ns
     - +0.190 ns, the ECO's own figure; sign-off's not run
   * - hold, worst corner
     - at least +0.03 ns
     - +0.0376 ns
     - +0.042 ns, the ECO's own figure; sign-off's not run
   * - port skew, func at slow
     - at most 0.5 ns
     - 0.585 ns, fails
     - 0.346 ns
   * - port skew, scan shift at slow
     - at most 1.2 ns
     - 0.738 ns
     - 0.602 ns
   * - clock-pin slew at typical
     - at most 150 ps
     - 95.9 ps
     - 82.0 ps
   * - Liberty fanout, worst pin
     - at most 8
     - 16, fails
     - 8

Then ``signoff run --record -D flow=<r22>/build/flow`` from r22's clean
clone at 14 jobs gave **SIGNOFF PASS** with 28 checks passed, DRC
(2,264 s with the kit's deck) and LVS among them, and wrote
``runs/signoff.csv``. Its timing at sign-off's extraction: setup +0.1898
ns at slow (``u_cluster.th1_lcode_q[0]_reg/D``), hold +0.0415 ns at fast
in mission mode (``trk_in_data[99]`` to ``in_beat0_q[99]``) and +0.0535 ns
at fast in scan shift. The own scripts of ``make signoff`` ran on
r22's database separately, with the commands that the make target uses: stage report,
interface report, scan shift simulation, X check, register fanout (at
most 19 loads), clock report, floorplan check, region density and the 53
check tests all passed. The hand-off views were not built.

.. image:: img/r22_6_final.png
   :width: 100%

Routing congestion after global routing (route stage of r22):

.. image:: img/r22_congestion.png
   :width: 60%

Channel buffer figures
----------------------

In r20 the clock tree stage's estimate put the event output registers
behind ``wire11072`` 0.32 ns after the mean arrival, where sign-off found
0.585 ns. In r20's placement ``wire11072`` stood 112 um from the channel
point, with its loads within 96 um of it, so a channel buffer drives the
buffers below it itself where their loads lie within 200 um and come to
at most 8, in the largest of their sizes.
