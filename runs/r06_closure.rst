Run r06: closure with sign-off's parasitics
============================================

Run r05b ended SIGNOFF OPEN on five classes of miss: setup at slow, port
skew in scan shift, two SRAM pins over their own limits, clones off the
scan chains and one clone over 24 loads. Every fix below went into the
committed flow, and each run was made from a clean clone of the commit
named.

Parasitics
----------

Sign-off extracts once with the kit's OpenRCX rules and the technology
LEF's cut resistances, and times the slow corner with the capacitance
scaled by 1.12 and the fast corner by 0.88. The flow had read the nominal
SPEF into both corners, which is why r05b's second ECO round saw +0.191 ns
where sign-off saw -0.138 ns. ``flow/scripts/rc.tcl`` now reads each
corner's SPEF with sign-off's scale. Re-timing r05b's final database that
way gives -0.138 ns and a TNS of -0.344 ns, the figures of sign-off. The
pre-route layer values were then calibrated on r05b's extraction (run
record r05, correlation of the pre-route estimate), and every stage uses
them.

Run r06a
--------

Commit 29af401, the corner parasitics alone, on r05b's synthesis and
floorplan. Placement came out at -0.002 ns and the clock tree stage at
-0.027 ns setup and +0.028 ns hold (placement estimates, slow and fast).
After three repair rounds at global route, setup stood at -0.240 ns
(TNS -1.575 ns) with hold at +0.050 ns. Detailed routing then stopped after
its first pass::

    Completing 100% with 9185 violations.
    Error: _01340_ 1 pin not visited #guides = 19
    Error: _25347_ 1 pin not visited #guides = 10
    [ERROR DRT-0206] checkConnectivity error.

Both nets end on one cell, ``_57328_`` (``sg13g2_a21oi_2``), which repair
had sized up. Its pins lie inside the nets' guides, so the cause was not
found. A second attempt routed every net globally again after the repair
rounds. That took setup to -0.336 ns and hold to -0.459 ns (TNS
-24.2 ns), and the stage stopped at its floor before detailed routing. The
route stage now keeps the incremental routes, and when detailed routing
stops with DRT-0206 it routes the nets that the router names globally
again and restarts the router once.

Trials on r05b's placement
--------------------------

These trials ran single stages in scratch builds and are not runs of the
committed flow.

Register cloning ahead of scan stitching, on r05b's floorplan, gave 342
clones (309 for fanout and 33 for slack) in two rounds, eight chains of
661 and 662 flip-flops, a passing scan shift simulation on the placed
netlist, and at most 24 loads on any register. The placement's setup was
+0.006 ns against r05b's +0.007 ns.

Clock-gate cloning by location, on r05b's placed database, gave 345 gate
clones. The register arrivals at slow, with placement estimates, were:

============================  ===================  ===================
After the clock tree stage    r05b                 Trial
============================  ===================  ===================
Slow arrival, min/mean/max    2.387/2.857/3.704    2.085/2.417/2.807
Slow arrival about the mean   -0.470/+0.848        -0.332/+0.390
Fast arrival, min/mean/max    0.991/1.178/1.530    0.866/0.999/1.190
Worst clock-pin slew, slow    150.3 ps             120.0 ps
============================  ===================  ===================

Cutting the long-wire limit from 300 to 200 um made the tree later (mean
3.06 ns) and was dropped. The sign-off command's equivalence check passed
on the trial's clock tree database, with 5,271 registers, 178 outputs and
1,308 macro inputs proved equal.

A trial of clone placement put clones whose input had far less slack
than their output (``rd_layer_q``, 0.4 against 3.5 to 4 ns at placement)
at the original instead of a tenth of the way to their loads. The
legalizer then scattered the pile of 52 ``rd_layer_q[0]`` clones further
from the original (median 483 um against 281 um), so the change was
dropped.

Run r06b
--------

A clean clone of ed22fd6 with every fix above, built from synthesis. Its
route stage stopped three times, and each stop became a fix before the
stage ran again on the same clock tree database:

* Inserting the first SRAM pin buffer at global route stopped the stage on
  a floating-point exception in ``dpl::Opendp::pointOffMacro``, because the
  legalizer had not run in the session. The buffers are now inserted after
  a legalization (3ffdcfe).
* With three repair rounds at global route, the repair's own figures stayed
  at -0.162, -0.250 and -0.250 ns setup and -0.027 ns hold, while the
  incremental routes of the repaired nets took setup to -0.628 ns and
  stopped the stage at its floor of -0.5 ns. A fresh global route of the
  same database read -0.31 ns. The stage now repairs once and stops below
  -1.0 ns (f94c228).
* The ECO's late clocks (e823c26) were added while the route stage ran,
  after reading the worst paths at global route: ``rd_layer_q`` and its
  clones behind the SRAM read, with 3.5 to 4 ns of slack at their outputs.

The stages from the clock tree on then ran with commit e823c26.

==========================  ============  ===========  =========
Stage (slow setup, fast     Setup (ns)    Hold (ns)    Cells
hold)
==========================  ============  ===========  =========
Placement, ideal clocks     -0.314        --           34,194
Clock tree                  +0.006        +0.031       37,628
Global route, after repair  -0.221        -0.027       --
Detailed route, extracted   -0.285        -0.106       39,082
First ECO round             -0.136        +0.034       39,293
Second ECO round            -0.136        +0.050       39,304
==========================  ============  ===========  =========

Placement and the clock tree stage time with placement estimates, global
route with the calibrated layer values, and the rest with sign-off's
parasitics. Global route read the design's worst slack within 0.07 ns of
the extracted figure. The clock tree at slow spans 1.735 to 2.838 ns
(mean 2.446 ns, 1% to 99% within 0.437 ns), and 0.715 to 1.206 ns at fast
(mean 1.010 ns), with 345 clock-gate clones of the 22 gates. Placement had
369 register clones (309 for fanout and 60 for slack) and eight chains of
664 and 665 flip-flops. The first ECO round gave 48 registers a late clock,
and no SRAM pin needed a buffer after routing, since the 23 input and 23
output buffers placed at global route held every pin within its limits.

After the second round one endpoint still missed setup::

    u_buffer.rd_layer_q[2]_reg_clone4_clone1/D (sg13g2_sdfrbpq_1)    9.048    9.184   -0.136 (VIOLATED)

That clone had 1.395 ns of slack at its output, under the 1.5 ns that a
late clock then required, and sizing alone could not mend it.

Sign-off of run r06b
--------------------

``make signoff`` gave SIGNOFF FAIL::

    SIGNOFF FAIL chebba_pid (not signed off): 24 passed; failed: lvs, electrical, record; open: slack, clocks

=====================  ==============================================  =======================
Check                  r06b                                            r05b
=====================  ==============================================  =======================
Setup, slow, func      -0.1363 ns, 1 of 11,362 endpoints               -0.138 ns, 4 endpoints
Hold, fast             +0.041 ns (func), +0.050 ns (scan shift)        +0.070 ns
Port skew, func        0.712 ns slow, 0.511 typical (limit 0.5)        passed
Port skew, scan shift  0.712 ns (limit 1.2)                            1.217 ns
Clock-pin slew, typ    96.2 ps                                         141.8 ps
SRAM pins              worst 0.320 ns edge, 53.0 fF load               0.854 ns, 68.8 fF
Power, IR drop         91.34 mW, 1.17 mV (0.097%)                      87.07 mW, 1.04 mV
DRC, routing, antenna  pass                                            pass
LVS                    extractor crashed (magic exited with -11);      pass
                       passed when run again alone
Own scripts            all pass but register fanout                    scan shift simulation
                                                                       and register fanout fail
=====================  ==============================================  =======================

The electrical check passed on every pin and failed only because the
pending row of r05b's SRAM pins had nothing left to excuse, so the row was
removed. ``record`` compared against r05b's figures (power 91.344 against
87.073 mW, 29,488 timed endpoints against 27,935), and ``runs/signoff.csv``
was then written from r06b by ``signoff run --record`` without DRC and
LVS.

LVS stopped when magic, its layout extractor, exited with -11 (its last
line was "Switching to BOX tool."). ``signoff run --only lvs`` on the same
GDS then passed all 11 items, so the crash did not come from the layout.

The project's scripts in ``make signoff`` passed except the register
fanout check, which found 10 registers over 24 loads, each driving clock
gate enables (``u_buffer.rd_valid_q`` 46, ``u_config.cfg_gain_load_q[*]``
30 to 40, ``u_gain_array.gs_valid_q`` 37, ``m1_valid_q`` 29,
``m2_valid_q`` 26). The clock tree stage clones the gates after the place
stage has cloned the registers, so these enables gained their loads too
late to be split. Every register clone stays within 24, including the one
that had 26 in r05b. Gate cloning must move ahead of register cloning.

The port skew miss is new. The 14 registers over the limit are the
event-data pass-through registers ``evt1_data_q`` in the west strip, which
sign-off times as port registers in mission mode. Their leaf buffer stands
beside them, but its input comes from the tree across the macro column
through three long-wire repeaters (``wire9866``, ``wire9865``, ``wire9864``
from x = 550 to 237 um), which makes them 0.71 ns later than the mean of
the port registers at slow. The tree now buffers every 200 um instead of
every 100 um, which shortened the mean insertion delay from 2.73 to
2.34 ns but no longer balances that branch. Mending it needs the clock tree
stage and everything after it, which did not fit in this run.

Between placement and the final database the cell count grew from 34,194
to 39,304 (5,110, against 6,486 in r05b): 3,434 in the clock tree stage
(tree buffers, the 345 gate clones, their enable buffers and hold repair),
1,454 in the route stage (the 46 SRAM pin buffers, repair at global route
and antenna diodes), 211 in the first ECO round and 11 in the second. The
ECO's hold margin of 0.05 ns, down from 0.1 ns, cut its delay cells from
1,077 in r05b's first round to 91.

Run r06c
--------

Commit 883e379 lowers the output slack that a late clock needs from 1.5
to 1 ns, because r06b's one failing clone had 1.395 ns at its output. Its
place, clock tree and route stages are r06b's: a clone of 883e379 was
seeded with r06b's databases through ``5_route.odb`` and their stamps,
whose input sums match, and ``make signoff`` then ran the two ECO rounds,
fill, GDS and sign-off at 8 threads.

==========================  ============  ===========  =========
Stage (slow setup, fast     Setup (ns)    Hold (ns)    Cells
hold)
==========================  ============  ===========  =========
Detailed route (r06b's)     -0.285        -0.106       39,082
First ECO round             +0.105        +0.023       --
Second ECO round            +0.110        +0.031       39,321
Sign-off                    +0.1097       +0.040       39,321
==========================  ============  ===========  =========

The first round gave 49 registers a late clock, the 48 of r06b and the
failing clone. Sign-off gave SIGNOFF FAIL::

    SIGNOFF FAIL chebba_pid (not signed off): 24 passed; failed: lvs, slack, electrical, record; open: clocks

Setup and the electrical limits pass, and their checks failed only on the
pending rows of r05b's misses, which had nothing left to excuse and were
removed. Port skew in mission mode is 0.715 ns at slow and 0.513 ns at
typical, on the same 14 west-strip registers as r06b, since the clock
tree is r06b's. LVS stopped again on the extractor's crash (magic exited
with -11); ``signoff run --only lvs`` on r06c's GDS alone then passed all 11 items.
``record`` compared with r05b's figures, and ``runs/signoff.csv`` was then
written from r06c by ``signoff run --record`` without DRC and LVS. Of the
project's scripts, only the register fanout check fails, on the same 10
enable registers as r06b. Power is 91.37 mW and the IR drop 1.17 mV.

Clock of the west strip
-----------------------

The late leaf of the ``evt1_data_q`` registers was traced on r06b's
clock tree database. The net from ``clkbuf_6_3__f_clk_regs`` at (599,
703) um to ``wire9866`` at (550, 408) um crosses the SRAM column, so the
router took it round the east end of the macros: 0.298 pF and 0.497 ns
once routed, against 0.023 pF and 0.143 ns estimated at the clock tree
stage, where that branch looked balanced (+0.33 ns above the port mean).
A trial of the clock tree stage, not committed, hung the two west-strip
leaves on taps fed down the strip, clear of the SRAMs. On r06b's own
clock tree database this took the port registers' worst arrival from
+0.349 to +0.241 ns above their mean, but on a fresh tree the latest port
registers became ``u_ingress.in_beat0_q`` behind repair buffers that found
no tap (+0.366 ns), and the spread of all registers grew. The long-wire
repair places its repeaters on a straight line through the macros, which
no estimate before routing sees. Repeaters placed along a route round the
SRAMs are the next attempt.

Gate cloning ahead of register cloning
--------------------------------------

Commit bbae4a9 moves clock-gate cloning into the place stage, ahead of
register cloning, for the register fanout miss. On r06b's floorplan the
place stage then made 341 gate clones and 356 register clones in three
rounds, with at most 24 loads on any register after stitching, and the
clock tree stage ended at +0.003 ns setup and +0.030 ns hold with the
gating check met (+0.174 ns setup, +0.309 ns hold). No run has routed it
yet.

Clock tree settings
-------------------

The clock tree settings that r06b built with were judged by trials of the
stage alone. The tree builder puts the clock gates on the macros' tree, whose
default clusters of 4 spanned up to 1,569 um, so the gates are clustered by
8 within 100 um. With a buffer every 100 um the trunk to the register
leaves held 11 buffers (1.2 ns at slow), and a buffer every 200 um took
the mean register arrival from 2.76 to 2.42 ns with the same spread.
