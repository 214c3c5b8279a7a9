Run r10: the clock tree clear of the macro stacks
=================================================

Run r10 is the first full run with the clock tree stage of commit bb6d0bd,
which keeps clock branches from crossing the macro stacks
(``runs/r09_crossings.rst``), and with the diode room of commit 6686f4a in
the place stage. It is a clean clone of bb6d0bd, ``make signoff`` at 8
threads from synthesis in an empty build folder. During the route stage
the clone was fast-forwarded to commit 7d966a6, which changes the check
tests, the floorplan check, a measurement script and documents; none of
them is an input of a flow stage (the stages' stamps name their inputs),
and the steps of ``make signoff`` after the sign-off command read the
scripts and tests of 7d966a6. The figures below are of that build.

Stages
------

Place: 319 gate clones of 22 gates, 499 register clones in three rounds
(groups of at most 19 loads), eight chains of 681 (six) and 680 (two)
flip-flops, -0.345 ns setup (TNS -0.674 ns) at the placement estimate,
34,756 placed cells; its ``3_place.def`` is byte for byte the same as run r09's.

Clock tree::

    Clock pins moved off macro-stack crossings: 36, left: 7, buffers removed: 7
    slow     5452 sinks  insertion min 1.540 mean 2.348 max 2.801 ns  spread 1.261 ns (1%-99% 0.510 ns)
    fast     5452 sinks  insertion min 0.633 mean 0.969 max 1.187 ns  spread 0.554 ns (1%-99% 0.203 ns)

and +0.004 ns setup, +0.030 ns hold at the end of the stage.

Route: -1.609 ns setup and -0.098 ns hold at the first global route, no
overflow. The SRAM pin buffers (9 inputs, 23 outputs), the slew repair
(602 buffers on 522 nets, 561 cells resized) and one repair round (20
setup buffers, 40 cells resized, 171 hold buffers) took it to +0.013 ns
setup and +0.048 ns hold after the repair at global route, against
-0.284 ns in r08 and -0.482 ns in r09 on the same placement as r10. The
antenna repair put 81 jumpers and 208 diodes in before detailed routing
and 85 diodes after it. Detailed routing ended with 0 violations.
Extracted at sign-off's corners the routed database read +0.052 ns setup
and +0.015 ns hold, before any ECO (r08: -0.220 ns and -0.064 ns).

ECO: the first round gave 7 registers late clocks (15 buffers on 5 leaf
nets, no port register), added 59 hold buffers and 30 diodes, and ended
at +0.103 ns setup and +0.046 ns hold; the second added 4 hold buffers
and 2 diodes and ended at +0.104 ns and +0.052 ns, both with 0 router
violations. The final database has 38,903 standard cells without fill,
325 of them antenna diodes (60% utilization).

Sign-off
--------

``make signoff``'s sign-off step::

    SIGNOFF FAIL chebba_pid (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

    FAIL  record       17 of 19 items passed, 0 s
            fail excepted_endpoints: 1415, recorded as 1377 (within 0.02)
            fail timed_endpoints: 30087, recorded as 29404 (within 588)

Every other check passed. The record check compares with
``runs/signoff.csv`` as run r08 wrote it; r10's 499 register clones
(r08: 370) added timed endpoints and endpoints under exceptions. A second
run of the sign-off command on the same database, from a clean clone of
7d966a6 with ``--record``, at 4 cores beside the first, gave::

    SIGNOFF PASS chebba_pid: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv``. Its figures equal the first run's. A
third run of the sign-off command on the same database, from a clean clone
of commit 0f79a34 (which holds that file) without ``--record``, at 8
cores, compared the figures with it::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS chebba_pid: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The
``lock`` check is not applicable because the clones stood outside the
project's usual place; ``signoff/chebba_pid.limits.toml`` is the
committed copy of the locked limits.

Figures of the sign-off command:

- Setup +0.1041 ns at slow (``u_bank0_high/A_DOUT[60]`` to
  ``rd_layer_q[0]_reg``); hold +0.0518 ns at fast (a scan input,
  ``gen_layer[0].cfg_gain_q[27]_reg/SCD``), +0.157 ns at slow.
- Port skew in mission mode 0.398 ns at slow (``evt1_data_q[5]``, limit
  0.5 ns, no port register over; r08 0.438 ns, r08d 0.618 ns), 0.255 ns
  at typical, 0.188 ns at fast; in scan shift 0.412 ns at slow
  (``u_combiner.cb_sum_q[7]``, limit 1.2 ns; r08 0.734 ns); clock-pin
  slew 72.9 ps at typical (limit 150 ps); mean clock arrival 2.309 ns at
  slow and 1.022 ns at fast.
- Electrical: no pin over at any corner; worst SRAM input edge 0.346 ns
  (``u_bank0_low/A_REN``) against 0.595 ns, worst SRAM output load
  50.7 fF (``u_bank0_low/A_DOUT[61]``) against 64 fF, worst fanout 8 of 8.
- DRC with the kit's deck (862 rules) passed in 2,289 s; LVS passed in
  794 s; routing 0 violations and 0 opens on 38,720 signal nets; antennas
  0.
- Power 88.25 mW on the workload at typical (clock 31.32 mW); static drop
  0.083% (0.99 mV) on VDD and 0.076% (0.92 mV) on VSS.

The sign-off command's electrical check counts antenna diodes as
capacitance and not as fanout. The project's register fanout script
counts them as loads, which is stricter, and is kept so.

Own scripts
-----------

``make signoff`` ran the project's scripts on the same database: hand-off
views, stage report (``runs/r10_stages.rst``, ``rd`` +0.104 ns), interface
report, scan shift simulation (eight chains of 681 and 680 flip-flops,
every chain passes), X check, register fanout, clock report, floorplan
check and region density pass. The register fanout script passes for the
first time on a routed database::

    u_buffer.rd_packet_early_q[4]_reg                                23
    u_buffer.rd_layer_q[0]_reg_clone13                               21
    ...
    PASS: no register over 24 loads

``u_config.cfg_gain_load_q[5]``, which r08d routed to 26 loads with 13
diodes, is split by the room for 14 diodes of commit 6686f4a. The 49
check tests (each own check on a good database and on bad inputs) pass on
r10's placed, clock-tree and final databases. The summary that
``make signoff`` wrote::

    FAIL  signoff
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

What is still open
------------------

- The sign-off verdict of ``make signoff`` in r10 is FAIL on ``record``
  alone, because the record is written by a run and compared by the next.
  The sign-off command alone passes with the record compared (the third
  run above), but a whole ``make signoff`` from a clean checkout of the
  commit that holds r10's record, from synthesis, has not been run.
- The route stage does not repeat exactly at a fixed thread count (runs
  r08, r08b and r08c part at its incremental global route), so that later
  run will not give r10's database bit for bit; the record check allows 2%
  on each figure.

.. image:: img/r10_6_final.png

Congestion at the first global route (blue empty, red full, white over
capacity; no gcell over):

.. image:: img/r10_congestion.png
