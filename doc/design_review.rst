Chebba-PID design review
========================

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets,
clock and power plans and the design's own hazards. Each row gives the
failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Bench runs are named by their plusarg (``+test=NAME``
of ``tb/chebba_pid_tb.sv``). The status of each test or run is kept in
the README's results table and in ``runs/``.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 4 30 22 22

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - 1
     - A slot is 256 bits and the tracklet fills all of them, so ``trk_in_last`` has no room in the buffer. A track of layers 0 to 4 followed by 100 idle cycles cannot be closed by the read side, and its result comes about 116 cycles after the last beat, against 20.
     - A flag array in flip-flops beside the buffer keeps each slot's last, first and configuration flags, written with the words and read with the late word.
     - Bench run ``latency``: a missing-layer track followed by idle input, latency checked against 20.
   * - 2
     - A reset between a tracklet's two beats misframes the stream. Beat 1 of the interrupted tracklet is taken as a beat 0, and a charge 11 of 448 to 511 or 960 to 1023 puts layer code 7 into the header, so data overwrites gains or table entries.
     - ``trk_in_sop`` marks beat 0 of every packet. After a reset or a framing error the ingress discards beats until the next beat with ``trk_in_sop``.
     - Bench run ``reset``: a reset between the beats with charge 11 = 500, then exact results of the following tracks with the configuration unchanged.
   * - 3
     - At 6 lanes with six consecutive bins in one macro, successive cycles alternated between the north and south channels, and a lane's bus would detour about 2.1 mm around the macro column.
     - Bins are interleaved in groups of three across the low and high macros, so any six consecutive bins come half from each channel.
     - Trial synthesis at 6 and 12 lanes (``runs/``); the bin map of the reference model, whose self-test checks that every lane draws from one channel at both widths.
   * - 4
     - With a lost ``trk_in_last`` or repeated layers, nine tracklets of ratio +32,767 sum to 294,903, which 19 bits hold as -229,385. The sum clips to -128 instead of +127, and the flag is cleared.
     - A track also closes before a tracklet whose layer is not above the previous one, so a track has at most six tracklets and the 19-bit sum is exact.
     - Bench run ``layers``: repeated and out-of-order layers, a missing ``trk_in_last`` and ratios of +32,767, against the model.
   * - 5
     - A lane channel of 784 x 260 um was to hold 720 gain flip-flops, the read registers, six multipliers, the gain select and the macros' hold cells: about 120,000 um2 or 70% after the clock tree and repair, while the logic column sat near 24%.
     - The gain registers and gain select move to the logic column at the channel mouths, and ``gs`` carries each lane's selected gain into the channel.
     - Density per floorplan region from ``scripts/region_density.tcl``: on run r15's final database the lane channels hold 55.0% (north) and 55.5% (south) against 43.2 to 51.5% in the logic column. The global-route congestion map of run r15 (``runs/img/r15_congestion.png``) shows no overflow, with the highest usage at the channel mouths.
   * - 6
     - A stage budget of 6.5 ns was too generous. At the slow corner 7.5 ns less 0.22 ns of uncertainty, 0.49 ns of clock to output, 0.37 ns of setup and about 0.10 ns of clock variation leaves 6.3 ns derated, or 6.0 ns of library delay.
     - The budget is 6.0 ns, and the spare cycles go to the cluster maximum (``cl3``) and the fraction multiply (``th2``).
     - Stage report at placement, and on run r15's final database at slow with sign-off's extraction (``runs/r15_stages.rst``): every stage has endpoints and meets setup; the worst are ``rd`` +0.129 ns, ``cl2`` +0.273 ns and ``in`` +0.382 ns.
   * - 7
     - The core was sized from the area before scan replacement. About 4,000 flip-flops grow by 14.5 um2 each, which adds about 58,000 um2 after sizing and takes placement to about 56%.
     - The 52% is taken on the netlist after scan replacement.
     - The floorplan check in CI reads the starting utilization on the netlist as it enters placement, after scan replacement (the floorplan database beside the placed one), and prints the placed utilization beside it (51.8% and 54.4% in run r15). Its test case adds 3% of cell area to the floorplan database and sees the rule fail.
   * - 8
     - A reset of the block alone clears the gain and threshold registers while the tables keep their contents. The next tracklets are processed at once, with zero gains and a zero trigger threshold, so every track is flagged and the decision unit takes the results as valid. Packets still in the buffer are lost without notice.
     - Gain and threshold registers have no reset, so a reset keeps the applied configuration. The interface document states this and that buffered packets must be sent again.
     - Bench run ``reset``: a configured block reset in mid-traffic and not reloaded, then exact results of the following tracks.
   * - 9
     - Track A (tag 5) has layers 0, 1 and 2, and its layer 2 tracklet arrives without ``trk_in_sop``, so it is discarded with its ``trk_in_last``. Track B (tag 9) starts at layer 3, which is above layer 1, so B's ratios are added to A's sum and one result with layers 0, 1, 3, 4 and 5 comes out.
     - A track also closes when the tag changes. The ingress marks the tracklet that opens a track, and the combiner closes the old track in that tracklet's part-0 cycle, so a single-tracklet track can still close at its own ``trk_in_last``.
     - Bench run ``layers``: the case as stated, two results expected.

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 4 30 22 22

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - 10
     - A configuration packet stops the read side for about 14 cycles (11 in the RTL as built). At 12 lanes the read rate equals the peak input rate, so the backlog stays until the input pauses. Reloading both tables during traffic fills the buffer, and ``trk_in_ready`` then holds the sender back.
     - The interface document states the cost, and tables are meant to be loaded while the input is idle.
     - Bench run ``config`` measures the stall per packet (``FIGURE config_stall_cycles``); run ``backpressure`` loads both tables during traffic until ``trk_in_ready`` falls.
   * - 11
     - With the late window starting at bin 8, the three-bin sums starting at bins 8 and 9 are never formed if the search runs only on the late half.
     - The search runs on every part and carries its maximum and position.
     - Bench run ``extremes``: late window from bin 8 with a cluster in bins 8 to 10.
   * - 12
     - The largest product is 1023 x 1023 / 512 rounded, 2044, below 2047, so an 11-bit saturation clamp can never engage and is dead logic.
     - No clamp. A bench assertion shows the bound.
     - Bench run ``extremes``: largest charges and gains, with the assertion.
   * - 13
     - The latency count assumed bank 0 written from the input register at edge 1. When the read side holds a bank, the word is written one cycle later.
     - The plan states 17 cycles, or 18 with the bank phase.
     - Bench run ``latency`` in both bank phases (``FIGURE track_latency_cycles``).
   * - 14
     - A per-lane copy of a binary select drives 30 mux pins, over the library's fanout limit of 8 per net.
     - Both limits are stated: 8 per net and 24 loads per register. Selects that reach all lanes are cloned from placed timing, and the reset network is a buffered tree outside the register rule.
     - The project's fanout script on run r15's final database, counting antenna diodes as loads: no register is over, the most is ``rd_part_q_reg_clone3`` with 19 loads (register cloning aims at 22 with room for antenna diodes, ``runs/r15_release.rst``). The sign-off electrical check on r15 finds no standard-cell pin over Liberty's fanout, slew or capacitance limits (worst fanout 8 of 8).
   * - 15
     - Data-in hold on the 256x64 macros is about 1.05 ns at the slow corner, not 0.85 ns, and one delay cell gives about 0.71 ns early-derated.
     - About two delay cells per data pin, counted in the channel area.
     - Sign-off timing of run r15's routed database: hold is met at every corner of both modes (worst +0.051 ns at fast, ``in_beat1_q[77]`` to a data input of ``u_bank1_low``; the worst ``evt_in`` path holds +0.125 ns), the macros' data inputs included. The clock tree stage clocks the 256x64 macros early where their read path has less slack than their inputs (``reports/4_cts_macros.rpt`` of the run), which widens their input hold window.

Spare cells and metal-only fixes
--------------------------------

The plan for spare cells and metal-only fixes was reviewed against the
released design in the same way. Rows 16 to 20 hold its findings. The run
that covers each is given with it. Rows 16 and 20 close with the first
metal-only fix, since they concern its stage and its sign-off
configuration.

Serious
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 30 22 22

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - 16
     - The ECO stage rebuilds the base layers at the build's ``THREADS``, and builds at different thread counts were never compared. A rebuild at 8 threads of a base released at 7 places differently, the ECO picks other spares, and the ``frozen`` check compares only with that rebuilt start, so every check passes on a GDS that does not fit the base layers already made.
     - The base build's thread count is pinned, the base release commits a fingerprint of its instances (master, place and orientation, fill and ties included), and the ECO stage stops when its start differs.
     - The fingerprint compare in the ECO stage, seen to stop once on a database with one cell moved. Runs r33 and r34: the base build pinned at 7 threads, ``runs/release_1.2.fingerprint`` matched by r32 to r34, and the fingerprint tests (one cell moved by one site stops the compare; 19 of 19 at 82b0848 on their final database). The ECO stage itself: open.
   * - 17
     - The project's stitching and cloning scripts edit the database directly, so ``dont_touch`` does not bind them. With the spares placed before scan stitching, a tied clock stops the stitch script. Placed after it, two spare scan inputs on one shared tie net make the restitch read a scan link.
     - The stitch, restitch, cloning, clock tree register loops and tie sharing leave ``spare_*`` alone by name, and a spare's scan input gets a tie cell of its own.
     - The scan shift simulation and scan order check of the closing run, with the spares off the chains by name. Runs r33 and r34.

Minor
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 4 30 22 22

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - 18
     - The spares would take the cell count past release 1.1's figure unseen. Release 1.1 closed at 36,205 cells against at most 36,500, and 44 groups of 13 cells add about 570. A closing run at 36,800 cells meets every other figure while the cell figure lapses without notice.
     - The cells other than the spares, and the tie cells that only the spares use, stay at most 36,500. The spares are counted on a line of their own.
     - The closing run's cell count by kind of cell. Runs r32 to r34: 36,210 cells without the spares and 1,280 spare cells (``runs/r32_release.rst``).
   * - 19
     - About 2% of the area, groups of two flip-flops and a reach of 100 um cannot all hold. A group with two flip-flops takes about 250 um2 with its ties, a 100 um reach over about 1.48 mm2 of standard-cell rows needs 70 to 80 groups, and the west strip beside the macros lies over 118 um from either lane channel.
     - One flip-flop per group, groups in the west strip too, about 2 to 2.5% of the standard-cell area, and the spare report prints the largest straight-line distance from a cell to its nearest group.
     - The spare report of the closing run. Runs r32 to r34: 80 groups, 2.3% of the area, 101.1 um at most from a cell to a group.
   * - 20
     - The ECO configuration fails its record check on its first run, because the sign-off record holds no row for ``chebba_pid_eco1`` and a check that cannot run fails.
     - The ECO's figures are recorded with ``--record`` on its first full database and committed, and the closing clean runs compare against them.
     - The closing ``make signoff`` with the ECO's record compared. Run: open.
