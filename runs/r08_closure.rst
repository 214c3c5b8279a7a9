Run r08: diode room in the clone groups, and a route stage that recovers
========================================================================

Run r07c left two misses outside the sign-off command: the register
fanout script failed on two enable registers taken over 24 loads by their
antenna diodes, and the route stage of the current flow (run r07b) had
stopped on a congested incremental global route after its repair round.
Run r08 mended both and ran the flow from clean clones.

Diode room by the span of the loads
-----------------------------------

On r07c's routed database, the antenna diodes on each register's tree
follow the span of its loads (half perimeter of the box round them). No
register whose loads spanned under 400 um had a diode; those spanning 400
to 1000 um had up to 3; those spanning over 1000 um, the enables of the
gain array's clock-gate clones and some read-word bits, had up to 10
(``u_config.cfg_gain_load_q[5]_reg_clone1``, 14 loads and 10 diodes). The
two misses were of that kind: ``m2_valid_q`` had 23 loads over 1,038 um
and 4 diodes, ``gs_valid_q_reg_clone1`` 17 loads over 1,274 um and 8
diodes. The place stage cloned only registers over 23 loads.

Commit 5bbed53 clones a register when its loads, its scan load and the
diode room of its span (0, 4 or 10) exceed 24, and splits its loads into
more groups while a group, with the room of its own span, is over. On
r07b's floorplan (scratch build, 8 threads) the place stage made 370
register clones against 356: the new ones drive the gain array's enables
(``m1_valid_q``, ``m2_valid_q``, ``gs_valid_q``, ``rd_valid_q``) and nine
bits of ``rd_packet_early_q``. Setup at the end of placement stayed at
-0.345 ns. A first version sized every group of a wide register by the
room of the whole register's span, which made 479 clones (the long control
nets of the read stage spread over the whole die, while each group is
local); it was stopped and not committed.

Recovery from a congested incremental route
-------------------------------------------

The route stage repairs at global route and routes the repaired nets
incrementally. In r07b that incremental route stopped with GRT-0116. A
trial on r07b's clock tree database with ``-allow_congestion`` ran the same
repair (20 setup buffers, 103 resized cells, 28 hold buffers) and ended
with no message, no marker in the database and no gcell over capacity in
the database's routing grid, where r07b's identical step had stopped: the
flag hides whether an overflow is left. Commit 62513c7 takes the error
itself: on GRT-0116 every net is routed globally again. In a second trial
the recovery ran::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Incremental global route ended congested (GRT-0116): routing every net globally again

and the fresh route had no overflow on any layer, but read -0.888 ns
setup and -0.115 ns hold, against -0.327 ns and +0.05 ns in the repair's
own figures. Commit b1b7f41 therefore follows a congested round with a
second repair round on the fresh route. In a third trial that round took
setup only to -0.836 ns (the worst path ends at
``rd_layer_q[0]_reg_clone22``, behind the read macro's clock, which
sizing cannot mend) and hold to +0.050 ns, and the stage reached its
antenna repair at -0.811 ns, inside its setup floor of -1.0 ns, where
the ECO's late clocks take over. The trial stopped before detailed
routing.

Run r08
-------

A clean clone of commit 62513c7, ``make signoff`` at 8 threads from
synthesis in an empty build folder, through the clock tree stage. Its
route stage was stopped at its start to take commit b1b7f41, and
``make signoff`` went on from a clean clone of b1b7f41 with the same build
folder: the stages through the clock tree have the same inputs in both
commits (the stamps matched), so only the route stage and those after it
ran again. The record below is of commit b1b7f41.

Place: 319 gate clones of 22 gates, 370 register clones in three rounds,
at most 24 loads after stitching, eight chains of 664 and 665 flip-flops,
-0.345 ns setup at the placement estimate, 34,667 placed cells. The clock
tree stage ended at +0.005 ns setup and +0.028 ns hold (r07b with the
same gate groups: -0.158 ns), with these register arrivals::

    slow     5323 sinks  insertion min 1.552 mean 2.328 max 2.707 ns  spread 1.154 ns (1%-99% 0.426 ns)
    fast     5323 sinks  insertion min 0.636 mean 0.962 max 1.158 ns  spread 0.522 ns (1%-99% 0.177 ns)

Route: -1.612 ns setup and -0.126 ns hold at the first global route, no
overflow; after the SRAM pin buffers (9 inputs, 26 outputs), the slew
repair and one repair round, -0.284 ns setup (TNS -3.510 ns) and
+0.013 ns hold, and the incremental route ended without congestion, so
the recovery was not needed. Antenna repair put 77 jumpers and 193
diodes in before detailed routing, and 77 diodes after it. Detailed
routing ended with 0 violations. Extracted at sign-off's corners:
-0.220 ns setup and -0.064 ns hold (r07a: -0.401 ns and -0.034 ns).

ECO: the first round gave 45 registers late clocks (83 buffers on 27 leaf
nets, no port register), added 50 hold buffers and ended at +0.088 ns
setup and +0.002 ns hold; the second gave 2 registers 3 buffers, added 25
hold buffers, and ended at +0.112 ns and +0.051 ns, both rounds with 0
router violations. The final database has 38,752 standard cells without
fill (59.9% utilization).

Sign-off
--------

``make signoff``'s sign-off step::

    SIGNOFF FAIL chebba_pid (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

    FAIL  record       16 of 19 items passed, 0 s
            fail excepted_endpoints: 1377, recorded as 1386 (within 0.02)
            fail power_mw: 87.745, recorded as 90.516 (within 1.81)
            fail wire_length_um: 2.8844e+06, recorded as 2.9915e+06 (within 5.98e+04)

Every other check passed. The record check compares against
``runs/signoff.csv`` as written from r07c; this run's clones and routes
moved three figures beyond their bands. A second run of the sign-off
command on the same database, from a clean clone of b1b7f41 with
``--record``, at 4 cores beside the first, gave::

    SIGNOFF PASS chebba_pid: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv``. Its figures equal the first run's. The
``lock`` check is not applicable because the clones stood outside the
project's usual place; ``signoff/chebba_pid.limits.toml`` is the
committed copy of the locked limits.

Figures of the sign-off command:

- Setup +0.1119 ns at slow (``u_bank0_high/A_DOUT[60]`` to
  ``rd_layer_q[0]_reg_clone10``); hold +0.0509 ns at fast (a scan input,
  ``gs_charge_q[90]_reg/SCD``), +0.177 ns at slow.
- Port skew in mission mode 0.438 ns at slow (``in_beat1_q[126]``,
  limit 0.5 ns), 0.294 ns at typical, 0.201 ns at fast; in scan shift
  0.734 ns at slow (``rd_layer_q[0]_reg_clone3``, limit 1.2 ns);
  clock-pin slew 70.4 ps at typical (limit 150 ps); mean clock arrival
  2.243 ns at slow and 0.990 ns at fast.
- Electrical: no pin over at any corner; worst SRAM input edge 0.339 ns
  (``u_bank0_low/A_REN``) against 0.595 ns, worst SRAM output load
  52.6 fF (``u_bank1_high/A_DOUT[14]``) against 64 fF, worst fanout 6 of 8.
- DRC with the kit's deck (862 rules) passed in 2,541 s; LVS passed in
  952 s (106,947 instances, 39,030 nets and 475 ports compared); routing 0
  violations and 0 opens on 38,613 nets; antennas 0.
- Power 87.75 mW on the workload at typical (clock 31.62 mW); static drop
  0.103% (1.23 mV) on VDD and 0.078% (0.93 mV) on VSS.

The sign-off command's electrical check notes that it counts antenna
diodes as capacitance and not as fanout. The project's register fanout
script counts them as loads, which is stricter, and is kept so.

Own scripts (``make signoff``, same database): hand-off views, stage
report (``runs/r08_stages.rst``, ``rd`` +0.112 ns), interface report,
scan shift simulation, X check, clock report, floorplan check and region
density pass, and the 48 check tests pass on r08's databases. The register fanout check fails on one register::

    u_cluster.cl1_sum_q[47]_reg                                      25
    FAIL: 1 registers over 24 loads

It has 23 loads and the scan load, all within 354 um at placement, and
one antenna diode on its own output net; under the span rule of commit
5bbed53 it had no room for a diode. The report lists nineteen more
registers of the cluster detector at 24, without a diode. The two
registers of r07c are mended: ``m2_valid_q`` and ``gs_valid_q`` now
drive groups within 24 with their diodes.

Repeatability
-------------

Runs r08, r08b and r08c started from the same commit's stages and 8
threads. Their logs are the same, figures and messages, through the clock
tree stage and through the route stage's first global route, the SRAM pin
buffers and the slew repair. They part at the incremental global route
after the slew repair, which prints nothing of its own: at the start of
the repair round setup read -0.491 ns (r08), -0.540 ns (r08b) and
-0.766 ns (r08c), on 341, 349 and 339 endpoints. The route stage
therefore does not repeat exactly at a fixed thread count; the stages
before it did.

Run r08b
--------

A clean clone of commit b1b7f41 in an empty build folder, ``make signoff``
at 8 threads beside r08. After the repair round hold repair ended at
-0.014 ns (RSZ-0064 on one scan input), and the incremental route of the
repaired nets left -0.069 ns on one endpoint, which stopped the stage at
its hold floor::

    Error: route.tcl, 210 timing at global route is -0.306 ns setup, -0.069 ns hold, beyond -1.00 and -0.05

Commit 180a24b adds a hold-only pass whenever hold is missed after the
round, and sets the floor at -0.1 ns, since the ECO rounds repair hold at
sign-off's extraction (r08: -0.064 ns after routing to +0.051 ns).

Run r08c
--------

A clean clone of commit 180a24b in an empty build folder, at 8 threads.
Its route stage read -0.285 ns setup and +0.039 ns hold after the repair
round and started detailed routing. It was stopped during detailed
routing, to give its cores to run r08d.

Room for one diode on compact registers
---------------------------------------

Commit 2068587 holds back one load for a diode on registers whose loads
span under 400 um, so that registers with 23 loads are cloned. On r08's
floorplan (scratch build r08q, 4 threads) the place stage made 482
register clones against 370, in three rounds, with at most 23 loads after
stitching (one below the limit) and setup at -0.345 ns (TNS -0.730 ns
against -0.784 ns).

Run r08d
--------

A clean clone of commit 2068587 in an empty build folder, ``make signoff``
at 8 threads. Place: the same 482 register clones and 319 gate clones,
eight chains of 678 and 679 flip-flops. The clock tree stage ended at
+0.019 ns setup and +0.028 ns hold (mean insertion 2.329 ns at slow,
1%-99% spread 0.426 ns). Global route read -1.792 ns setup and -0.454 ns
hold before repair; the repair round ended at -0.370 ns in its own
figures, and the hold pass of commit 180a24b ran (hold -0.067 ns after
the incremental route, 41 hold buffers, then +0.050 ns). The stage went
on at -0.559 ns setup. Routed with 0 violations, extracted: -0.616 ns
setup and -0.012 ns hold. The first ECO round gave 71 registers late
clocks (186 buffers on 40 leaf nets) and ended at +0.063 ns setup and
-0.040 ns hold; the second ended at +0.108 ns and +0.050 ns, both with 0
router violations.

The register fanout script on the final database fails on one register::

    u_config.cfg_gain_load_q[5]_reg                                  26
    FAIL: 1 registers over 24 loads

It drives 12 clock-gate enables and the scan load over 1,239 um, and
antenna repair put 13 diodes on its tree, two or three beside each far
enable pin: more than the 10 held back for that span. ``cl1_sum_q[47]``
and the other compact registers are within 24. Commit 6686f4a holds back
14 loads for spans over 1000 um; on r08's floorplan (r08q, 4 threads) the
place stage made 499 register clones, the new ones splitting the six
``cfg_gain_load_q`` registers, ``rd_valid_q``, ``gs_valid_q``,
``cl1_valid_q`` and read-word bits, with setup at -0.345 ns (TNS
-0.674 ns). It has not been routed.

``make signoff``'s sign-off step on r08d::

    SIGNOFF FAIL chebba_pid (not signed off): 27 passed; failed: clocks, record; not applicable: lock, frozen, rebuilt, levels, faults

    FAIL  clocks       9 of 10 items passed, 340 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.61832 ns (at most 0.5), u_ingress.in_beat1_q[126]_reg/CLK at 2.961, mean 2.342; 44 of 608 port registers over

The record check failed on figures that the clones moved (1,401
endpoints under exceptions against 1,386, wire length), against
``runs/signoff.csv`` as it stood at 2068587. Setup +0.108 ns and hold
+0.050 ns pass, DRC (2,552 s) and LVS pass, power 89.58 mW, static drop
0.111%, clock-pin slew 82.6 ps, port skew 0.439 ns at typical and
0.320 ns at fast. In mission mode at slow the same register as in r08,
``in_beat1_q[126]``, is the latest port register, at 2.961 ns against
r08's 2.682 ns, and the mean rose from 2.243 to 2.342 ns; the cause has
not been traced. The own scripts of ``make signoff`` on r08d had not
ended when this record was written, apart from the register fanout
script above, run by hand on the same database. The run with
``--record`` on r08d was stopped, since r08 stays the best database.

Open after r08
--------------

- Register fanout: one register over in each routed run, by the antenna
  diodes that repair adds after routing (r08 ``cl1_sum_q[47]`` 25, r08d
  ``cfg_gain_load_q[5]`` 26). The fifth attempt (6686f4a) has been placed
  but not routed. The diodes per register are not bounded by the span of
  its loads alone, so a bound on the length of the enable nets, or a
  repair that prefers jumpers on register nets, may be needed.
- The route stage does not repeat exactly: its incremental global route
  after the slew repair gives different results at the same thread count.
- Port skew in mission mode: 0.438 ns in r08 and 0.618 ns in r08d at
  slow, on the same ingress register; the cause of r08d's figure has not
  been traced.
- No ``make signoff`` of one commit has yet passed both the sign-off
  command and every own script.
