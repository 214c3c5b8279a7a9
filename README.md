# Chebba-PID

Chebba-PID is the electron identifier of a transition-radiation detector's
track trigger chip. It takes tracks of up to six tracklets from the tracklet
merger, weighs each tracklet's 24 drift-time charges by per-layer gains,
forms window sums and a cluster test, looks up a log-likelihood ratio per
layer, and maps the sum over the layers to a probability and a trigger flag
for the decision unit. A 144-bit event-data bus of the readout chain passes
through in two register stages. The block is hardened flat in IHP SG13G2 at
133 MHz (7.5 ns) with one clock, full scan and clock gating, 36,205 placed
standard cells and six SRAM macros in release 1.1.

<img src="runs/img/r28_6_final.png" width="480" alt="Routed layout of release 1.1 (run r28, repeated byte for byte by r30 and r31)">

**Release 1.1 is commit c35237f (tag `release-1.1`), and the block is signed
off.** `make signoff` of a clean checkout of c35237f at 7 threads gave SIGNOFF
PASS (29 checks, record 19 of 19) and passed every own script in runs r30 and
r31, which gave the same databases ([runs/r28_release.rst](runs/r28_release.rst)).

**Release 1.2 is a candidate, not yet signed off.** Commit 82b0848 adds 80
groups of spare cells, a check of the grid's current density and a placement
fingerprint, with every stage pinned at 7 threads. On its databases (runs r32
to r34, byte-identical) the sign-off command gives SIGNOFF PASS with 29 checks
and every own script passes, the fingerprint test run alone at 82b0848. Its
`make signoff` has not yet run from a clean checkout: r33 and r34 built
2399413, whose fingerprint test failed on a case written for a database
without spares, mended in 82b0848
([doc/releases.rst](doc/releases.rst), [runs/r32_release.rst](runs/r32_release.rst)).

**The head of main has SIGNOFF PASS on run r37's layout; it is not a release.** Since
82b0848 the mission constraints time the assertion of `rst_n`: the chip
drives it from a register on `clk` within 1.0 ns while `clk` runs, and its
assertion is timed through the synchronizer and reset tree to
`trk_in_ready`, `res_valid`, `res_data`, both table macros and the
configuration clock gates (interface specification, Reset). Run r36 laid
this out (a6f5cd7) and missed port skew at slow (0.525 ns against 0.5 ns
on 11 tracklet input registers). From c0a1449 each ECO round moves the
clock gate of a port register over 0.4 ns late up the clock tree; run r37
rebuilt the ECO rounds and the final stage on r36's routed database, and
its `make signoff` gave SIGNOFF PASS (30 checks, record 19 of 19, port
skew 0.447 ns at slow) and passed every own script, the three reset timing
reports among them (worst kept pin +0.328 ns at slow). Setup +0.051 ns and
hold +0.047 ns, 69.40 mW, 37,785 standard cells with the spares
([runs/r37_ports.rst](runs/r37_ports.rst)).

| Target | Specification | Release 1.1 | Run, commit |
| --- | --- | --- | --- |
| Setup | 7.5 ns at slow (1.08 V, 125 C), 5% OCV, 0.22 ns uncertainty, extracted | +0.188 ns (SRAM read to `rd_layer_q[0]_reg_clone3`) | r30, r31, c35237f |
| Hold | every corner, 0.05 ns uncertainty | +0.050 ns at fast, both modes | r30, r31, c35237f |
| Scan shift | 25 MHz (40 ns) | setup +25.94 ns at slow, hold +0.050 ns at fast | r30, r31, c35237f |
| Placement slack | no worse than -0.375 ns at placement, ideal clocks | -0.131 ns (TNS -0.323 ns) | r30, r31, c35237f |
| Tracklet input | north edge, input delay 3.0 ns | setup +0.884 ns, hold +0.055 ns | r30, r31, c35237f |
| Result output | south edge, output delay 3.75 ns, 50 fF | setup +2.707 ns, hold +0.110 ns | r30, r31, c35237f |
| Pass-through | west to east, 3.4 ns in and out, exactly 2 cycles | `evt_in` +2.495 / +0.075 ns, `evt_out` +2.990 / +0.050 ns (setup / hold); 2 cycles | r30, r31, c35237f |
| Track throughput | 12 cycles per six-layer track | 12 (`bench_track_cycles`) | r30, r31, c35237f |
| Track latency | at most 20 cycles | 17 (`bench_max_track_latency_cycles`) | r30, r31, c35237f |
| Port skew | port registers within 0.5 ns (func) and 1.2 ns (scan shift) of the mean | 0.394 ns (`in_beat0_q[116]`), 0.548 ns (`wr_stage_word_q[111]`) at slow | r30, r31, c35237f |
| Clock-pin slew | 150 ps at typical | 100.4 ps (`rd_part_q_reg_clone45`) | r30, r31, c35237f |
| Register fanout | at most 24 loads after routing | 19 at most (antenna diodes counted) | r30, r31, c35237f |
| Stage report | worst slack of each stage at slow, routed | every stage met, worst `rd` +0.188 ns ([runs/r30_stages.rst](runs/r30_stages.rst)) | r30, r31, c35237f |
| Outline | rectangle 1.6:1, 52% starting utilization, die at most 1,976,000 um2 | 1,777.92 x 1,111.32 um (1.600), 51.4% entering placement | r30, r31, c35237f |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | no signal net above Metal5, nothing on TopMetal2 | r30, r31, c35237f |
| Static IR drop | 3% per rail | 0.067% on VDD (0.802 mV) and on VSS (0.808 mV) | r30, r31, c35237f |
| Scan, clock gating | full scan, eight chains within one flip-flop; clock gating | 5,498 flip-flops on 8 chains of 687 to 688, in list order, shift passes; 282 clock gates in the RTL, 597 placed | r30, r31, c35237f |
| Electrical | Liberty's and the SDC's limits | no pin over; SRAM input edge 0.373 of 0.595 ns, SRAM load 55.1 of 64 fF, fanout 8 of 8 | r30, r31, c35237f |
| Routing, DRC, LVS | clean | 0 router and antenna violations; DRC passes (862 rules); LVS passes (107,176 instances, 36,550 nets, 475 ports) | r30, r31, c35237f |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% lines, 99.1% branches; 30 of 30 and 20 of 20 | r30, r31, c35237f |
| Placed cells | about 31,000; aim of 1.1 at most 36,500 | 32,404 at placement, 36,205 final (232 antenna diodes) | r30, r31, c35237f |
| Power | aim of 1.1 at most 78.0 mW, clock at most 23.0 mW | 68.64 mW at typical on the workload, clock 15.49 mW | r30, r31, c35237f |
| Sign-off | SIGNOFF PASS | PASS, 29 checks, record 19 of 19 | r30, r31, c35237f |

What is closed in release 1.1:

- Every target of the specification above except the placed cell count.
- The power, clock power and cell aims of release 1.1.
- Sign-off with nothing waived (`signoff/pending` is empty).
- Repeatable builds: r28 to r31 and a clean build of 49f5efe give the same final database.

What is open at the head of main:

- Port skew at slow has 0.053 ns of margin in r37, on two ingress gate
  clones that the ECO step leaves, their earlier nets lying over 150 um away.
- r37 was built from r36's routed database; a build of c0a1449 from
  synthesis in an empty folder has not yet been compared with it.
- The cut of the reset assertion's paths to registers without a clear rests
  on reasoning and the bench's RTL resets, not on a timed simulation.

What is open in release 1.1:

- The placed cell count stands above the specification's "about 31,000".
- The kit's metal density rules were not run, and the GDS has no metal fill.
- `5_route_global.odb` differs between twin builds (access point ids).
- The clock channel rule and its 0.2 ns window rest on one floorplan's routes.
- The scan restitch allowance has no floor.
- The flow's own hold figure includes the `scan_en` paths that the ECO leaves alone.
- Power recovery by downsizing and an area-oriented carry tree are not in the flow.
- `lock` is not applicable in clean clones outside the project's usual place.

| Release | Commit (tag) | What changed | How to build |
| --- | --- | --- | --- |
| 1.0 | 17e2266 (`release-1.0`) | First sign-off, on the databases of r13 and r14 | check out 17e2266, `make signoff THREADS=8` |
| 1.0.1 | 6dd5f6b (`release-1.0.1`) | Builds repeat, cloning keeps room for diodes, ports timed as at sign-off | check out 6dd5f6b, `make signoff THREADS=8` |
| 1.1 | c35237f (`release-1.1`) | 68.64 mW against 88.82 mW and 36,205 cells against 38,814 | check out c35237f, `make signoff THREADS=7` |

Releases, RTL freeze and build history: [doc/releases.rst](doc/releases.rst). Runs: [runs/index.rst](runs/index.rst).

## Tools

The project needs these tools, as installed on the build machine:

- `signoff`, the machine's sign-off command. Only its SIGNOFF PASS signs the block off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) for synthesis, OpenROAD for the own
  stages, Yosys with `read_slang`, KLayout for pictures and GDS.
- Verilator 5 for the bench, Icarus Verilog for the four-state check, and
  Python 3.11 for the reference model and the case generator.
- The IHP SG13G2 kit in `$PDK_ROOT` and its ORFS platform.

## Running

`make test` runs what CI checks (through `.ci/run`): the model's self-test and
the committed cases, the sign-off command's `lock`, `design`, `bench` and
`mutants`, the reset proofs, the flow through placement with the command's
early run on it, and the own floorplan, stage, density, spare and reset
timing scripts with their bad-input tests.
`make signoff` builds the flow to GDS, runs the sign-off command and every own
script on the final database, writes the verdicts to
`build/flow/reports/signoff_summary.txt` and fails unless all pass. A stage
reruns only when the content of its inputs changes. Every stage runs at 7
threads (`BASE_THREADS`), since another thread count places other cells.
`THREADS` (default 8) sets the sign-off command, the own checks and the tests,
and `build/` may be a link to a folder elsewhere.

| Command | What it does |
| --- | --- |
| `make synth`, `make floorplan`, `make place` | ORFS synthesis (`build/flow/1_synth.v`); floorplan, scan replacement and power grid (`2_floorplan.odb`); placement, clock-gate and register cloning, scan stitching, repair and the stage and density reports (`3_place.odb`) |
| `make cts`, `make route`, `make eco`, `make final` | Clock tree, routing, two ECO rounds on the extracted wires (`5_eco`, `5_eco2`), fill and GDS (`build/flow/6_final.gds`) |
| `make clone-table`, `make interface-report`, `make reset-report`, `make diode-census` | `runs/clones.csv` from the run's register and clock-gate clone reports; worst setup and hold slack of each interface (`reports/6_final_interfaces.rpt`); the reset assertion's timing at slow, typical and fast (`reports/6_final_reset_*.rpt`); each register's logic loads, scan load and antenna diodes, and the most diodes by span (`reports/6_final_diodes.rpt`) |
| `make compare-builds OTHER=dir` | DEF, netlist and GDS (without time stamps) against the flow folder of another build |
| `make power-estimate POWER_ODB=db [POWER_SPEF=spef] [ACTIVITY=file]` | Power at typical of any stage's database with the workload activity of an earlier sign-off run, an estimate to compare builds by and not a check |
| `make spare-report`, `make spare-map`, `make base-check` | Spare cells by kind, their groups, the largest distance from a cell to a group and the nearest clock leaf of each spare flip-flop (`reports/6_final_spares.rpt`), with a map of the groups; the final database against the release's placement fingerprint, which stops where any instance differs |
| `make handoff` | Hand-off views of `6_final.odb` in `build/handoff/`, described in the integration notes ([doc/integration.rst](doc/integration.rst)) |

The own checks measure what the sign-off command does not, print their
progress and exit non-zero when a rule fails or when they cannot run. They read
the database that `CHEBBA_ODB` names (by default the latest under `build/flow`).
`tests/checks/run.sh` and `tests/scan/run.sh` also run them on bad copies made
at run time, each of which must fail. CI runs the cases that a placed database
serves (`CHEBBA_CHECK_STAGES=place`).

| Script | What it measures |
| --- | --- |
| `scripts/floorplan_check.tcl` | Starting utilization on the netlist entering placement, after scan replacement (placed utilization beside it), die aspect, macro set, orientation, positions and halos, pin sides, signal layers, top routing layer, scan flip-flops and chains |
| `scripts/stage_report.tcl`, `scripts/interface_report.tcl` | Worst setup slack and TNS of each pipeline stage at slow, stages found by register prefix, and worst setup slack at slow and hold at fast of each interface (`trk_in_*`, `trk_in_ready`, `res_*`, `evt_in`, `evt_out`), a routed database extracted and scaled as the sign-off command does |
| `scripts/region_density.tcl`, `scripts/register_fanout.tcl` | Density of the west strip, both lane channels and the thirds of the logic column, and every register's loads through buffers and inverters against 24 (reset synchronizer outside the rule) |
| `scripts/clock_report.tcl`, `scripts/clock_spread.tcl` | Insertion delay and skew of flip-flops, buffer macros and table macros at slow and fast, and utilization; arrival spread at slow after a global route of a clock tree database, with the pins beyond 0.4 ns (an estimate with no rule) |
| `scripts/scan_shift_sim.sh` | Traces each scan link back through buffers and delay cells and fails a chain out of the order of `reports/scan_chains.txt`, then shifts two patterns through every chain and checks them at `scan_out` after exactly the chain length |
| `scripts/reset_assertion.tcl` | Timing of the assertion of `rst_n` at one corner (`CHEBBA_CORNER` slow, typ or fast, each in a session of its own) to the pins whose values outlive the reset: `trk_in_ready`, `res_valid`, `res_data`, the inputs of both table macros and the enables of the configuration clock gates, found in the netlist through combinational and clear arcs; each must have a constrained path for setup and hold with no negative slack |
| `scripts/reset_proofs.sh` | Two SAT proofs on the RTL that the reset's exceptions rest on: while `rst_n` is low the table macros' enables, the configuration gates' enables and the three ports hold their reset values whatever the registers without a clear hold, and the synchronizer's second stage never falls at a clock edge (induction) |
| `scripts/xcheck_sim.sh` | Four-state Icarus run of the RTL and a netlist from an all-unknown start: `trk_in_ready` and `res_valid` known and `res_data` at 0 after reset, with flip-flop outputs delayed 0.1 ns because zero-delay cells behind clock buffers lose bits |
| `scripts/spare_report.tcl`, `scripts/current_density.py`, `scripts/fingerprint.tcl` | Spare cells: every input tied within its group, outputs open, tie nets within 8 pins, cells without spares at most 36,500; each power grid segment's current in sign-off's static analysis against its layer's DC limit in the technology LEF (cuts per via); a digest of every instance's master, place and orientation |
| `scripts/correlation.tcl`, `scripts/diode_census.tcl`, `scripts/compare_builds.py` | Slack of the 100 worst endpoints at global route against extraction, with each net's resistance and capacitance; diodes per register by span, for the cloning budget; two builds' views |

The block is hardened flat, so sign-off's timing of the final database covers
every path and there is no hierarchy to time flat. The constraints set no
clock-path slew limit, so sign-off's clock-pin slew check is the one needed.

`rtl/` holds the SystemVerilog (one module per file), `tb/` the self-checking
bench, `model/` the bit-exact reference model and case generator, `tests/cases/`
generated stimulus, expected results and bad inputs, `constraints/` the SDC of
each mode, `flow/` the ORFS synthesis settings and OpenROAD stages, `scripts/`
the own checks, `signoff/` the sign-off configuration, locked limits and open
items, and `runs/` the run table and records. In `doc/` are the specification
([doc/interface.rst](doc/interface.rst)), the plan with floorplan and clocking
([doc/plan.rst](doc/plan.rst)) and the review ([doc/design_review.rst](doc/design_review.rst)).
