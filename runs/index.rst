Chebba-PID runs
===============

One row per run that decided something. Slack figures are at the slow
corner (1.08 V, 125 C) with the flow's estimate of parasitics at the stage
reached; hold is not repaired before the clock tree. Runs are named after
the record that describes them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - r01 trial synthesis, 12 lanes
     - 3e18849
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 35,113
     - 930,310
     - ``r01_trial_synthesis.rst``
   * - r01 trial synthesis, 6 lanes
     - 3e18849
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 22,000
     - 802,329
     - ``r01_trial_synthesis.rst``
   * - r02a placement, stock steps
     - 3e18849
     - placement
     - -0.623
     - -0.722
     - not repaired
     - --
     - --
     - --
     - --
     - ``r02_placement.rst``
   * - r02b placement, read registers at the macro pins
     - 9ac83e6
     - placement
     - +0.009
     - 0.000
     - -0.541
     - --
     - --
     - 36,974
     - 1,015,982
     - ``r02_placement.rst``
   * - r02c placement, shared tie cells
     - 78a181f
     - placement
     - +0.010
     - 0.000
     - -0.537
     - --
     - --
     - 32,517
     - 983,649
     - ``r02_placement.rst``
   * - r02d placement with eight scan chains
     - 2d4b601
     - placement
     - +0.007
     - 0.000
     - -0.502
     - --
     - --
     - 33,704
     - 992,280
     - ``r02_placement.rst``
   * - r03 first full pass (before chains and tie sharing)
     - c7dcc48
     - GDS, full sign-off run
     - -0.333
     - see record
     - +0.016
     - 0 after extra iterations
     - 0 router violations
     - about 38,900
     - 1,159,265
     - ``r03_first_full_pass.rst``
   * - r04 committed stages from the stitched placement
     - 3ed218b with the ECO stage of e0307b8
     - GDS, sign-off timing and layout groups
     - -0.147
     - -0.279
     - -0.083
     - 0 after extra iterations
     - 0 router violations; DRC not run
     - 40,305
     - 1,171,447
     - ``r03_first_full_pass.rst``
   * - r05a committed flow, clock tree without the long-wire repair
     - 0659044
     - first ECO round (stopped)
     - -0.048
     - see record
     - -1.076
     - 0
     - 0 router violations
     - --
     - --
     - ``r05_committed_flow.rst``
   * - r05b committed flow from a clean clone, ``make signoff``
     - 15f05d5
     - GDS, full sign-off run (SIGNOFF OPEN)
     - -0.138
     - -0.345
     - +0.070
     - 0
     - DRC and LVS pass
     - 40,190
     - 1,168,901
     - ``r05_committed_flow.rst``, ``r05_correlation.rst``, ``r05_cells.rst``
   * - r06a corner parasitics, on r05b's floorplan
     - 29af401
     - detailed route (stopped, DRT-0206)
     - -0.240 at global route
     - -1.575
     - +0.050
     - 0
     - --
     - --
     - --
     - ``r06_closure.rst``
   * - r06b closure flow from a clean clone, ``make signoff``
     - e823c26
     - GDS, full sign-off run (SIGNOFF FAIL)
     - -0.136
     - -0.136
     - +0.041
     - 0
     - DRC passes, LVS did not finish
     - 39,304
     - 1,159,577
     - ``r06_closure.rst``
   * - r06c late clocks down to 1 ns, r06b's stages through route
     - 883e379
     - GDS, full sign-off run (SIGNOFF FAIL)
     - +0.110
     - 0.000
     - +0.040
     - 0
     - DRC passes, LVS see record
     - 39,321
     - --
     - ``r06_closure.rst``
   * - r07a gate clones ahead of register clones, from a clean clone
     - 2ea2da7
     - second ECO round (stopped)
     - -0.052 after the first ECO round
     - -0.153
     - +0.009
     - 0
     - 0 router violations
     - --
     - --
     - ``r07_closure.rst``
   * - r07b gate groups cut at the SRAMs
     - 964d69f, then 82ccb82
     - global route repair (stopped, GRT-0183, then GRT-0116)
     - -0.327 after the repair
     - --
     - --
     - 0 before the repair
     - --
     - --
     - --
     - ``r07_closure.rst``
   * - r07c longer late clocks, r07a's stages through route
     - 2ea2da7 with ``eco.tcl`` of f2cbe99
     - GDS, full sign-off run (SIGNOFF FAIL on a stale pending row and the record)
     - +0.104
     - 0.000
     - +0.048
     - 0
     - DRC and LVS pass
     - 39,215
     - 1,158,340
     - ``r07_closure.rst``, ``r07_stages.rst``
   * - r08 diode room in the clone groups, from a clean clone
     - 62513c7 through the clock tree, then b1b7f41
     - GDS, full sign-off run (SIGNOFF FAIL on the record; PASS with ``--record``)
     - +0.112
     - 0.000
     - +0.051
     - 0
     - DRC and LVS pass
     - 38,752
     - 1,147,086
     - ``r08_closure.rst``, ``r08_stages.rst``
   * - r08b the same commit from an empty build folder
     - b1b7f41
     - global route repair (stopped at the hold floor)
     - -0.306 after the repair
     - -5.447
     - -0.069
     - 0
     - --
     - --
     - --
     - ``r08_closure.rst``
   * - r08c hold pass after the repair round
     - 180a24b
     - detailed route (stopped to free cores)
     - -0.285 after the repair
     - -3.318
     - +0.039
     - 0
     - --
     - --
     - --
     - ``r08_closure.rst``
   * - r08d room for one diode on every register, from a clean clone
     - 2068587
     - GDS, full sign-off run (SIGNOFF FAIL on func port skew and the record)
     - +0.108
     - 0.000
     - +0.050
     - 0
     - DRC and LVS pass
     - 39,342
     - 1,161,285
     - ``r08_closure.rst``
   * - r09 room for 14 diodes on wide registers, from a clean clone
     - a1e0c16 (stages through the clock tree from 50f79e8)
     - detailed route (stopped for r10)
     - -0.482 after the repair
     - -15.069
     - +0.039
     - 0
     - --
     - --
     - --
     - ``r09_crossings.rst``
   * - r10 clock tree clear of the macro stacks, from a clean clone
     - bb6d0bd (7d966a6 from the route stage)
     - GDS, full sign-off run (SIGNOFF FAIL on the record alone; SIGNOFF PASS with --record)
     - +0.104
     - 0.000
     - +0.052
     - 0
     - DRC and LVS pass
     - 38,903
     - 1,155,698
     - ``r10_closure.rst``
   * - r11 make signoff of the commit that declared release 1.0, from a clean clone
     - 6888069
     - GDS, full sign-off run (SIGNOFF FAIL on the record alone)
     - +0.108
     - 0.000
     - +0.051
     - 0
     - DRC and LVS pass
     - 38,891
     - 1,155,502
     - ``r11_release.rst``
   * - r12 the same as r11, side by side with it
     - 6888069
     - GDS, full sign-off run (SIGNOFF FAIL on the record alone)
     - +0.115
     - 0.000
     - +0.042
     - 0
     - DRC and LVS pass
     - 38,870
     - 1,155,193
     - ``r11_release.rst``
   * - r13 make signoff of the release commit, from a clean clone, 8 threads (the closing run)
     - 17e2266
     - GDS, full sign-off run (SIGNOFF PASS)
     - +0.105
     - 0.000
     - +0.039
     - 0
     - DRC and LVS pass
     - 38,864
     - 1,155,139
     - ``r13_release.rst``
   * - r14 the same as r13 at 7 threads, side by side with it
     - 17e2266
     - GDS, full sign-off run (SIGNOFF PASS)
     - +0.101
     - 0.000
     - +0.035
     - 0
     - DRC and LVS pass
     - 38,844
     - 1,155,050
     - ``r13_release.rst``
   * - r15 make signoff of f935a87 (repeatable stages, cloning to 22 loads), clean clone, 8 threads
     - f935a87
     - GDS, full sign-off run (SIGNOFF FAIL on the record only)
     - +0.129
     - 0.000
     - +0.051
     - 0
     - DRC and LVS pass
     - 38,814
     - 1,158,285
     - ``r15_release.rst``
   * - r16 the same as r15, side by side with it: the same databases byte for byte
     - f935a87
     - GDS, full sign-off run (SIGNOFF FAIL on the record only)
     - +0.129
     - 0.000
     - +0.051
     - 0
     - DRC and LVS pass
     - 38,814
     - 1,158,285
     - ``r15_release.rst``
   * - r17 make signoff of the release 1.0.1 commit, from a clean clone, 8 threads (the closing run)
     - 6dd5f6b
     - GDS, full sign-off run (SIGNOFF PASS)
     - +0.129
     - 0.000
     - +0.051
     - 0
     - DRC and LVS pass
     - 38,814
     - 1,158,285
     - ``r15_release.rst``
   * - r18 the same as r17, side by side with it: the same databases byte for byte as r15 to r17
     - 6dd5f6b
     - GDS, full sign-off run (SIGNOFF PASS)
     - +0.129
     - 0.000
     - +0.051
     - 0
     - DRC and LVS pass
     - 38,814
     - 1,158,285
     - ``r15_release.rst``
   * - r19 clock gates for the slot flags and four held groups, through the clock tree stage, 3 threads
     - df2359c (RTL)
     - clock tree
     - --
     - --
     - --
     - --
     - --
     - 33,201 placed
     - 1,032,266
     - ``r19_gating.rst``
   * - r20 make signoff of 3c847a5 (gating, tie sharing, small-buffer tree, scan restitch), clean clone, 8 threads, continued at 415066e after the second ECO round stopped
     - 415066e
     - GDS, full sign-off run (SIGNOFF FAIL: clock fanout 16 of 8, port skew 0.585 ns)
     - +0.168
     - 0.000
     - +0.038
     - 0
     - DRC and LVS pass
     - 36,221
     - 1,096,741
     - ``r20_release.rst``
   * - r21 the same as r20, side by side with it: the same databases byte for byte
     - 415066e
     - GDS, full sign-off run (SIGNOFF FAIL, as r20)
     - +0.168
     - 0.000
     - +0.038
     - 0
     - DRC and LVS pass
     - 36,221
     - 1,096,741
     - ``r20_release.rst``
   * - r22 make final gds of d5fc107 (clock fanout split, west channel closed past two bands, channel buffers), clean clone, 8 threads, from r20's placed database; then signoff run --only clocks,electrical,power and signoff run --record
     - d5fc107
     - GDS, sign-off run with ``--record`` (SIGNOFF PASS, 28 passed: port skew 0.346 ns, fanout 8, 68.19 mW)
     - +0.190
     - 0.000
     - +0.041
     - 0
     - DRC and LVS pass
     - 36,156
     - 1,095,526
     - ``r22_release.rst``
   * - r23 make signoff of d5fc107, side by side with r22; stopped in its route stage to leave the machine to r22
     - d5fc107
     - route (stopped)
     -
     -
     -
     -
     - not run
     -
     -
     - ``r22_release.rst``
   * - r24 make signoff of 69d774f, clean clone, 7 threads, from synthesis; stopped in the second ECO round when the die was found to differ from release 1.0's
     - 69d774f
     - second ECO round (stopped); databases to ``5_eco.odb`` byte-identical to r22's
     -
     -
     -
     - 0
     - not run
     -
     -
     - ``r26_release.rst``
   * - r25 the same as r24, side by side with it: the same databases byte for byte
     - 69d774f
     - second ECO round (stopped)
     -
     -
     -
     - 0
     - not run
     -
     -
     - ``r26_release.rst``
   * - r26 make signoff of 4154db7 (outline of release 1.0 held), clean clone, 7 threads, from synthesis
     - 4154db7
     - GDS, full sign-off run (SIGNOFF FAIL: slew on 8 tied SRAM test inputs, record)
     - +0.141
     - 0.000
     - +0.050
     - 0
     - DRC and LVS pass
     - 36,262
     - 1,098,499
     - ``r26_release.rst``
   * - r27 the same as r26, side by side with it: the same databases byte for byte from ``2_floorplan.odb`` to ``6_final.odb``, ``5_route_global.odb`` aside
     - 4154db7
     - GDS, full sign-off run (SIGNOFF FAIL, as r26)
     - +0.141
     - 0.000
     - +0.050
     - 0
     - DRC and LVS pass
     - 36,262
     - 1,098,499
     - ``r26_release.rst``
   * - r28 make signoff of 97e5460 (stage inputs of 7d29a0a, tied pins grouped by pin place), clean clone, 7 threads, from synthesis
     - 97e5460
     - GDS, full sign-off run (SIGNOFF FAIL: record only, against r22's record); record run SIGNOFF PASS
     - +0.188
     - 0.000
     - +0.050
     - 0
     - DRC and LVS pass
     - 36,205
     - 1,097,766
     - ``r28_release.rst``
   * - r29 the same as r28, side by side with it: the same databases byte for byte, ``5_route_global.odb`` aside
     - 97e5460
     - GDS, full sign-off run (SIGNOFF FAIL, as r28)
     - +0.188
     - 0.000
     - +0.050
     - 0
     - DRC and LVS pass
     - 36,205
     - 1,097,766
     - ``r28_release.rst``
   * - r30 make signoff of c35237f (release 1.1), clean clone, 7 threads, from synthesis
     - c35237f
     - GDS, full sign-off run (SIGNOFF PASS, record 19 of 19)
     - +0.188
     - 0.000
     - +0.050
     - 0
     - DRC and LVS pass
     - 36,205
     - 1,097,766
     - ``r28_release.rst``, ``r30_stages.rst``
   * - r31 the same as r30, side by side with it: the same databases as r28 byte for byte, ``5_route_global.odb`` aside
     - c35237f
     - GDS, full sign-off run (SIGNOFF PASS, as r30)
     - +0.188
     - 0.000
     - +0.050
     - 0
     - DRC and LVS pass
     - 36,205
     - 1,097,766
     - ``r28_release.rst``
   * - r32 spare cells: stage scripts of 63a50a5, 7 threads, synthesis netlist of r30; record run on its final database
     - 63a50a5
     - GDS, full sign-off run with ``--record`` (SIGNOFF PASS, 29 checks)
     - +0.105
     - 0.000
     - +0.051
     - 0
     - DRC and LVS pass
     - 37,490 (1,280 spares)
     - 1,112,920
     - ``r32_release.rst``
   * - r33 clean clone: make final of ec9c74d, then make signoff of 2399413 in the same folder, 7 threads
     - 2399413
     - GDS, full sign-off run (SIGNOFF PASS, record 19 of 19); own scripts: the fingerprint test failed (case for a base without spares)
     - +0.105
     - 0.000
     - +0.051
     - 0
     - DRC and LVS pass
     - 37,490 (1,280 spares)
     - 1,112,920
     - ``r32_release.rst``
   * - r34 the same as r33, side by side with it: the same databases as r32 and r33, ``5_route_global.odb`` aside
     - 2399413
     - GDS, full sign-off run (SIGNOFF PASS, as r33); own scripts as r33
     - +0.105
     - 0.000
     - +0.051
     - 0
     - DRC and LVS pass
     - 37,490 (1,280 spares)
     - 1,112,920
     - ``r32_release.rst``
   * - r35 size check of a fresh synthesis against a plan of 31,000 cells
     - d831c7a
     - synthesis; sign-off size check PASS
     - --
     - --
     - --
     - --
     - --
     - 32,486
     - --
     - ``r35_size.rst``
   * - r36 the reset's assertion timed in step with clk, budget 1.0 ns; make signoff
     - a6f5cd7
     - GDS, full sign-off run (SIGNOFF FAIL: clocks, port skew 0.525 ns of 0.5 at slow, now pending); own scripts all pass
     - +0.058
     - 0.000
     - +0.047
     - 0
     - DRC and LVS pass
     - 37,766 (1,280 spares)
     - 1,119,410
     - ``r36_reset.rst``
   * - r37 port registers near the mean by the ECO rounds; make signoff
     - c0a1449
     - GDS, full sign-off run (SIGNOFF PASS, 30 checks, port skew 0.447 ns at slow); own scripts all pass
     - +0.051
     - 0.000
     - +0.047
     - 0
     - DRC and LVS pass
     - 37,785 (1,280 spares)
     - 1,119,653
     - ``r37_ports.rst``

Runs r03, r04, r05b, r06b, r06c, r07c, r08, r08d, r10 to r18 and r20 give sign-off's figures;
r22, r26 to r34, r36 and r37 give sign-off's figures; r35 gives the size check's alone;
r05a and r07a give the flow's own figure after their first ECO round
(setup and hold at the worst corner, with extracted parasitics), and r07b,
r08b, r08c and r09 the flow's figure after the repair at global route. Cells count standard cells without the six macros (synthesis: as Yosys
reports them, buffers and ties included; placement: every placed standard
cell, ties included). Area includes the macros (428,976 um2).

A clean build of 49f5efe at 7 threads, outside the numbered runs, gave
the same placed, clock tree, routed and final databases as r30 and r31
(by MD5) and SIGNOFF PASS with 30 checks (``r28_release.rst``).
