Runs r32 to r34: release 1.2, spare cells
=========================================

Release 1.2 adds 80 groups of spare cells to the base layout, a check of
the power grid's current density and a placement fingerprint of the final
database. The function, the RTL, the constraints and the outline are
release 1.1's. Run r32 is the first build with the spares, and the record
run on its final database wrote the ``runs/signoff.csv`` of release 1.2.
Runs r33 and r34 are two clean builds of commit 2399413, whose only miss
was a case of the fingerprint test, mended in 82b0848, the candidate for
release 1.2.

Spare cells
-----------

``flow/scripts/spares.tcl`` places the groups in the place stage, after
the port buffers and before global placement, fixed and do-not-touch, so
that global placement spreads the other cells round them. The place log
of r32:

.. code-block:: text

    Spare cells: strip      6 groups
    Spare cells: channel   11 groups
    Spare cells: channel   11 groups
    Spare cells: logic     52 groups
    Spare cells: 80 groups, 1280 cells, 15386.1 um2

The first trial placed the groups only where nothing fixed stood, and the
pass-through flip-flops, held beside their ``evt_in`` pins through global
placement, filled the west strip from 10.08 to 26.88 um in every row. The
two-row group (25.44 um wide) did not fit beside them, and the six strip
groups landed in the logic column, 800 um from the strip's cells. The
group is now three rows of 17.76 um, which fits in the 18.72 um left, and
the search for a place tries the edges of the obstacles in its way. The
channel grids take the rows between the pin bands only (267 um, two grid
rows), which brought the channel groups from 16 to 11 each.

The spare report of r32 (``make spare-report``), on the final database:

.. code-block:: text

    spare cells: 1280 (by name spare_*), 15386.1 um2
    tie cells outside the groups that serve spares alone: 0
    standard cells without spares or fill: 36210, 668557 um2 (at most 36500 in the final database)
    standard cells with spares, without fill: 37490
    spare inputs: 2160, 0 not tied, 0 not tied within their group
    spare tie nets: 320, 0 over 8 pins
    spare outputs: 960 open, 0 on a net
    distance from a cell centre to the nearest group centre, over 36210 cells:
      largest 101.1 um, _26953_ at (677.8, 153.1) um in the south lane channel, nearest spare_g09
      mean    53.7 um

By region: 6 groups in the west strip, 11 in each lane channel, and 20, 13
and 19 in the north, middle and south thirds of the logic column. The
spares take 2.3% of the final standard-cell area without them
(668,557 um2). Every spare flip-flop has a clock leaf with fewer than 8
loads within 86 um (the report lists them). The map, with a white square
at each group's centre:

.. image:: img/r32_spares.png

Run r32
-------

r32 built the stage scripts of commit 63a50a5 at 7 threads in a build
folder of its own. Its synthesis netlist was taken from r30 (the same RTL
and synthesis inputs), and the floorplan was run again, because
``flow/scripts/load.tcl`` had changed. Its ``2_floorplan.odb``,
``3_place.odb`` and ``4_cts.odb`` are byte-identical to those of r33 and
r34, which were built from synthesis.

The flow's own figures against r30 (release 1.1), setup at slow and hold
at fast:

==================================  =================  =================
Step                                r30                r32
==================================  =================  =================
Placement, after repair             -0.131 ns          -0.104 ns
Clock tree stage                    +0.011 / +0.030    -0.179 / +0.026
Global route, after repair          +0.052 / +0.047    -0.122 / +0.048
Detailed route                      +0.188 / +0.017    -0.030 / -0.060
First ECO round                     +0.188 / +0.050    +0.100 / +0.032
Second ECO round                    +0.188 / +0.050    +0.105 / +0.051
==================================  =================  =================

The worst path at the clock tree stage is the cluster threshold multiply
(``th1_sum_q[0]`` to ``th2_address_q[0]``, -0.179 ns), where r30's
stage ended at +0.011 ns. The ECO rounds
took setup to +0.105 ns, where the worst path is the SRAM read into
``rd_layer_q[0]_reg_clone59`` as in release 1.1. Why this path lost
0.08 ns against r30 was not examined. The global route had no
overflow, and the detailed route ended with 0 violations. The congestion
map of its global route, written by the route stage:

.. image:: img/r32_congestion.png

Sign-off of r32 with the record of release 1.1 (``--only`` every check
but the bench, coverage, mutants and DRC, at 5 threads) failed only the
record, as the spares move the cell area:

.. code-block:: text

    FAIL  record       12 of 14 items passed, 0 s
            fail cell_area_um2: 6.8394e+05, recorded as 6.6879e+05 (within 1.34e+04)
            fail excepted_endpoints: 1320, recorded as 1316 (within 0.02)

The structure, equivalence, clock and constraint checks passed with the
spares in: their tied clock pins count as no clock pin (5,499 register
clock pins, as without the spares), and their open outputs and constant
inputs are not findings of the structure check. The record run,
``signoff run signoff/chebba_pid.toml --record`` on r32's flow folder at 4
threads, wrote the ``runs/signoff.csv`` of release 1.2:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 3340 s
    SIGNOFF PASS chebba_pid: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record moved on cell area (683,944 against 668,790 um2), excepted
endpoints (1,320 against 1,316), setup (+0.105 against +0.188 ns), hold,
power, timed endpoints and wire length. The bench, coverage and mutants
gave release 1.1's figures, as the RTL is the same.

Current density
---------------

``scripts/current_density.py`` on r32's final database and the currents
of its sign-off run (worst ratio of current to limit, by net and layer):

.. code-block:: text

    net  layer       segments    worst  current mA  limit mA  shape
    VDD  Metal1        208558   0.1726     0.04488    0.2600  cell pin 0.260 um
    VDD  Via1            3200   0.0165     0.06581    4.0000  10 cuts 0.19x0.19 um
    VDD  Metal4          1256   0.0110     0.06210    5.6200  macro pin 2.810 um
    VDD  Metal5          3081   0.0210     0.08402    4.0000  strap 2.000 um
    VDD  TopVia1         3444   0.0190     0.10640    5.6000  4 cuts 0.42x0.42 um
    VDD  TopMetal1       3903   0.0000     0.00000   60.0000  strap 4.000 um
    VSS  Metal1        201198   0.2727     0.07089    0.2600  cell pin 0.260 um
    VSS  Via1            3198   0.0166     0.06641    4.0000  10 cuts 0.19x0.19 um
    VSS  Metal4          1384   0.0076     0.04251    5.6200  macro pin 2.810 um
    VSS  Metal5          3199   0.0106     0.04243    4.0000  strap 2.000 um
    VSS  TopVia1         3438   0.0129     0.07227    5.6000  4 cuts 0.42x0.42 um
    VSS  TopMetal1       3902   0.0000     0.00000   60.0000  strap 4.000 um
    CURRENT DENSITY PASS: worst ratio 0.2727 on VSS Metal1 at (752.2150, 713.9250) (752.4300, 714.4200)

Via2 to Via4 give the same worst ratio as Via1 (the same via stack). On
r30's final database the worst ratio was 0.208, on a VSS Metal1 rail. The
cut limits are read in mA per cut, as the kit's process specification
gives them (section Maximum Current Densities). Read in mA per um2 of cut
area, the worst via on r30 would stand at 0.44 of its limit. The analysis
feeds the TopMetal1 straps as ideal sources, so they carry no current here,
and the check leaves out peak and RMS current and the signal and clock
nets.

Cells by kind
-------------

Standard cells of the final netlist, fill left out, of r30 (release 1.1)
and r32 (release 1.2), by master where the count changed or spares stand.
The spare column counts the cells named ``spare_*``, which the other
columns leave out.

======================  ======  ======  ======  ======
Master                  r30     r32     Change  Spare
======================  ======  ======  ======  ======
sg13g2_a21oi_1          1,880   1,880   0       80
sg13g2_antennanp        232     267     +35     0
sg13g2_buf_1            2,879   2,886   +7      0
sg13g2_buf_16           56      50      -6      0
sg13g2_buf_2            425     396     -29     80
sg13g2_buf_4            1,427   1,407   -20     0
sg13g2_buf_8            1,752   1,726   -26     0
sg13g2_dlygate4sd3_1    698     746     +48     0
sg13g2_inv_1            3,442   3,432   -10     160
sg13g2_inv_2            22      26      +4      0
sg13g2_inv_4            7       9       +2      0
sg13g2_inv_8            3       0       -3      0
sg13g2_mux2_1           166     168     +2      80
sg13g2_mux2_2           4       2       -2      0
sg13g2_nand2_1          4,312   4,307   -5      160
sg13g2_nand2_2          71      76      +5      0
sg13g2_nor2_1           1,780   1,782   +2      160
sg13g2_nor2_2           22      20      -2      0
sg13g2_o21ai_1          2,397   2,397   0       80
sg13g2_sdfrbpq_1        5,174   5,168   -6      80
sg13g2_sdfrbpq_2        324     331     +7      0
sg13g2_slgcp_1          597     603     +6      0
sg13g2_tiehi            727     723     -4      0
sg13g2_tielo            84      84      0       320
sg13g2_xor2_1           765     765     0       80
All                     36,205  36,210  +5      1,280
======================  ======  ======  ======  ======

Runs r33 and r34
----------------

Both are clean clones built in empty folders, side by side. ``make final``
ran from synthesis on commit ec9c74d, whose stage inputs (flow settings,
stage scripts, constraints, RTL) are those of commit 2399413. Each clone
was then checked out at 2399413 and ``make signoff`` ran in
the same folder: no stage ran again, since the content of no stage input
had changed, and the command ran the sign-off command and every own
script. Every database from ``2_floorplan.odb`` to ``6_final.odb`` is
byte-identical in r32, r33 and r34 (MD5 below), ``5_route_global.odb``
aside, and the final database matches ``runs/release_1.2.fingerprint``.

.. code-block:: text

    2_floorplan.odb  ac916e941dfb87be1fac73064b728995
    3_place.odb      8fa140da1bc72caf6fca285048d6ad38
    4_cts.odb        183bcc35cfc04c766103171a0486108e
    5_route.odb      03293f8b415ff5a85d1554d9ab722410
    5_eco.odb        cdd3bf00995d385bdbafcbdb3b3d3fb8
    5_eco2.odb       9c749fe2071afc6c77d47e04b0ae9d65
    6_final.odb      a5a0f2802a31ee45aea57a32af298db2
    6_final.def      ba3617b6b502bcf7cd9278cb0f129883   (r33, r34)
    6_final.v        dfcdb93c5111d376442d194915bc5f1c   (r33, r34)

``5_route_global.odb`` differs in all three (f5b26fd4 in r33, 7e0ae865 in
r34, 68f005fa in r32), as in release 1.1's runs.

Sign-off of r33 and r34:

.. code-block:: text

    r33: SIGNOFF PASS chebba_pid: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    r34: SIGNOFF PASS chebba_pid: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    pass port_skew/func/slow_1p08V_125C/clk | 0.47712 ns (at most 0.5), u_ingress.in_beat0_q[111]_reg/CLK at 3.042, mean 2.565; 0 of 610 port registers over
    pass slew/func/typ_1p20V_25C | 93.098 ps (at most 150), u_gain_array.gen_layer[4].cfg_gain_q[120]_reg/CLK; 0 of 5499 pins over
    pass drop/VDD | 0.052333 % (at most 3), 0.628 mV at delaybuf_120_clk (777.077, 718.652)
    pass drop/VSS | 0.056167 % (at most 3), 0.674 mV at wire8764 (843.317, 502.437)

The record check compared 19 of 19 items in both, and their figures equal
r32's to the last digit: setup +0.105315 ns, hold +0.050741 ns, 68.689 mW
(clock 15.409 mW), 37,490 cells with the spares, wire length
2,795,192 um. DRC passed in 2,528 s (r33) and 2,810 s (r34). The stage
report of r33 has every stage met, the worst ``rd`` at +0.105 ns, and the
floorplan check gives 51.4% entering placement and 54.5% placed with the
spares. The scan shift simulation passed 8 of 8 chains in list order, with
the 80 spare flip-flops left out of the chains by name.

Summaries of ``make signoff``:

.. code-block:: text

    PASS  signoff
    PASS  current_density
    PASS  current_density_tests
    FAIL  fingerprint_tests
    PASS  spare_report
    PASS  spare_tests
    PASS  handoff
    PASS  stage_report
    PASS  interface_report
    PASS  scan_shift
    PASS  xcheck
    PASS  register_fanout
    PASS  clock_report
    PASS  floorplan_check
    PASS  region_density
    PASS  check_tests

The summary is the same in r33 and r34, so ``make signoff`` of 2399413
failed in both. The check tests passed 59 of 59. The fingerprint tests
passed 18 of 19:

.. code-block:: text

    FAIL  spare: no line matches '^spares +0 +1  differs'

The case adds one spare cell and expects the spare count to go from 0 to
1, as on release 1.1's database, where the tests were written. On a
database with the 1,280 spares the compare stopped as it should, with
1,280 against 1,281, so the check was right and the case wrong. Commit
82b0848 reads the base's count from the fingerprint. With it, the tests
gave 19 of 19 on the final databases of r33 and r34 (checked out at
82b0848 in the same folders, the tests alone), and on r30's. No
``make signoff`` of 82b0848 has run, so release 1.2 is not yet declared.

What failed or went unchecked
-----------------------------

- ``make signoff`` of 2399413 failed in r33 and r34 on the fingerprint
  test's case for an added spare (above). Two ``make signoff`` runs of
  82b0848 from clean checkouts are still to run.
- The spare flip-flop has not been used in a fix, so the connection of a
  spare flip-flop to a clock leaf, as the design plan gives it, has not
  been tried.
- The current density check reads only DC averages on the supply grid at
  the workload's power. The TopMetal1 straps are ideal sources in the
  analysis and carry no current in it.
- The setup margin fell from +0.188 to +0.105 ns, and the mission-mode
  port skew rose from 0.394 to 0.477 ns (limit 0.5 ns). The cause of
  either was not examined.
- No metal fill is drawn and the metal density rules were not run.
