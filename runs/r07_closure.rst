Run r07: clock wires across the SRAMs, and longer late clocks
=============================================================

Run r06c ended SIGNOFF FAIL on port skew in mission mode (0.715 ns at
slow on 14 west-strip pass-through registers) and on the LVS extractor's
crash inside the full run, with the register fanout script failing on 10
enable registers. Run r07 ran the flow with the clock gates cloned ahead of
the registers (commit bbae4a9) from a clean clone, and then mended what it
showed.

Run r07a
--------

A clean clone of commit 2ea2da7, ``make signoff`` at 8 threads from
synthesis. The place stage made 341 gate clones and 356 register clones
in three rounds, with at most 24 loads on any register, and eight chains of
662 and 663 flip-flops. The clock tree stage ended at +0.003 ns setup and
+0.030 ns hold (placement estimates), with these register arrivals::

    slow     5309 sinks  insertion min 1.644 mean 2.423 max 2.990 ns  spread 1.346 ns (1%-99% 0.587 ns)
    fast     5309 sinks  insertion min 0.671 mean 1.004 max 1.244 ns  spread 0.573 ns (1%-99% 0.262 ns)

After its one repair round, global route read -0.294 ns setup (TNS
-4.290 ns) and +0.037 ns hold, with no overflow. Detailed routing ended
with 0 violations. At the extracted corners the routed database read
-0.401 ns setup and -0.034 ns hold, and the stage report put every miss in
the read stage (``rd``, -0.401 ns, TNS -4.097 ns, 35 endpoints)::

    rd             510     -0.401      -4.097  u_buffer.u_bank0_high.u_macro/A_DOUT[60] -> u_buffer.rd_layer_q[0]_reg_clone16/D

The path shows the cause. ``u_bank0_high``'s clock arrives at 2.760 ns
against 2.170 ns at the capturing register, so the macro is clocked late
where the clock tree stage meant to clock it early. On the way, one stage
takes 0.475 ns::

     2    0.332    0.096    0.202    1.715 ^ delaybuf_77_clk/X (sg13g2_buf_16)
     2    0.075    0.089    0.475    2.189 ^ wire11073/X (sg13g2_buf_8)

``delaybuf_77_clk`` stands at (562, 699) um, above the middle SRAM pair,
and ``wire11073`` at (564, 404) um, below it. The SRAMs block Metal1 to
Metal4 and the clock's one layer above them, Metal5, runs across, so the
net was routed round the pair's end. The placement estimate had taken it
straight through.

The first ECO round gave the 44 registers that missed at their input late
clocks of three buffers and sized, and ended at -0.052 ns setup and
+0.009 ns hold after routing, with the three worst read registers
(``rd_layer_q[0]_reg_clone15`` to ``clone17``) still missing. The second
round found no register left to give a late clock, since those three had
theirs, and its sizing could not mend them. The run was stopped in the
second round.

Clock tree nets across an SRAM
------------------------------

Counting the clock inputs that their driver can reach by neither
L-shaped path without an upright run across an SRAM, r07a's clock tree
stage has 65 of them: 46 on the gated trees and 19 on the ungated tree.
Global route sees the detours that the placement estimate misses: on
r06c's clock tree the latest register on a port path was +0.392 ns about
the mean at placement and +0.764 ns at global route, against +0.751 ns
once extracted (all at slow with the 5% late derate). Three trials on
r07a's placement, each through the clock tree stage and global route in a
scratch build:

============================================  ==========  ============
Trial                                         Placement   Global route
============================================  ==========  ============
r07a as built                                 +0.495      +0.436
Move each input across an SRAM to a nearby    +0.416      +0.580
clock net of the same tree with the nearest
estimated arrival (19 moved, 46 kept)
Drive late port-register leaves from earlier  +0.353      +0.457
taps (a port band of 0.25 ns)
Cut gate groups at the SRAMs (gate_clone.tcl) +0.263      +0.403
============================================  ==========  ============

Latest register on a port path about the mean clock arrival, in ns. The
first two were not landed. The moves of the first trial left the gated
trees' inputs across the SRAMs, and the taps of the second moved the
latest registers from the ungated tree to the gated input trees, which
global route then put later. The third, commit 964d69f, cuts any group of
a gate's registers that lies straight above and straight below an SRAM
at the SRAM's middle, so no gated tree net crosses one. Its clock tree
stage had a mean insertion at slow of 2.347 ns (r07a 2.423 ns) and a 1%
to 99% spread of 0.385 ns (0.587 ns); it ended at -0.158 ns setup against
r07a's +0.003 ns. Fifteen inputs across an SRAM are left, all on the
ungated tree, among them ``u_bank1_high``'s clock tap chain.

Longer late clocks
------------------

The late clock chain had three buffers (about 0.3 ns at slow) whatever the
register lacked. Commit f2cbe99 gives a chain one ``sg13g2_buf_2`` for
every 0.1 ns that the register lacks against a margin of 0.1 ns, three at
least, as long as 0.7 ns of slack stays at the register's output, and
gives none to registers on port paths. On r07a's routed database the
first round's sizing ended at +0.084 ns before routing, against
-0.111 ns with chains of three (84 buffers on 25 leaf nets against 75).

Run r07b
--------

A clone of commit 964d69f (gate groups cut at the SRAMs), with r07a's
synthesis and floorplan, which have the same inputs. The place stage made
319 gate clones and 356 register clones; the clock tree stage is the
third trial above. Global route read -0.266 ns after the setup repair,
and the incremental global route after the hold repair stopped::

    [ERROR GRT-0183] Net u_buffer.stage_clk_clone13: heap underflow during 3D maze routing.

The net is 30 um long, from a gate clone to its first buffer, and is one
of the 710 nets to which the tree builder gave a non-default rule. Commit
82ccb82 takes the rules off every net before global routing, and the route
stage was started again with it. The first global route then read
-1.401 ns before any repair (-1.633 ns with the rules) and no overflow on
any layer, and the repair round ended at -0.327 ns setup. The incremental
global route of the repaired nets stopped again::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net _07873_. The following pins are not covered: _38284_/Y .
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The incremental route runs no overflow iterations of its own, so a local
overflow after the repair stops the stage. This is open: the route stage
needs a recovery for it (a fresh global route, or the incremental route
allowed to end congested with the overflow then checked), and r07b did not
reach detailed routing.

Run r07c
--------

r07a's stages through route (commit 2ea2da7), with the ECO, fill, GDS and
``make signoff`` run from a checkout of 2ea2da7 that carries
``flow/scripts/eco.tcl`` of commit f2cbe99 (``git checkout 2ea2da7 &&
git checkout f2cbe99 -- flow/scripts/eco.tcl``), at 8 threads.

The first ECO round gave the same 44 registers late clocks, now with 84
buffers on 25 leaf nets, added 65 hold buffers and routed 271 nets again,
and ended at +0.105 ns setup and +0.012 ns hold with 0 router violations.
The second round found nothing for setup, added 11 hold buffers and
ended at +0.104 ns and +0.048 ns (the flow's figures at sign-off's
extraction). The final database has 39,215 standard cells without fill
(60.5% utilization); r07a's placement had 34,672.

The sign-off command (``make signoff``, 8 threads)::

    SIGNOFF FAIL chebba_pid (not signed off): 27 passed; failed: clocks, record; not applicable: lock, frozen, rebuilt, levels, faults

Both failures concern the run's bookkeeping, not the layout::

    FAIL  clocks       10 of 11 items passed, 342 s
            fail pending/*: nothing fails under the pending row chebba_pid:clocks: remove the row
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 1386, recorded as 1399 (within 0.02)

Every clock item passes: port skew in mission mode is 0.459 ns at slow
(``in_beat1_q[61]``, limit 0.5 ns), 0.280 ns at typical and 0.199 ns at
fast; in scan shift 0.730 ns at slow (limit 1.2 ns); clock-pin slew
122.6 ps at typical (limit 150 ps). The record check compares against
``runs/signoff.csv`` as written from r06c, whose 1,399 endpoints under
exceptions became 1,386 with this run's clones. Setup is +0.1043 ns at
slow (``u_bank0_high/A_DOUT[60]`` to ``rd_layer_q[0]_reg_clone32``), hold
+0.0483 ns at fast, with no pin over an electrical limit (worst SRAM input
edge 0.292 ns against 0.595 ns, worst SRAM output load 53.6 fF against
64 fF). DRC with the kit's deck passed (2,699 s), and LVS passed inside
the full run this time (892 s; 106,579 instances, 39,458 nets and 475
ports compared). Power is 90.52 mW at typical (clock 33.72 mW) and the
static drop 0.115% on VDD and 0.102% on VSS. Mean clock arrival at the
registers is 2.306 ns at slow and 1.032 ns at fast.

A second sign-off run on the same database, from the same checkout with
the pending list of commit 1e10021, which removes the clocks row and the
LVS tool row, wrote ``runs/signoff.csv`` (``signoff run --record``)::

    SIGNOFF PASS chebba_pid: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

It ran at 7 cores beside the first run's last checks, and its figures equal
the first run's (setup +0.10433 ns, hold +0.048278 ns, power 90.516 mW).
The ``lock`` check is not applicable in both runs because the checkout
stood outside the project's usual place; ``signoff/chebba_pid.limits.toml``
is the committed copy of the locked limits. This is the sign-off command's
pass on r07c's database, not yet a ``make signoff`` from a clean checkout
of one commit.

The own scripts ran on the same database beside the sign-off command, from
the same checkout (the interface report from commit b0d5537, which the
checkout predates): the stage report (``runs/r07_stages.rst``, ``rd``
+0.104 ns), the interface report, the clock report, the floorplan check,
region density, the scan shift simulation (eight chains of 662 and 663
flip-flops) and the X check pass. ``make signoff`` then ran its own
steps on the database with the same verdicts, and its hand-off views
passed; its run of the check tests had not ended when this record was
written. The register fanout check fails::

    u_gain_array.m2_valid_q_reg                                      27
    u_gain_array.gs_valid_q_reg_clone1                               25
    FAIL: 2 registers over 24 loads

``m2_valid_q`` drives 21 clock-gate enables, one flip-flop's data and one
scan input, and four antenna diodes; ``gs_valid_q_reg_clone1`` drives 16
enables, one scan input and eight diodes. The place stage clones registers
with over 23 loads, and at placement both were within 24; the diodes that
antenna repair adds after routing take them over. In r06c, ten enable
registers had 26 to 46 loads, because the gates were cloned after the
registers; cloning the gates first (bbae4a9) cut that to these two.
Cloning above 19 loads would leave room for five diodes; it is not yet
run.

Clock report of the final database (``scripts/clock_report.tcl``, arrival
without OCV derates)::

    corner group             pins  min (ns)  max (ns) mean (ns) skew (ns)
    slow   flip-flops        5303     2.013     3.036     2.306     1.023
    slow   buffer macros        4     1.712     2.626     2.072     0.914
    slow   table macros         2     1.488     2.259     1.873     0.771
    fast   flip-flops        5303     0.895     1.488     1.032     0.593

The latest flip-flop is ``u_config.cfg_l0_q[3]_reg`` (3.036 ns at slow),
behind a gated tree net across the SRAM pair; it is not on a port path, so
mission mode does not bind it, and scan shift allows 1.2 ns about the mean.
Commit 964d69f removes such nets from the gated trees (run r07b's clock
tree stage) but has not been routed.

Open after r07
--------------

- Register fanout: two enable registers over 24 by their antenna diodes.
- The route stage stops when the incremental global route after the repair
  ends with a local overflow (GRT-0116, run r07b); it needs a recovery
  before the current flow can be run from a clean checkout.
- Fifteen ungated tree nets still cross an SRAM upright (r07b's clock tree
  stage), among them ``u_bank1_high``'s clock tap chain; global route
  shows their detours, the clock tree stage does not.
- ``make signoff`` has run only from checkouts whose ``build`` folder was
  a link: run r07a's and r07b's clones passed ``BUILD`` to make without a
  ``build`` link, so their sign-off command would not have found the
  database, and r07c's first sign-off step failed for that reason (every
  layout check without a file) before the link was made and the target
  run again.
