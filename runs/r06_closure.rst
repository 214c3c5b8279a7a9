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

The SRAM pin buffers were first inserted at global route before the
legalizer had run in the session, which stopped the route stage of run
r06b on a floating-point exception in ``dpl::Opendp::pointOffMacro``. They
are now inserted after a legalization.
