# Chebba-PID

Chebba-PID is the electron identifier of a transition-radiation detector's
track trigger chip. It takes tracks of up to six tracklets from the tracklet
merger, weighs each tracklet's 24 drift-time charges by per-layer gains,
forms window sums and a cluster test, looks up a log-likelihood ratio per
layer, and maps the sum over the layers to a probability and a trigger flag
for the decision unit. A 144-bit event-data bus of the readout chain passes
through in two register stages. The block is hardened flat in IHP SG13G2 at
133 MHz (7.5 ns) with one clock, full scan and clock gating, about 36,000
placed standard cells in release 1.1 and six SRAM macros.

## Release 1.1

**Release 1.1 is commit c35237f** (tag `release-1.1`). The commits since
add run records and documents only. **The block is signed off.**
`make signoff` of c35237f, from synthesis in an empty folder on a clean
checkout, gave **SIGNOFF PASS** with 29 checks passed and the record
compared (19 of 19) in both runs r30 and r31, side by side at 7 threads
([runs/r28_release.rst](runs/r28_release.rst)). Release 1.1 takes power
and cells out of release 1.0.1's block, with the same function, outline,
constraints and sign-off.

To build it, check out c35237f and run `make signoff THREADS=7`. Its RTL
is that of commit df2359c (see RTL freeze), and its stage inputs (flow
settings, stage scripts, constraints) are those of commit 7d29a0a.
Commit c35237f adds the sign-off record (`runs/signoff.csv`) that
`signoff run --record` wrote on the final database of run r28, a build of
the same stage inputs.

| Figure | Aim of 1.1 | Release 1.0.1 (r15) | Release 1.1 (r28 to r31) |
| --- | --- | --- | --- |
| Power at typical, workload | at most 78.0 mW | 88.82 mW | 68.64 mW |
| Clock network | at most 23.0 mW | 31.54 mW | 15.49 mW |
| Sequential / combinational / macros | | 26.04 / 15.30 / 15.50 mW (2b40af7) | 22.90 / 14.75 / 15.50 mW |
| Standard cells, final (without fill) | at most 36,500 | 38,814 | 36,205 (232 antenna diodes) |
| Setup at slow | at least +0.05 ns | +0.129 ns | +0.188 ns |
| Hold, every corner | at least +0.03 ns | +0.051 ns | +0.050 ns (fast, both modes) |
| Port skew, mission mode | at most 0.5 ns | 0.218 ns | 0.394 ns (`in_beat0_q[116]`) |
| Port skew, scan shift | at most 1.2 ns | 0.479 ns | 0.548 ns |
| Clock-pin slew at typical | at most 150 ps | 124.6 ps | 100.4 ps |
| Register fanout after routing | at most 22 | 19 | 19 |
| IR drop per rail | 3% | 0.107% | 0.067% |
| Die | release 1.0's | 1,777.92 x 1,111.32 um | 1,777.92 x 1,111.32 um |
| Scan | eight chains within one flip-flop, shift passes | 690 / 689 | 688 / 687, 8 of 8 in list order, shift passes |
| Bench | 12 cycles per track, latency at most 20, pass-through 2 | 12, 17, 2 | 12, 17, 2 |
| Sign-off verdict | SIGNOFF PASS | PASS | PASS, 29 checks, record 19 of 19 |

The release 1.0.1 column is the sign-off command's figures of r15; its
split of power into sequential, combinational and macro power is that of
a clean build of 2b40af7 (1.0's stage inputs), the only split on record
for release 1.0. The release 1.1 column is the figures of r30 and r31,
which equal those of r28's record run.

Runs r28 and r29 (clean clones of 97e5460, the stage inputs of 7d29a0a)
and runs r30 and r31 (clean clones of c35237f), each pair built side by
side at 7 threads, gave byte-identical databases from `2_floorplan.odb`
to `6_final.odb`, all four alike, except `5_route_global.odb`. In r28 and
r29 `make compare-builds` found the same DEF and netlist, and the same
GDS apart from time stamps. r28 and r29 failed only the record check,
against r22's record on the smaller die. Every own script passed in r28
and r29. In r30 and r31 every own script up to the region density
passed, and their `make signoff` was then stopped in its last step, the
check tests, so that it printed no summary of its own. The check tests
were run again on each database with the command that `make signoff`
uses, and gave 53 passed of 53 on each.

The changes of release 1.1, each judged at the clock tree stage and at
global route:

- Clock gates in the RTL for the 256 buffer slots' flags and four held
  groups, from their activity on the workload
  ([runs/r19_gating.rst](runs/r19_gating.rst)).
- Tie cells shared by nearest neighbours after register cloning (811
  tie cells for 6,115 tied pins in r28), grouped by the place of each
  tied pin.
- A clock tree of `sg13g2_buf_4` and `sg13g2_buf_8` without dummy loads
  (r15's had 1,841 `sg13g2_buf_16` and 455 dummy loads), with the small
  gated trees merged and the gated leaves sized to their load.
- Scan chains restitched by clock arrival after the tree: hold cells on
  scan data paths only fell from 133 to 49 (r20).
- Port registers moved to earlier clock nets where their clock is late,
  and macro-stack crossings mended across the clones of one gate.
- The ECO leaves the `scan_en` tree alone, which sign-off holds constant.
- Clock nets over 8 loads split by location after the tree builder.
- The event output registers below the SRAM bands take their clock from
  the band below them, and clock pins that their driver reaches by no
  L-shaped path after the long-wire repair get a buffer at the end of the
  macros.
- The outline of the RTL freeze is held (runs r20 to r25 had a die
  12 um narrower and 7.56 um lower, [runs/r26_release.rst](runs/r26_release.rst)).

What is open in release 1.1:

- The placed cell count (36,205 in the final database, 32,404 at
  placement) stands above the specification's "about 31,000".
- The kit's metal density rules were not run: the GDS carries filler
  cells but no metal fill, and the sign-off command notes "density was
  not checked" on every run.
- The database that the route stage writes before detailed routing
  (`5_route_global.odb`) differs between twin builds. In r26 and r27 the
  pin access step gave the access points of the antenna cell's pin
  (`sg13g2_antennanp/A`) their ids in a different order (ids 4581 and
  4589 swap their points), on all 182 antenna cells of that stage, with
  the same points for every instance; a list further on differs in
  length by one, and what it holds was not found. Every later database is
  identical.
- The channel rule comes from this floorplan's routes (r20 and two
  trials), and the 0.2 ns earlier window for pins so moved was set from
  one trial's estimate.
- The scan restitch allowance has no floor.
- The flow's own hold figure includes the `scan_en` paths that the ECO
  leaves alone.
- Power recovery by downsizing after the ECO broke capacitance limits and
  saved little, and an area-oriented carry tree cost the `rd` stage
  slack. Neither is in the flow.
- The sign-off command's `lock` check is not applicable in clean clones
  outside the project's usual place; there `signoff lock` gives LOCK PASS.
- The integration notes and the targets table below still give release
  1.0.1's figures (run r15).

![Routed layout of run r28](runs/img/r28_6_final.png)

## Release 1.0.1

**Release 1.0.1 is commit 6dd5f6b** (tag `release-1.0.1`), the commit that
first declared it. The commits since add run records and documents only.
**The block is signed off.** `make signoff` of 6dd5f6b, from synthesis
in an empty folder on a clean checkout, gave **SIGNOFF PASS** with 29
checks passed and the record compared (19 of 19), and every own script
passed (check tests 53 of 53), in both runs r17 and r18, side by side
at 8 threads. The two runs gave the same databases as r15 and r16 byte
for byte, from `3_place.odb` to `6_final.odb`, and the same DEF, netlist
and GDS apart from time stamps (`make compare-builds`). The figures of
the targets table below are those of all four builds.

To build it, check out 6dd5f6b and run `make signoff`. Its RTL is the
frozen RTL of commit 3e18849, as in release 1.0. Its stage inputs (flow settings, stage scripts, constraints)
are those of commit f935a87. It fixes three faults of release 1.0, each
found on builds of it (cause, fix and figures in
[runs/r15_release.rst](runs/r15_release.rst)):

- Two builds of one commit gave different databases. The register cloning
  script destroyed the nets of an old buffer tree in an order taken from
  memory addresses, so the ids of later nets, and the order in which the
  repairs visit them, changed from run to run. The nets are now destroyed
  in the order found. Two builds of one commit at one thread count now
  give byte-identical databases from placement to the final database, and
  the same DEF, netlist and GDS apart from time stamps.
- The fanout rule held on some builds only. Register cloning now aims at
  22 loads and keeps room for the antenna diodes that routing adds, sized
  from the diodes on the registers of runs r10 to r14. The most loads on
  any register is now 19.
- The flow timed the input ports against another reference register than
  sign-off, because it read the constraints before the wire parasitics.
  The clock tree, route, ECO and finishing stages now read them after the
  parasitics. The ECO's hold figure (+0.051 ns) is now sign-off's
  (+0.0506 ns at fast, `in_beat1_q[77]` to an SRAM data input), and the
  `evt_in` paths, the worst at sign-off in r13 and r14, hold +0.125 ns.

Runs r15 and r16, clean clones of f935a87 built side by side by
`make signoff` from synthesis in empty folders at 8 threads, gave
byte-identical `3_place.odb`, `4_cts.odb`, `5_route.odb`, `5_eco.odb`
and `6_final.odb`, and `make compare-builds` found the same DEF, netlist
and GDS apart from time stamps. In both, the sign-off command passed 28
checks and failed only the record: setup +0.129 ns at slow, hold
+0.051 ns at fast, but 1,332 endpoints under timing exceptions against
the recorded 1,260, since the 68 added register clones are endpoints of
the bounds on `rst_n`. Every own script passed in both runs.
`signoff run --record` on r15's database gave SIGNOFF PASS and wrote the
`runs/signoff.csv` of commit 6dd5f6b.

What is open in release 1.0.1:

- The placed cell count stands above the specification's "about
  31,000": 34,808 at placement, with 567 register and 319 clock-gate
  clones, and 38,814 in r15's final database (274 of them antenna
  diodes).
- Four clock pins still sit across a macro stack from their driver, for
  want of a nearer clock net with a matching arrival (29 were moved in
  r15); no limit fails on them.
- The kit's metal density rules were not run: the GDS carries filler
  cells but no metal fill, and the sign-off command notes "density was
  not checked" on every run. The integration notes leave fill to the chip.
- The database that the route stage writes before detailed routing
  (`5_route_global.odb`) differs between r15 and r16 in a few bytes,
  while its DEF and netlist agree and every later database is identical.
  What the bytes hold was not found.
- Builds at different thread counts were not compared after the fix.
- The sign-off command's `lock` check is not applicable in clean clones
  outside the project's usual place; there `signoff lock` gives LOCK PASS.

![Routed layout of run r15](runs/img/r15_6_final.png)

## Release 1.0

**Release 1.0 is commit 17e2266** (tag `release-1.0`), the commit that
first declared it. Its RTL is the frozen RTL of commit 3e18849, and its
stage inputs (flow settings, stage scripts, constraints) are those of
commit 3210944. The commits since 17e2266 add run records, the sign-off record
(`runs/signoff.csv`) and documents only. To build it, check out 17e2266 and run `make signoff`.

**The block is signed off on the databases of runs r13 and r14 only.**
`make signoff`, from synthesis in an empty
folder on a clean checkout of 17e2266, gave **SIGNOFF PASS** with 29
checks passed and the record compared (19 of 19), and every own script
passed, in both runs of that commit (record in
[runs/r13_release.rst](runs/r13_release.rst)):

- r13, at 8 threads, the closing run: setup +0.105 ns at slow, hold
  +0.039 ns at fast.
- r14, at 7 threads, side by side with r13: setup +0.101 ns, hold
  +0.035 ns.

The sign-off command with `--record` on r13's database gave SIGNOFF PASS
(28 checks) and wrote `runs/signoff.csv`, so later checkouts compare
against r13's figures. With `--release`, the command's release bars under
which nothing may be open, it gave SIGNOFF PASS with 29 checks on the same
database; under those bars its DRC leaves out the kit's extra rules,
which passed in both `make signoff` runs.

**Release 1.0 does not meet the fanout rule on every build.** A further
clean build of 2b40af7 (the stage inputs of 17e2266) at 8 threads, made
outside the numbered runs and not kept here, gave SIGNOFF PASS with 30
checks (setup +0.109 ns at slow, hold +0.048 ns at fast, 88.15 mW,
38,856 cells), but its `make signoff` failed on the register fanout
script alone. `u_buffer.rd_layer_q[0]_reg_clone19` drives 25 loads
against the limit of 24: 19 logic loads, the scan input of
`rd_layer_q[0]_reg_clone23` and 5 antenna diodes (`ANTENNA_279` to
`ANTENNA_283`), where the place stage had left room for 4 diodes at that
span. Each build of the commit routes differently (see below), so the
fanout rule held on r12 (24 loads), r13 and r14 (23) and failed on this
build. The statement that every own script passes is true of r13 and r14
only, and a new build of 17e2266 is not certain to pass `make signoff`.

What is closed:

- Setup is met at slow and hold at every corner, at sign-off's extraction;
  port skew passes in both modes (0.366 ns in mission mode at slow against
  0.5 ns, 0.391 ns in scan shift against 1.2 ns), and clock-pin slew is
  79.7 ps against 150 ps (r13).
- DRC with the kit's deck, LVS, routing, antennas, equivalence,
  gate-level simulation, electrical limits, power and IR drop pass (r13,
  r14).
- Every own script passes on r13's and r14's databases (not on every
  build of the commit, see above): hand-off views,
  stage report, interface report, scan shift simulation, X check, register
  fanout (at most 23 loads), clock report, floorplan check and region
  density, and the 49 check tests.
- `signoff/pending` is empty: no check is waived.
- The endpoints under timing exceptions no longer follow the routing
  (1,260 in r11's record run, r13 and r14): the bounds on `rst_n` and on
  inputs without a budget name their endpoints, without antenna diodes
  ([runs/r11_release.rst](runs/r11_release.rst)).

What was open in release 1.0 (the first three are fixed in 1.0.1):

- The route stage does not repeat exactly at a fixed thread count: r11,
  r12 and r13, all at 8 threads, give three different databases (r13
  parts from r11 at the design repair after the first global route, r12
  at the setup repair). The record check allows 2% on the figures that
  follow the routing (slack: 2% of the period), and r13 and r14 fall
  within it.
- The ECO's last hold figure (+0.050 ns) is above sign-off's at fast in
  r13 and r14 (+0.039 and +0.035 ns), whose worst hold paths are
  `evt_in` inputs; the two figures were not compared path by path.
- Register fanout has one load of margin: at most 23 loads in r13 and
  r14, but 24, at the limit, in r12 (`rd_step_q_reg_clone3`).
- Seven clock pins still sit across a macro stack from their driver
  (three `packet_clk_clone1` registers and four leaf buffers), for want of
  a nearer clock net with a matching arrival; no limit fails on them.
- The placed cell count stands above the specification's "about
  31,000": 34,756 at placement, of them 499 register and 319 clock-gate
  clones, and 38,864 in r13's final database after the clock tree, the
  repairs, the ECO and 312 antenna diodes (the kinds of cell added after
  placement in [runs/r05_cells.rst](runs/r05_cells.rst)).
- The kit's metal density rules were not run: the GDS carries filler
  cells but no metal fill, and the sign-off command notes "density was
  not checked" on every run. The integration notes leave fill to the chip.
- The sign-off command's `lock` check was not applicable in r13 and r14,
  whose clean clones stood outside the project's usual place, where the
  locked limits are found; in that place `signoff lock` on the same limits
  file gave LOCK PASS.

The stage report of the closing run is in
[runs/r13_stages.rst](runs/r13_stages.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the closure work that led
here in [runs/r10_closure.rst](runs/r10_closure.rst),
[runs/r09_crossings.rst](runs/r09_crossings.rst) and
[runs/r11_release.rst](runs/r11_release.rst).


## RTL freeze

Release 1.1 changes the RTL at commit df2359c, for power: the 256 buffer
slots' flags, the read header, the combiner sum, the result data and the
table address and data each get a clock gate, from their activity on the
workload ([runs/r19_gating.rst](runs/r19_gating.rst)). Releases 1.0 and
1.0.1 have the RTL frozen at commit 3e18849, as described next.

The RTL was frozen at commit 3e18849, the last commit that changed `rtl/`
before release 1.1.
The full passes r03 and r04 gave no reason for an RTL change. The th1 path
that missed setup in r03 met it in r04, and r04's one failing setup path
(`rd_layer_q` to `gs_gain_q`, -0.147 ns) had its launching register
clocked 0.7 ns late behind clock repair buffers; r04's other misses were
clock skew, hold on scan paths and electrical limits, which are flow
matters. After the freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit message.

## Targets and results

The figures below are those of release 1.0.1. Release 1.1's build is in
the section on release 1.1 above.

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock, slow corner, placed | 7.5 ns, worst slack no worse than -0.375 ns at placement | +0.007 ns (TNS 0), ideal clocks | r02d, 2d4b601 |
| Clock, slow corner, routed | 7.5 ns with 5% OCV, extracted | setup +0.129 ns; hold met at every corner, worst +0.051 ns at fast | r15 to r18, 6dd5f6b |
| Clock tree | port registers within 0.5 ns (func) and 1.2 ns (scan shift) of the mean; clock-pin slew 150 ps at typical | func 0.218 ns at slow, 0.138 ns at typical (`in_beat0_q[51]`), 0.091 ns at fast (`evt1_data_q[5]`); scan shift 0.479 ns at slow (`rd_fetch_late_q_reg_clone2`); slew 124.6 ps; mean insertion 2.256 ns at slow | r15 to r18, 6dd5f6b |
| Track throughput | 12 cycles per six-layer track | 12.00 (`bench_track_cycles`) | bench workload, 3e18849 |
| Track latency | at most 20 cycles | 17 (`bench_max_track_latency_cycles`) | bench latency, 3e18849 |
| Pass-through latency | exactly 2 cycles | 2 (min and max over all runs) | bench, 3e18849 |
| Starting utilization after scan replacement | 52% | 51.77% at placement entry | r02d, 2d4b601 |
| Die aspect | 1.6:1 | 1.5998 (1777.92 x 1111.32 um) | r02d, 2d4b601 |
| Placed cells | about 31,000 | 34,808 at placement with 567 register and 319 clock-gate clones; 38,814 after the tree, repair and ECO (274 of them antenna diodes), 61% utilization | r15 to r18, 6dd5f6b |
| Scan | eight chains, balanced within one flip-flop | 8 chains of 689 to 690, every register clone on a chain; the shift simulation passes on the final netlist | r15 to r18, 6dd5f6b |
| Register fanout after routing | at most 24 loads | no register over; the most is `rd_part_q_reg_clone3` and `rd_part_q_reg_clone64` with 19, antenna diodes counted as loads | r15 to r18, 6dd5f6b |
| Power, static IR drop | 3% per rail | 88.82 mW on the workload at typical (clock 31.54 mW); 0.107% (1.28 mV) on VDD and 0.079% (0.94 mV) on VSS | r15 to r18, 6dd5f6b |
| Routing, DRC, LVS | clean | 0 router violations, 0 antenna violations; the kit's DRC deck passes (862 rules); LVS passes inside the full run (106,075 instances, 39,117 nets, 475 ports compared) | r15 to r18, 6dd5f6b |
| Electrical | Liberty's and the SDC's limits | no pin over at any corner; worst SRAM input edge 0.311 ns against 0.595 ns, worst SRAM output load 51.9 fF against 64 fF, worst fanout 8 of 8 | r15 to r18, 6dd5f6b |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% lines, 99.2% branches; 30 of 30 and 20 of 20 mutants caught | r15 to r18, 6dd5f6b |

Run records are in [runs/](runs/index.rst). The specification is in
[doc/interface.rst](doc/interface.rst), the plan with the floorplan and
clocking in [doc/plan.rst](doc/plan.rst), and the review findings with the
test or run that covers each in [doc/design_review.rst](doc/design_review.rst).

## Tools

The project needs these tools, as installed on the build machine:

- `signoff`, the sign-off command. Only its SIGNOFF PASS signs the block off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) for synthesis, OpenROAD for the own
  stages, Yosys with `read_slang`, KLayout for pictures and GDS.
- Verilator 5 for the bench, Icarus Verilog for the four-state check.
- Python 3.11 for the reference model and the case generator.
- The IHP SG13G2 kit in `$PDK_ROOT` and its ORFS platform.

## Running

The test command is `make test`. It runs the model's self-test and checks
the committed cases against it, the sign-off command's function checks
(`lock`, `design`, `bench`, `mutants`), the flow through placement, the
sign-off command's early run on the placed database, and the project's own
floorplan, stage and density scripts with their bad-input tests. CI runs it
through `.ci/run`. `make signoff` builds the flow to GDS and runs the
sign-off command and every own script on the final database, and writes a
summary of the verdicts to `build/flow/reports/signoff_summary.txt`; the
target fails unless the sign-off command prints SIGNOFF PASS and every
script passes.

| Command | What it does |
| --- | --- |
| `make synth` | ORFS synthesis to `build/flow/1_synth.v` |
| `make floorplan` | Floorplan, scan replacement and power grid, `build/flow/2_floorplan.odb` |
| `make place` | Placement, clock-gate and register cloning, scan stitching, repair and the stage and density reports, `build/flow/3_place.odb` |
| `make cts`, `make route`, `make eco`, `make final` | Clock tree, routing, two ECO rounds on the extracted wires (`5_eco`, `5_eco2`), fill and GDS (`build/flow/6_final.gds`) |
| `make clone-table` | `runs/clones.csv` from the run's register and clock-gate clone reports |
| `make interface-report` | Worst setup and hold slack of each interface on the final database, `build/flow/reports/6_final_interfaces.rpt` |
| `make diode-census` | Each register's logic loads, scan load and antenna diodes, and the most diodes by span, `build/flow/reports/6_final_diodes.rpt` |
| `make compare-builds OTHER=dir` | DEF, netlist and GDS (without time stamps) against the flow folder of another build |
| `make power-estimate POWER_ODB=db [POWER_SPEF=spef] [ACTIVITY=file]` | Power estimate at typical of any stage's database with the workload activity of an earlier sign-off run (88.5 mW on r15's final database against sign-off's 88.82 mW); an estimate to compare builds by, not a check |
| `make handoff` | Hand-off views in `build/handoff/` |
| `make signoff` | The sign-off command and the own scripts on the final database |
| `make test` | Everything that CI checks |

Each stage reads the previous stage's database and runs again only when the
content of its inputs changes. `THREADS` (default 8) pins the thread count.
At a fixed count two builds of one commit give the same databases byte for
byte, and the same GDS apart from its time stamps (runs r15 and r16 at 8
threads). Before release 1.0.1 only the DEF of the stages through the
clock tree repeated, and the route stage gave a different database on
each build (r11 against r12 and r13). The clock tree stage of commit
415066e gave the same `4_cts.odb` at 3, 4 and 8 threads, and the two
builds of 415066e (runs r20 and r21, 8 threads) gave the same databases
from `3_place.odb` to `6_final.odb`, `5_route_global.odb` included. Runs
r24 and r25 at 7 threads gave the same databases as r22 at 8 threads from
`3_place.odb` to `5_eco.odb`, where they were stopped. Runs r26 and r27 (7
threads) gave the same databases from `2_floorplan.odb` to `6_final.odb`,
except `5_route_global.odb`, which differed by 48 bytes while its DEF and
route guides agree. Runs r28 and r29 (97e5460) and r30 and r31
(c35237f), all at 7 threads, gave the same databases as one another from
`2_floorplan.odb` to `6_final.odb`, again except `5_route_global.odb`,
whose access point ids differ (see release 1.1). `build/` may be a link
to a folder elsewhere.

## Own checks

The sign-off command judges the block. The scripts below measure what it
does not, print their progress and exit non-zero when a rule fails or when
they cannot run. They read the database that `CHEBBA_ODB` names, by default
the latest stage under `build/flow`.

| Script | What it measures |
| --- | --- |
| `scripts/floorplan_check.tcl` | Starting utilization on the netlist entering placement, after scan replacement (the placed utilization printed beside it), die aspect, macro set, orientation, positions and halos, pin sides, signal layers, top routing layer, scan flip-flops and chains |
| `scripts/stage_report.tcl` | Worst setup slack and TNS of each pipeline stage at the slow corner, stages found by register prefix; a routed database is extracted and timed as the sign-off command does |
| `scripts/interface_report.tcl` | Worst setup slack at slow and hold slack at fast of each interface (`trk_in_*`, `trk_in_ready`, `res_*`, `evt_in`, `evt_out`) on the routed database, with the corners' capacitance scaled as the sign-off command scales it; the figures of the integration notes |
| `scripts/correlation.tcl` | Setup slack of the 100 worst endpoints at slow, global route against the extracted wires, and the resistance and capacitance of each net on the worst paths |
| `scripts/region_density.tcl` | Standard-cell density of the west strip, both lane channels and the thirds of the logic column |
| `scripts/register_fanout.tcl` | Loads of every register, counted through buffers and inverters, against the limit of 24 (the reset synchronizer is outside the rule) |
| `scripts/clock_spread.tcl` | Clock arrival about the mean at slow after a global route of a clock tree database with the route stage's settings: the spread, the pins beyond 0.4 ns, and the ingress and event output registers; an estimate for judging a tree before routing, with no rule of its own |
| `scripts/clock_report.tcl` | Clock insertion delay and skew of flip-flops, buffer macros and table macros at the slow and fast corners, and utilization |
| `scripts/scan_shift_sim.sh` | Traces each scan link of a netlist back through buffers and delay cells to the flip-flop before it and fails a chain whose order differs from `reports/scan_chains.txt`, then shifts two patterns through every chain and checks them at `scan_out` after exactly the chain length |
| `scripts/compare_builds.py` | DEF, netlist and GDS of two builds' flow folders, the GDS with its time stamps set aside (`make compare-builds OTHER=dir`) |
| `scripts/diode_census.tcl` | Logic loads, scan load and antenna diodes of every register, and the most diodes by span of the loads; flow data for the cloning budget, with no rule of its own |
| `scripts/xcheck_sim.sh` | Four-state Icarus simulation of the RTL and a netlist from an all-unknown start: after reset `trk_in_ready` and `res_valid` must be known and `res_data` must hold 0 until the first result |

The requirements also ask for flat timing across a hierarchy. Chebba-PID
is hardened flat, as one block with no partitions, so there is no
hierarchy to time flat, and the sign-off command's timing of the final
database covers every path. The constraints set no slew limit on clock
paths, so no own clock-slew measurement is needed beyond the sign-off
command's clock-pin slew check.

The X check delays flip-flop outputs by 0.1 ns in its own copy of the cell
models, because with zero-delay cells a register behind clock buffers loses
bits in Icarus. `tests/checks/run.sh` and `tests/scan/run.sh` run these
scripts on good inputs and on bad copies made at run time, and each bad copy
must fail. CI runs the cases that a placed database serves
(`CHEBBA_CHECK_STAGES=place`) and says which it leaves out.

## Hand-off views

`make handoff` writes the views of `build/flow/6_final.odb` to
`build/handoff/`: the GDS, the LEF abstract, the routed netlist with and
without supply pins, Liberty at the slow and fast corners (each written in a
session of its own with only that corner loaded), SPEF at both corners and
the SDC of each mode. Integration notes are in
[doc/integration.rst](doc/integration.rst).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking top-level bench |
| `model/` | The bit-exact reference model and the generator of the bench's cases |
| `tests/cases/` | Generated stimulus and expected results, and bad inputs for the project's checks |
| `constraints/` | SDC for each mode |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages |
| `scripts/` | The project's own checks: stage report, density by region, floorplan check |
| `signoff/` | Sign-off configuration, the locked limits and the list of open items |
| `doc/` | Specification, plan and review table |
| `runs/` | The run table and the records of runs that decided something |
