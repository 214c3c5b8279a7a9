Runs r19 to r21: release 1.1, power and cells
=============================================

Release 1.0.1 (run r15) drew 88.82 mW on the workload at typical, 31.54 mW
of it in the clock network, and ended with 38,814 standard cells. Release
1.1 takes power and cells out of the same block with the same function,
outline, constraints and sign-off. Its aims are at most 78.0 mW, a clock
network of at most 23.0 mW and at most 36,500 cells, with setup at slow at
least +0.05 ns and hold at least +0.03 ns at every corner. Runs r20 and
r21 are two clean clones of commit 3c847a5, each built by ``make signoff``
from synthesis in an empty folder at 8 threads, side by side, and
continued from their routed databases at commit 415066e after the second
ECO round stopped. Both fail sign-off on two items, so release 1.1 is not
declared.

Where the power went
--------------------

r15's clock tree was measured on its final database with sign-off's
instance powers (``power/instances.tsv``). The tree builder had taken
``sg13g2_buf_16`` for the root, the leaves and the wire segments, although
1,024 of these buffers drove at most 40 fF, and it balanced branch loads
with 455 dummy loads. Each clock gate drove one root buffer and 2.6 leaves
of 4.2 registers.

.. list-table::
   :header-rows: 1

   * - r15 clock network
     - Cells
     - mW
   * - clock buffers, internal power (1,841 of 1,901 ``sg13g2_buf_16``)
     - 1,901
     - 19.42
   * - dummy loads
     - 455
     - 1.03
   * - clock gates
     - 341
     - 1.05
   * - clock nets, switching of wires and pins
     - 2,242 nets
     - 10.03
   * - sign-off clock group
     - 2,697
     - 31.54

Register clock pins drew a further 14.34 mW and the SRAM clock pins
14.18 mW, both in other groups. The SRAMs' Liberty gives their clock pin no
energy while ``A_MEN`` is low, so stopping their clock would save nothing.
Of the 1,654 ungated registers, the 768 slot flags of the buffer were
clocked in every cycle while each changes in 0.0003 of them (4.16 mW).

Changes
-------

Each change was judged at the clock tree stage, with
``scripts/power_estimate.tcl`` (r15's sign-off activity; 87.9 mW on r15's
own ``4_cts.odb``, 88.5 mW on its final database against sign-off's
88.82 mW), and the clock arrival at global route with
``scripts/clock_spread.tcl``.

- Clock gating of the slot flags and four held groups in the RTL (run r19,
  ``runs/r19_gating.rst``): 1,607 cells fewer at placement.
- Tie cells shared by nearest neighbours within 60 um after register
  cloning: 732 ``sg13g2_tiehi`` for 5,473 tied pins instead of 1,583.
- The clock tree from ``sg13g2_buf_4`` and ``sg13g2_buf_8`` with
  ``sg13g2_buf_4`` leaves, clusters within 80 um and no dummy loads; small
  gated trees merged into one leaf and gated leaves sized to their load.
- Scan chains restitched after the tree by clock arrival, so that a scan
  link whose capture clock comes late is taken out by reordering.
- Port registers whose clock comes over 0.15 ns after the mean moved to an
  earlier net, and macro-stack crossings mended across clones of one gate.

Clock tree trials on r15's placement (3 threads, power estimated at the
stage):

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Clock mW
     - Total mW
     - Cells
     - Hold cells
   * - r15
     - as released
     - 31.5
     - 87.9
     - 37,700
     - 537
   * - c1
     - no dummy loads, clusters within 80 um
     - 28.0
     - 84.4
     - 37,207
     - 542
   * - c4
     - and ``buf_4``/``buf_8`` only, ``buf_4`` leaves
     - 16.8
     - 73.1
     - 37,279
     - 594
   * - c6
     - and gated roots bypassed, leaves merged and sized
     - 14.7
     - 70.9
     - 36,812
     - 582

The builder ignored ``-tree_buf`` and ``-sink_buffer_max_cap_derate`` here
and took ``sg13g2_buf_16`` until the buffer list left it out; it warns that
``-balance_levels`` is obsolete.

Clock arrival at global route
-----------------------------

Small buffers load more than the estimate at the stage once the clock is
routed. Sign-off holds the 610 registers on port paths within 0.5 ns of
the mean arrival at slow. At global route (slow corner, about the mean):

.. list-table::
   :header-rows: 1

   * - Trial
     - Design
     - Ingress registers (ns)
     - Event output registers (ns)
   * - r15 tree
     - release 1.0.1
     - -0.149 to +0.199
     - -0.183 to +0.176
   * - c4
     - release 1.0.1
     - -0.306 to +0.497
     - -0.106 to +0.255
   * - c7
     - and tie sharing, gated roots bypassed
     - -0.218 to +0.599
     - -0.037 to +0.347
   * - v1
     - gated RTL, all changes, gated roots bypassed
     - -0.238 to +0.251
     - -0.100 to +0.765
   * - v2
     - gated RTL, all changes, gated roots kept
     - -0.427 to +0.296
     - -0.291 to +0.202

In v1 the late event output registers sat at the left edge of the die, fed
from 600 um away across two SRAM bands through three repair buffers.
Bypassing the gates' root buffers also moved the 4,493 gated registers
against the 536 ungated ones, and the mean with them. With the roots
bypassed, other trees on the gated design did not help: ``sg13g2_buf_4``
leaves given ``sg13g2_buf_8`` (event output registers up to +0.78 ns), a
tree of ``sg13g2_buf_8`` and ``sg13g2_buf_16`` (+0.66 ns), an
``sg13g2_buf_16`` root with the whole list (+0.78 ns) and a buffer every
100 um (+0.66 ns). Keeping the roots did, so the released tree is v2's.

Hold cells
----------

r15 by the pins that its hold cells reach (``sg13g2_dlygate4sd3_1``):

.. list-table::
   :header-rows: 1

   * - r15
     - Hold cells
     - Scan data only
     - Data only
     - Both
     - Other
   * - after the clock tree stage
     - 537
     - 102
     - 140
     - 1
     - 294
   * - final
     - 690
     - 133
     - 164
     - 2
     - 391

No scan link whose capture clock came less than 0.05 ns after its launch
clock took a hold cell at the stage. After restitching on r15's placement
the stage put 446 hold cells (12 on scan data only), the scan wire grew
from 106.9 to 119.1 mm, and the chains stayed at 690 and 689 flip-flops.
The allowance comes from the tree and has no floor: on one trial tree
(repair buffers held to ``sg13g2_buf_16``) it came out at -0.013 ns, the
step moved 4,216 of 5,494 scan pins, and the stage put 886 hold cells.

Tried and not adopted
---------------------

- ``repair_timing -recover_power`` after the ECO's setup repair (with the
  setup uncertainty raised by 0.1 ns, since it ignores the setup margin)
  resized 1,473 cells on r15's routed database, mostly repair buffers to
  ``sg13g2_buf_1``. The round ended with 10 capacitance violations and
  took 66 minutes to route again, and a trial on the database without
  routing cut only 0.7 mW. It was dropped.
- Synthesis with Yosys's Brent-Kung carry tree instead of the platform's
  Kogge-Stone took 734 cells out at synthesis and 688 at placement, but
  the ``rd`` stage lost 0.031 ns and ``cl2`` 0.039 ns at placement.
  Han-Carlson and Sklansky saved 663 and 642 cells at synthesis. None was
  adopted.
- Gating ``rd_pointer_q`` left bit 0 fed by its own output through a lone
  inverter, which register cloning removed with the old buffer tree,
  leaving five clone inputs open. The pointer stays ungated; the cloning
  script does not handle that case.

Runs r20 and r21
----------------

Both runs stopped in the second ECO round with ``RSZ-0074`` (no tree from
the global routes for ``fanout10431/X`` on ``net10430``). The first round
had put a 0.89 ns delay cell (``hold12364``) on that net, part of the
``scan_en`` buffer tree, for a hold miss at fast, which cost 0.15 ns of
setup at slow on 44 scan enable pins (worst -0.151 ns at
``u_config.cfg_l1_q[10]_reg/SCE``). The flow times ``scan_en`` as data so
that the shift paths see hold repair, but sign-off holds it constant in
both modes. Commit 415066e marks the 1,092 nets of the tree do-not-touch
while the ECO repairs. ``make signoff`` at that commit in the same two
folders reran the ECO from the routed databases:

.. code-block:: text

    Before the ECO: setup 0.168 ns, hold -0.009 ns, 0 slew and 0 capacitance violations
    Scan enable tree: 1092 nets left alone
    [INFO RSZ-0032] Inserted 82 hold buffers.
    After the ECO: setup 0.168 ns, hold 0.025 ns, 0 slew and 0 capacitance violations
    After the ECO: setup 0.168 ns, hold 0.038 ns, 0 slew and 0 capacitance violations

The two builds gave byte-identical ``3_place.odb``, ``4_cts.odb``,
``5_route_global.odb``, ``5_route.odb``, ``5_eco.odb``, ``5_eco2.odb`` and
``6_final.odb``. The clock tree stage of this commit gave the same
``4_cts.odb`` at 3, 4 and 8 threads (trials v2 and v5, runs r20 and r21).

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim of 1.1
     - r15 (release 1.0.1)
     - r20 and r21
   * - power at typical, workload
     - at most 78.0 mW
     - 88.82 mW
     - 68.67 mW
   * - clock network
     - at most 23.0 mW
     - 31.54 mW
     - 15.24 mW
   * - sequential / combinational / macros
     -
     - 26.64 / 15.14 / 15.50 mW
     - 22.91 / 15.02 / 15.50 mW
   * - internal / switching power
     -
     -
     - 48.17 / 20.49 mW
   * - standard cells, final
     - at most 36,500
     - 38,814
     - 36,221
   * - ``sg13g2_buf_16`` / ``buf_8`` / ``buf_4``
     -
     - 1,889 / 671 / 435
     - 41 / 1,736 / 1,451
   * - tie cells (high / low)
     -
     - 1,583 / 84
     - 731 / 84
   * - clock gates with clones
     -
     - 341
     - 597
   * - hold cells: scan data only / data only / other
     -
     - 133 / 164 / 393
     - 49 / 254 / 373
   * - antenna diodes
     -
     - 274
     - 297
   * - setup at slow (func)
     - at least +0.05 ns
     - +0.1287 ns
     - +0.1677 ns
   * - hold, worst corner
     - at least +0.03 ns
     - +0.0506 ns
     - +0.0376 ns (scan shift, fast); func +0.0508 ns at fast
   * - port skew, func at slow
     - at most 0.5 ns
     - 0.218 ns
     - **0.585 ns, fails** (``evt1_data_q[7]``, 29 of 610 over)
   * - Liberty fanout on clock nets
     - at most 8
     - 8
     - **16, fails** (``clkbuf_0_u_cluster.cl1_clk_clone14/X``)

Sign-off of r20 (``make signoff``) gave SIGNOFF FAIL with 26 checks
passed, failed ``clocks``, ``electrical`` and ``record``, and ``lock``,
``frozen``, ``rebuilt``, ``levels`` and ``faults`` not applicable. DRC
passed (the kit's deck, 2,518 s), and so did LVS, gate-level simulation,
equivalence, power and IR drop (0.063%). Clock-pin slew is 95.9 ps at
typical, the mean insertion 2.569 ns at slow, and port skew in scan shift
0.738 ns against 1.2 ns. The record fails, as expected, on figures that
moved by more than its bands (power 68.67 against 88.83 mW, cell area,
synthesis cells, timed and excepted endpoints). The other two failing
items are ``electrical`` (fanout, one pin at every corner of both modes)
and ``clocks`` (port skew in mission mode at slow):

.. code-block:: text

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_cluster.cl1_clk_clone14/X 16 (at most 8)
    fail port_skew/func/slow_1p08V_125C/clk: 0.58474 ns (at most 0.5), evt1_data_q[7]_reg/CLK at 3.154, mean 2.569; 29 of 610 port registers over

Of the own scripts in r20's ``make signoff``, the hand-off views, stage
report, interface report, scan shift simulation (8 chains of 686 and 687
flip-flops), X check, register fanout (at most 19 loads), clock report,
floorplan check and region density passed. The stage report's worst
stages at slow are ``th1`` +0.168 ns, ``rd`` +0.199 ns and ``cl2``
+0.250 ns (r15: ``rd`` +0.129 ns, ``cl2`` +0.273 ns). The check tests gave 53 passed, 0 failed. r21's sign-off gave the same
verdict, SIGNOFF FAIL with 26 checks passed (DRC and LVS among them) and
the same three failed, and every own script passed there too.

The fanout comes from the tree builder itself: in ``4_cts.odb`` the root
buffer of the tree below ``u_cluster.u_cl1_gate.u_cell_clone14`` already
drives 16 buffers (``clkbuf_4_0__f`` to ``clkbuf_4_15__f``). Neither the
leaf merge nor any later step touches that net. The late port registers
are the event output registers at the left edge of the die, whose clock
comes from ``clkbuf_5_0_0_clk_regs`` at (343, 691) um through three repair
buffers and across the two SRAM bands between y = 433 and 670 um; the
crossing fix found no net on their side within 0.08 ns. The path is the
same in ``4_cts.odb`` and ``6_final.odb``. The global-route estimate of
trial v2, on this very ``4_cts.odb``, put these registers at most
0.20 ns after the mean, so it does not see this branch as sign-off does.

What is open
------------

- Port skew in mission mode (0.585 ns against 0.5 ns) and one clock
  buffer over Liberty's fanout (16 of 8). Both need the clock tree stage
  and a full build again: a split of any clock net over 8 loads after the
  builder, and a feed for the left-edge event output registers that does
  not cross the SRAM bands.
- ``runs/signoff.csv`` is not renewed, since the build does not pass.
- Gating ``rd_pointer_q``
  would need the cloning script to handle a register fed by its own
  output through a lone inverter.
- The scan shift tests do not check the chain order, so a stale chain list
  would go unnoticed (the restitched netlist also passes with the
  placement's list).
- The flow's own hold figure after the ECO (+0.038 ns) includes the
  ``scan_en`` paths that the ECO now leaves alone; sign-off does not time
  them.

.. image:: img/r20_6_final.png
   :width: 100%

.. image:: img/r20_congestion.png
   :width: 60%

Figures behind the clock tree stage
-----------------------------------

These figures of the trials on r15's placement are not given above:

- With the tree of trial c4 the register arrivals at slow spread less
  than with r15's tree (1% to 99%: 0.45 against 0.63 ns).
- Bypassing the gates' root buffers (within 40 um of the gate, and letting
  a gate drive up to 15 fF of registers itself) took 590 more buffers out,
  but on the gated design put the event output registers 0.77 ns after the
  mean arrival at global route, against 0.20 ns with the root buffers kept.
- The scan restitch allowance came to 0.049 ns at the clock tree stage of
  r15's placement, and no scan link with a smaller skew took a hold cell.
  A dearer charge for a link over the allowance than 150 um and 3 um per
  ps cut 11 more such links, for 5.5 mm more wire on the functional nets.
