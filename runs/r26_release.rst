Runs r24 to r27: the outline of release 1.0, and tied SRAM pins
==============================================================

Release 1.1 must keep the outline, layers and pins of release 1.0. Runs
r24 and r25 were to be the two `make signoff` builds of the release
commit 69d774f. While they ran, the outline was found to differ from
1.0's. Commit 4154db7 holds it, and runs r26 and r27 build that commit.
They give the same databases and meet the power, cell, timing and clock
aims, but the sign-off command fails its electrical check on eight tied
SRAM test inputs. Commit 7d29a0a fixes the cause at placement. It has not
been built past placement.

Runs r24 and r25
----------------

Both are clean clones of 69d774f, built by ``make signoff`` from synthesis
in empty folders at 7 threads, side by side. Their ``2_floorplan.odb``,
``3_place.odb``, ``4_cts.odb``, ``5_route_global.odb``, ``5_route.odb``
and ``5_eco.odb`` are byte-identical to each other and to those of r22,
which ran at 8 threads. Both were stopped in the second ECO round, when
the outline was found to differ (below).

The outline
-----------

The floorplan script derived the outline afresh from the netlist at 52%
starting utilization. With the clock gates of release 1.1 the netlist
after scan replacement has 6,575 um2 less standard-cell area. The
floorplan logs of r15 and r24 give:

.. code-block:: text

    r15 (1.0.1)  standard cells  33952  561769.1 um2   die 1777.92 x 1111.32 um  utilization 51.77 %
    r24 (1.1)    standard cells  32475  555193.7 um2   die 1765.92 x 1103.76 um  utilization 52.15 %

So runs r20 to r25 had a die 12 um narrower and 7.56 um lower than
release 1.0, and their pins had moved with it. Commit 4154db7 keeps the 144
pairs of rows of the RTL freeze and prints the derived outline beside it.
On r24's synthesis it gives the die, the core, the six macro places and
all 531 pin shapes of r15's ``2_floorplan.odb`` exactly. The netlist
starts at 51.43%, within the floorplan check's 52 +-2%.

Runs r26 and r27
----------------

Both are clean clones of 4154db7, built by ``make signoff`` from synthesis
in empty folders at 7 threads, side by side. They gave byte-identical
``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``,
``5_eco.odb``, ``5_eco2.odb`` and ``6_final.odb``. Their
``5_route_global.odb`` differ (36,277,891 and 36,277,939 bytes), while
the DEF and the route guides written from the two files are identical.
This is the difference that r15 and r16 showed, and its cause is still
not known.

The clock tree stage on the larger die:

.. code-block:: text

    Clock nets split to 8 loads: 1 buffers added
    Clock pins moved off macro-stack crossings: 11, left: 16, buffers removed: 1
    Port registers: 610, latest 0.251 ns after the mean of 2.602 ns, 19 moved to earlier clock nets, 0 swapped with other registers
    Clock channel buffers: 2, 2 of them in place of the buffer before, 0 buffers after them taken out

Route and ECO (the flow's own figures):

.. code-block:: text

    Before the ECO: setup 0.141 ns, hold 0.022 ns, 8 slew and 0 capacitance violations
    After the ECO: setup 0.141 ns, hold 0.009 ns, 8 slew and 0 capacitance violations
    second round: After the ECO: setup 0.141 ns, hold 0.050 ns, 8 slew and 0 capacitance violations
    final: Liberty limits: 8 slew and 0 capacitance violations

Sign-off, in ``make signoff`` of r26 (the same verdict and figures in
r27, apart from the bench's run time):

.. code-block:: text

    SIGNOFF FAIL chebba_pid (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, rebuilt, levels, faults
    fail slew/func/slow_1p08V_125C | 8 pins over; worst u_buffer.u_bank1_low.u_macro/A_BIST_DIN[52] 0.9205 ns (at most 0.5952)
    fail excepted_endpoints | 1316, recorded as 1320 (within 0.02)
    pass port_skew/func/slow_1p08V_125C/clk | 0.38904 ns (at most 0.5), u_ingress.in_beat0_q[116]_reg/CLK at 3.04, mean 2.651; 0 of 610 port registers over
    pass port_skew/scan_shift/slow_1p08V_125C/clk | 0.54006 ns (at most 1.2), u_buffer.wr_stage_word_q[111]_reg/CLK at 3.191, mean 2.651
    pass slew/func/typ_1p20V_25C | 77.411 ps (at most 150), u_buffer.rd_layer_q[0]_reg_clone43/CLK; 0 of 5498 pins over

The electrical check fails the same eight pins at every corner and in
both modes. The record check fails because ``runs/signoff.csv`` holds
r22's figures, and the larger die changed the number of excepted
endpoints by four. DRC (2,599 s) and LVS passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim of 1.1
     - r22 (d5fc107)
     - r26 and r27 (4154db7)
   * - power at typical, workload
     - at most 78.0 mW
     - 68.19 mW
     - 68.87 mW
   * - clock / sequential / combinational / macros
     - clock at most 23.0 mW
     - 14.85 / 22.92 / 14.92 / 15.50 mW
     - 15.49 / 22.95 / 14.93 / 15.50 mW
   * - internal / switching
     -
     - 47.98 / 20.20 mW
     - 48.41 / 20.45 mW
   * - standard cells, final (without fill)
     - at most 36,500
     - 36,156 (275 diodes)
     - 36,262 (257 diodes)
   * - setup at slow
     - at least +0.05 ns
     - +0.1898 ns
     - +0.1413 ns
   * - hold, worst corner
     - at least +0.03 ns
     - +0.0415 ns (func, fast)
     - +0.0504 ns (func, fast); +0.0505 ns in scan shift
   * - port skew, func / scan shift at slow
     - 0.5 / 1.2 ns
     - 0.346 / 0.602 ns
     - 0.389 / 0.540 ns
   * - mean clock arrival at slow
     -
     - 2.562 ns
     - 2.651 ns
   * - die
     - 1,777.92 x 1,111.32 um
     - 1,765.92 x 1,103.76 um
     - 1,777.92 x 1,111.32 um
   * - IR drop
     - 3%
     - 0.060%
     - 0.068%
   * - wire length
     -
     - 2,844,662 um
     - 2,864,159 um

Every own script of ``make signoff`` passed in both runs: hand-off views,
stage report, interface report, scan shift simulation (8 of 8 chains in
list order, 5,498 flip-flops on chains), X check, register fanout (at most
19 loads), clock report, floorplan check (starting utilization 51.4%),
region density and the check tests (53 of 53). ``make signoff`` exited
with status 2 in both, on the sign-off command's verdict.

Tied SRAM pins
--------------

The eight slow edges are the test inputs ``A_BIST_DIN[52]`` to
``A_BIST_DIN[59]`` of ``u_buffer.u_bank1_low.u_macro``. Sign-off's
electrical check at slow:

.. code-block:: text

    u_buffer.u_bank1_low.u_macro/A_BIST_DIN[52]    0.595200    0.920471   -0.325271 (VIOLATED)

They share the tie cell ``shared_sg13g2_tielo_63`` at (37.9, 548.1) um.
The tie sharing step of the place stage took each load's place from its
cell's origin, which for an SRAM is one corner, while its pins run along
an edge up to 785 um long. ``bank1_low`` is mirrored, so its pins lie
on its top edge at y = 674 um, and the tie cell stood at its lower west
corner. Eight tied pins of an SRAM therefore always shared one tie cell
at the macro's corner, and the longest tie nets spanned 914 um (r26) and
916 um (r22) at placement. In r22 the flow counted no slew violation on
them after routing, and in r26 it counted these eight. The ECO's slow-edge
repair acts only above 1.2 ns, so it left them.

Commit 7d29a0a groups tied pins by the place of the pin. The place stage
on r26's floorplan, at one thread, then gives:

.. list-table::
   :header-rows: 1

   * - Placement figure
     - r26 (4154db7)
     - 7d29a0a, same floorplan
   * - longest tie net (half perimeter)
     - 914.5 um
     - 128.4 um
   * - tie nets, of them with SRAM pins
     - 815, 126
     - 811, 159
   * - worst setup slack, TNS (ideal clocks)
     - -0.131 ns, -0.323 ns
     - -0.131 ns, -0.323 ns
   * - placed cells
     - 32,408
     - 32,404

The clock tree stage of 7d29a0a on that placement, at 7 threads, printed
the same lines as r26's (19 port registers moved, latest 0.251 ns after
the mean, 11 crossings mended, 2 channel buffers) and the same slack
estimate (setup +0.011 ns, hold +0.030 ns), and the longest tie net still
spans 128 um. Route, ECO and sign-off of 7d29a0a have not run.

Port skew
---------

The die is larger, so every clock wire is longer. At the clock tree stage
the latest port registers are ``in_beat0_q[56]`` to ``in_beat0_q[61]`` at
y = 378 to 412 um, just below the ``bank0_high`` band. Their gate clone
``u_beat0_gate.u_cell_clone8`` is itself clocked 0.04 ns after the mean,
and the gate and its two buffers add about 0.29 ns. After routing, read
with the route stage's slow SPEF and the flow's constraints (whose
derating makes the spread about 5% wider than sign-off's), the spread of
the port registers was +0.409 ns (``in_beat0_q[116]``) to -0.364 ns
(``evt2_data_q[0]``). The same reading gives -0.364 ns on r22, where
sign-off measured 0.346 ns.

.. image:: img/r26_6_final.png
   :width: 100%

Routing congestion after global routing (route stage of r26):

.. image:: img/r26_congestion.png
   :width: 60%
