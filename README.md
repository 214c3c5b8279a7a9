# Chebba-PID

Chebba-PID is the electron identifier of a transition-radiation detector's
track trigger chip. It takes tracks of up to six tracklets from the tracklet
merger, weighs each tracklet's 24 drift-time charges by per-layer gains,
forms window sums and a cluster test, looks up a log-likelihood ratio per
layer, and maps the sum over the layers to a probability and a trigger flag
for the decision unit. A 144-bit event-data bus of the readout chain passes
through in two register stages. The block is hardened flat in IHP SG13G2 at
133 MHz (7.5 ns) with one clock, full scan and clock gating, about 37,000
placed standard cells and six SRAM macros.

![Placed layout, run r02b](runs/img/r02_3_place.png)

The block is **not signed off**. It is placed on its floorplan at 7.5 ns;
the clock tree, routing and the full sign-off run are still open.

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock, slow corner, placed | 7.5 ns, worst slack no worse than -0.375 ns at placement | +0.009 ns (TNS 0), ideal clocks | r02b, 9ac83e6 |
| Clock, slow corner, signed off | 7.5 ns with OCV, hold at fast | not run | open |
| Track throughput | 12 cycles per six-layer track | 12.00 (`bench_track_cycles`) | bench workload, 3e18849 |
| Track latency | at most 20 cycles | 17 (`bench_max_track_latency_cycles`) | bench latency, 3e18849 |
| Pass-through latency | exactly 2 cycles | 2 (min and max over all runs) | bench, 3e18849 |
| Starting utilization after scan replacement | 52% | 51.77% at floorplan, 53% placed | r02b, 9ac83e6 |
| Die aspect | 1.6:1 | 1.5998 (1777.92 x 1111.32 um) | r02b, 9ac83e6 |
| Placed cells | about 31,000 | 36,974 | r02b, 9ac83e6 |
| Register fanout after routing | at most 24 loads | not routed yet | open |
| Static IR drop | 3% per rail | not run | open |
| Scan | eight chains, full scan | every flip-flop a scan flip-flop; chains not stitched yet | open |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 100% lines, 99.1% branches; mutants pass | signoff, 3e18849 |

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
through `.ci/run`.

| Command | What it does |
| --- | --- |
| `make synth` | ORFS synthesis to `build/flow/1_synth.v` |
| `make floorplan` | Floorplan, scan replacement and power grid, `build/flow/2_floorplan.odb` |
| `make place` | Placement, repair and the stage and density reports, `build/flow/3_place.odb` |
| `make test` | Everything that CI checks |

Each stage reads the previous stage's database and runs again only when the
content of its inputs changes. `THREADS` (default 8) pins the thread count,
so that runs repeat exactly. `build/` may be a link to a folder elsewhere.

## Own checks

The sign-off command judges the block. The scripts below measure what it
does not, print their progress and exit non-zero when a rule fails or when
they cannot run. They read the database that `CHEBBA_ODB` names, by default
the latest stage under `build/flow`.

| Script | What it measures |
| --- | --- |
| `scripts/floorplan_check.tcl` | Utilization after scan replacement, die aspect, macro set, orientation, positions and halos, pin sides, signal layers, top routing layer, scan flip-flops and chains |
| `scripts/stage_report.tcl` | Worst setup slack and TNS of each pipeline stage at the slow corner, stages found by register prefix |
| `scripts/region_density.tcl` | Standard-cell density of the west strip, both lane channels and the thirds of the logic column |
| `scripts/register_fanout.tcl` | Loads of every register, counted through buffers and inverters, against the limit of 24 (the reset synchronizer is outside the rule) |
| `scripts/clock_report.tcl` | Clock insertion delay and skew of flip-flops, buffer macros and table macros at the slow and fast corners, and utilization |
| `scripts/scan_shift_sim.sh` | Shifts two patterns through every scan chain of a netlist and checks them at `scan_out` after exactly the chain length |
| `scripts/xcheck_sim.sh` | Four-state Icarus simulation of the RTL and a netlist from an all-unknown start: after reset `trk_in_ready` and `res_valid` must be known and `res_data` must hold 0 until the first result |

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
