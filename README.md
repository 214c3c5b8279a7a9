# Chebba-PID

Chebba-PID is the electron identifier of a transition-radiation detector's
track trigger chip. It takes tracks of up to six tracklets from the tracklet
merger, weighs each tracklet's 24 drift-time charges by per-layer gains,
forms window sums and a cluster test, looks up a log-likelihood ratio per
layer, and maps the sum over the layers to a probability and a trigger flag
for the decision unit. A 144-bit event-data bus of the readout chain passes
through in two register stages. The block is hardened flat in IHP SG13G2 at
133 MHz (7.5 ns) with one clock, full scan and clock gating, about 39,000
placed standard cells and six SRAM macros.

The block is **not signed off**, and release 1.0 is not declared. The
best routed database is run r08's: a clean clone of commit 62513c7 built
from synthesis in an empty folder through the clock tree stage, and a
clean clone of commit b1b7f41 from the route stage on, in the same folder
(the earlier stages have the same inputs in both commits). In
`make signoff` the sign-off command gave SIGNOFF FAIL with 28 checks
passing, failing only `record`, because `runs/signoff.csv` still held run
r07c's figures (endpoints under exceptions, power and wire length moved
beyond their bands). A second run of the sign-off command on the same
database with `--record` gave **SIGNOFF PASS** (28 checks passed) and
wrote `runs/signoff.csv`. Setup is met (+0.112 ns at slow), hold is met
at every corner (+0.051 ns at fast), port skew passes in both modes
(0.438 ns in mission mode at slow against 0.5 ns, 0.734 ns in scan shift
against 1.2 ns), and DRC with the kit's deck, LVS, routing, antennas,
equivalence, gate-level simulation, electrical limits, power and IR pass.
The block is not declared signed off because:

- of the project's own scripts, the register fanout check fails on one
  register, `u_cluster.cl1_sum_q[47]_reg`, with 25 loads: 23 loads, the
  scan load and one antenna diode added after routing (the sign-off
  command counts diodes as capacitance, not as fanout; the project's
  script counts them as loads). The scan shift simulation, X check, stage
  report, interface report, clock report, floorplan check, region density
  and hand-off views pass. Run r08d, from a clean clone of commit
  2068587 (room for one diode on every register), mended that register
  but routed with one other over: `u_config.cfg_gain_load_q[5]_reg`, 26
  loads with 13 diodes; its sign-off also failed port skew in mission mode
  (0.618 ns at slow, against r08's 0.438 ns, cause not yet traced). Commit
  6686f4a leaves more room on registers whose loads spread over 1000 um;
  it has been placed, not routed;
- the route stage does not repeat exactly at a fixed thread count (runs
  r08, r08b and r08c part at its incremental global route), and run r08b,
  a clean clone of b1b7f41 from an empty folder, stopped at the route
  stage's hold floor (mended in commit 180a24b).

Each open item is listed with its figure and cause in `signoff/pending`.
Details are in [runs/r08_closure.rst](runs/r08_closure.rst), and the stage
report of the final database in [runs/r08_stages.rst](runs/r08_stages.rst).

![Routed layout of run r08](runs/img/r08_6_final.png)

## RTL freeze

The RTL is frozen at commit 3e18849, the last commit that changed `rtl/`.
The full passes r03 and r04 gave no reason for an RTL change. The th1 path
that missed setup in r03 met it in r04, and r04's one failing setup path
(`rd_layer_q` to `gs_gain_q`, -0.147 ns) had its launching register
clocked 0.7 ns late behind clock repair buffers; r04's other misses were
clock skew, hold on scan paths and electrical limits, which are flow
matters. After the freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit message.

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock, slow corner, placed | 7.5 ns, worst slack no worse than -0.375 ns at placement | +0.007 ns (TNS 0), ideal clocks | r02d, 2d4b601 |
| Clock, slow corner, routed | 7.5 ns with 5% OCV, extracted | setup +0.112 ns; hold met at every corner, worst +0.051 ns at fast | r08, b1b7f41 (stages through the clock tree from 62513c7) |
| Clock tree | port registers within 0.5 ns (func) and 1.2 ns (scan shift) of the mean; clock-pin slew 150 ps at typical | func 0.438 ns at slow, 0.294 ns at typical, 0.201 ns at fast (`in_beat1_q[126]`); scan shift 0.734 ns at slow (`rd_layer_q[0]_reg_clone3`); slew 70.4 ps; mean insertion 2.243 ns at slow | r08, b1b7f41 (stages through the clock tree from 62513c7) |
| Track throughput | 12 cycles per six-layer track | 12.00 (`bench_track_cycles`) | bench workload, 3e18849 |
| Track latency | at most 20 cycles | 17 (`bench_max_track_latency_cycles`) | bench latency, 3e18849 |
| Pass-through latency | exactly 2 cycles | 2 (min and max over all runs) | bench, 3e18849 |
| Starting utilization after scan replacement | 52% | 51.77% at placement entry | r02d, 2d4b601 |
| Die aspect | 1.6:1 | 1.5998 (1777.92 x 1111.32 um) | r02d, 2d4b601 |
| Placed cells | about 31,000 | 34,667 at placement with 370 register and 319 clock-gate clones; 38,752 after the tree, repair and ECO, 59.9% utilization | r08, b1b7f41 (stages through the clock tree from 62513c7) |
| Scan | eight chains, balanced within one flip-flop | 8 chains of 664 to 665, every register clone on a chain; the shift simulation passes on the final netlist | r08, b1b7f41 (stages through the clock tree from 62513c7) |
| Register fanout after routing | at most 24 loads | 1 register over by one antenna diode: `cl1_sum_q[47]` 25 (23 loads, the scan load and 1 diode) | r08, b1b7f41 (stages through the clock tree from 62513c7) |
| Power, static IR drop | 3% per rail | 87.75 mW on the workload at typical (clock 31.62 mW); 0.103% (1.23 mV) on VDD and 0.078% (0.93 mV) on VSS | r08, b1b7f41 (stages through the clock tree from 62513c7) |
| Routing, DRC, LVS | clean | 0 router violations, 0 antenna violations; the kit's DRC deck passes (862 rules); LVS passes inside the full run (106,947 instances, 39,030 nets, 475 ports compared) | r08, b1b7f41 (stages through the clock tree from 62513c7) |
| Electrical | Liberty's and the SDC's limits | no pin over at any corner; worst SRAM input edge 0.339 ns against 0.595 ns, worst SRAM output load 52.6 fF against 64 fF, worst fanout 6 of 8 | r08, b1b7f41 (stages through the clock tree from 62513c7) |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% lines, 99.2% branches; mutants pass | r08, b1b7f41 (stages through the clock tree from 62513c7) |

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
| `make handoff` | Hand-off views in `build/handoff/` |
| `make signoff` | The sign-off command and the own scripts on the final database |
| `make test` | Everything that CI checks |

Each stage reads the previous stage's database and runs again only when the
content of its inputs changes. `THREADS` (default 8) pins the thread count.
At a fixed count the stages through the clock tree repeat exactly (runs
r08, r08b and r08c); the route stage does not, since its incremental
global route after the slew repair gives different results from run to
run. `build/` may be a link to a folder elsewhere.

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
| `scripts/scan_shift_sim.sh` | Shifts two patterns through every scan chain of a netlist and checks them at `scan_out` after exactly the chain length |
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
