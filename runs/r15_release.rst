Runs r15 to r18: release 1.0.1, a build that repeats
====================================================

Release 1.0 passed ``make signoff`` in runs r13 and r14, but a further
clean build of the same stage inputs at 8 threads failed the register
fanout script: ``u_buffer.rd_layer_q[0]_reg_clone19`` drove 19 logic
loads, the scan input of its successor and 5 antenna diodes, 25 against
24. Each build of release 1.0 gave a routed database of its own (r11, r12
and r13 at 8 threads), so whether the rule held depended on the build.
Release 1.0.1 makes two builds of one commit at one thread count give the
same database, sizes the cloning budget for the diodes that routing adds,
and times the input ports in the flow as sign-off does. Runs r15 and r16
are two clean clones of commit f935a87, each built by ``make signoff``
from synthesis in an empty folder at 8 threads, side by side.

Why the builds differed
-----------------------

The route stage was run twice from r13's own ``4_cts.odb`` at 8 threads,
with the DEF written and hashed after every step and the stage stopped
before detailed routing. Both runs gave the same DEF after each step, and
the same numbers as r13's route stage (604 buffers in 522 nets from the
design repair, 20 buffers and 42 resized cells from the setup repair):

.. list-table::
   :header-rows: 1

   * - Step
     - DEF after the step, both runs
   * - pin access
     - c8934646
   * - global route (and the guide file)
     - 15b5bb2e (guides 1bbe329c)
   * - macro pin buffers
     - 1800dd9d
   * - design repair
     - b4ffb450
   * - incremental route of the repair
     - 4a47758b
   * - setup repair
     - 06c395dd
   * - hold repair
     - fc45577e
   * - antenna repair
     - 957b9315

So the route stage repeats when it is given the same database file. The
databases that it was given did not repeat. The ``4_cts.odb`` files of
r11, r13 and r14 differ, while the DEF written from each is the same
file. The netlist written from them lists the same wires in a different
order, which shows that the nets were created with different ids. The
netlists of ``2_floorplan.odb`` agree between r11 and r13, and those of
``3_place.odb`` do not, so the order parted in the place stage.

The cause is in the register cloning script. When a register is cloned,
the nets of its old buffer tree were destroyed in the order of
``lsort -unique`` over their Tcl handles, which contain memory
addresses. The database gives freed ids to the next nets created, so the
ids of every later net, and the order in which the repairs visit nets,
followed the addresses of one process. The nets are now destroyed in the
order in which they are found. Two clean place and clock tree stages from
r13's floorplan at 8 threads then gave byte-identical ``3_place.odb`` and
``4_cts.odb``. The clock tree and ECO scripts had two more lists sorted
by handle (the leaf drivers to be upsized and the registers of a late
clock buffer), which are now kept in the order found or sorted by name.
Runs under ``setarch -R`` (no address randomization) were not made,
because the cause was found first.

Note that the ``5_route_global.odb`` of the two route trials still differ
by 16 bytes in size, although their DEF, their netlist and their access
points agree. What the difference holds was not found.

Register fanout
---------------

``make diode-census`` (``scripts/diode_census.tcl``) splits each
register's loads into logic inputs, scan inputs and antenna diodes and
groups the registers by the half perimeter of their logic loads. On the
final databases of r10 to r14, the registers with 12 logic loads or more
had at most these diodes:

.. list-table::
   :header-rows: 1

   * - Span (um)
     - r10
     - r11
     - r12
     - r13
     - r14
   * - below 400
     - 1
     - 2
     - 2
     - 2
     - 2
   * - 400 to 1000
     - 1
     - 3
     - 4
     - 1
     - 2
   * - over 1000
     - 0
     - 0
     - 0
     - 0
     - 0

The failing build put 5 on a register of 19 loads in the 400 to 1000 um
group. The cloning budget now aims at 22 loads, two under the
requirements' 24, and holds back 2 loads for diodes below 400 um, 5 up
to 1000 um and 14 beyond, as before. From r13's floorplan this gave 567
register clones (release 1.0: 499) and at most 18 loads per register
after stitching.

Hold at the input ports
-----------------------

The port budgets are timed from the register nearest the mean clock
arrival, which the constraints choose when they are read. The ECO read
its constraints before the SPEF, so it chose the register on a clock tree
without wire delays. On r13's final database and the flow's own SPEF:

.. list-table::
   :header-rows: 1

   * - Constraints read
     - Reference register
     - Worst hold at fast (ns)
   * - before the SPEF, as the ECO did
     - ``u_buffer.rd_packet_early_q[15]_reg``
     - +0.0501
   * - after the SPEF
     - ``u_accumulator.ac1_sum_q[17]_reg``
     - +0.0386
   * - sign-off, its own extraction
     - ``u_gain_array.m1_sum_q[177]_reg``
     - +0.0388 (``evt_in[0]`` to ``evt1_data_q[0]_reg``)

The clock tree, route, ECO and finishing stages now read the constraints
after the wire estimate or the SPEF, so the ECO repairs the input paths
against the arrival that sign-off uses. In r15 the ECO's last hold figure
(+0.051 ns) and sign-off's (+0.0506 ns, ``u_ingress.in_beat1_q[77]_reg``
to a data input of ``u_buffer.u_bank1_low``) agree, and the worst
``evt_in`` path holds +0.125 ns at fast (``make interface-report``).

Results
-------

Both runs gave the same database at every stage. ``3_place.odb``,
``4_cts.odb``, ``5_route.odb``, ``5_eco.odb`` and ``6_final.odb`` are
byte-identical between r15 and r16, and so is the placed database of the
place trials above. The SPEF files differ only in their ``*DATE`` line.
``make compare-builds`` (``scripts/compare_builds.py``) on the two flow
folders::

    PASS  6_final.def: same
    PASS  6_final.v: same
    PASS  6_final.gds: same apart from time stamps
    PASS: the 3 views are the same

The stages, identical in both runs:

.. list-table::
   :header-rows: 1

   * - Stage
     - r13 (release 1.0)
     - r15 and r16
   * - Register clones at placement
     - 499
     - 567
   * - Setup after the clock tree stage (ns)
     - +0.004
     - +0.003
   * - Global route, after repair: setup, hold (ns)
     - +0.027, +0.051
     - +0.014, +0.050
   * - Antenna diodes from the route stage
     - 230
     - 274
   * - Routed, extracted: setup, hold (ns)
     - +0.017, +0.034
     - +0.013, -0.003
   * - After the first ECO round (ns)
     - +0.105, +0.030
     - +0.129, +0.051
   * - After the second ECO round (ns)
     - +0.105, +0.050
     - +0.129, +0.051 (nothing to repair)

The sign-off command gave, in both runs::

    fail   record   excepted_endpoints | 1332, recorded as 1260 (within 0.02)
    SIGNOFF FAIL chebba_pid (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed. The endpoints under exceptions rose with the
register clones, which are endpoints of the bound on ``rst_n``, beyond the
record's 2%. ``signoff run --record`` on r15's database, from a clean
clone of f935a87 at 12 cores, gave SIGNOFF PASS with 28 checks (DRC 862
rules in 2,025 s) and renewed ``runs/signoff.csv``::

    SIGNOFF PASS chebba_pid: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every own step of ``make signoff`` passed in both runs: hand-off views, stage report,
interface report, scan shift simulation, X check, register fanout, clock
report, floorplan check, region density and the check tests (49 passed,
0 failed).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r13
     - r15 and r16
   * - Setup at slow, hold at fast (ns)
     - +0.105, +0.039
     - +0.129, +0.051
   * - Port skew, mission mode and scan shift, at slow (ns)
     - 0.366, 0.391
     - 0.218, 0.479
   * - Clock-pin slew at typical (ps)
     - 79.7
     - 124.6
   * - Power at typical, clock network (mW)
     - 88.12, 31.36
     - 88.82, 31.54
   * - IR drop, VDD and VSS
     - 0.084%, 0.083%
     - 0.107%, 0.079%
   * - Placed cells, of them antenna diodes
     - 38,864, 312
     - 38,814, 274
   * - Most loads on a register
     - 23
     - 19 (``u_buffer.rd_part_q_reg_clone3``)
   * - Timed endpoints, under exceptions
     - 29,933, 1,260
     - 30,343, 1,332

``make diode-census`` on r15's final database::

    span um        registers with diode  most diodes   most, >=12 most total
    0 to 400            5241        27            9            2      19
    400 to 1000          250        24            9            1      18
    over 1000             21         3            3            0      11

What was not checked: builds at other thread counts, and the 16 bytes by
which the ``5_route_global.odb`` of r15 and r16 differ, as of the route
trials. The clock-pin slew rose from 79.7 to 124.6 ps with the new
placement and stays within 150 ps; its cause was not looked at.

.. image:: img/r15_6_final.png
   :width: 600
   :alt: Routed layout of run r15

.. image:: img/r15_congestion.png
   :alt: Congestion map of run r15 at global route

Runs r17 and r18
----------------

Commit 6dd5f6b declares release 1.0.1 with the record of r15's database
and the stage inputs of f935a87. Runs r17 and r18 are two clean clones of
6dd5f6b, each built by ``make signoff`` from synthesis in an empty folder
at 8 threads, side by side. Both gave **SIGNOFF PASS** with the record
compared::

    r17  PASS  record       19 of 19 items passed, 0 s
         SIGNOFF PASS chebba_pid: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    r18  PASS  record       19 of 19 items passed, 0 s
         SIGNOFF PASS chebba_pid: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every own step passed in both, with the check tests at 53 passed and 0
failed. Their ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``,
``5_eco.odb``, ``5_eco2.odb`` and ``6_final.odb`` are byte-identical to
r15's and r16's, and ``make compare-builds`` found r17 and r18, and r15
and r17, the same in DEF, netlist and GDS apart from time stamps. Their
figures are therefore those of r15 above.
