Chebba-PID releases
===================

Chebba-PID is the electron identifier of the track trigger chip, hardened
flat in IHP SG13G2 at 7.5 ns with six SRAM macros. A release is one commit
of this repository whose ``make signoff``, from synthesis in an empty
folder on a clean checkout, gives SIGNOFF PASS and passes every own
script. The run records that each release rests on are listed in
``runs/index.rst``.

Building a release
------------------

Check out the release commit and run ``make signoff`` at the thread count
given below. At one thread count two builds of one commit give the same
databases byte for byte (see Repeatable builds), so your build gives the
figures of the release.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit (tag)
     - RTL
     - Stage inputs
     - Sign-off record
     - Command
     - Closing runs
   * - 1.2 (candidate)
     - 82b0848
     - df2359c
     - ec9c74d
     - run r32's database
     - ``make signoff`` (stages pinned at 7 threads)
     - pending
   * - 1.1
     - c35237f (``release-1.1``)
     - df2359c
     - 7d29a0a
     - run r28's database
     - ``make signoff THREADS=7``
     - r30, r31
   * - 1.0.1
     - 6dd5f6b (``release-1.0.1``)
     - 3e18849
     - f935a87
     - run r15's database
     - ``make signoff THREADS=8``
     - r17, r18
   * - 1.0
     - 17e2266 (``release-1.0``)
     - 3e18849
     - 3210944
     - run r11's database
     - ``make signoff THREADS=8``
     - r13 (8 threads), r14 (7 threads)

The stage inputs are the flow settings, the stage scripts and the
constraints. ``THREADS`` is 8 by default.

Release 1.2 (candidate)
-----------------------

Release 1.2 is not yet signed off. Its candidate is commit 82b0848. It adds 80 groups of
spare cells to the base layout for fixes in metal alone, a check of the
power grid's current density, and a placement fingerprint of the final
database, with every stage pinned at 7 threads. The function, the RTL, the
constraints and the outline are release 1.1's. The stage inputs are those
of commit ec9c74d. Commit 2399413 adds the sign-off record that ``signoff
run --record`` wrote on the final database of run r32, a build of the same
stage inputs (``runs/r32_release.rst``), and commit 82b0848 mends a case of
the fingerprint test.

Runs r33 and r34 built 2399413 from clean checkouts. The sign-off command
gave SIGNOFF PASS with 29 checks in both, on databases byte-identical to
r32's, and every own script passed except the fingerprint test. Its case
for an added spare expected the base to hold no spare, as release 1.1's
database did. Commit 82b0848 reads the count from the fingerprint, and the
test passes 19 of 19 on the same final database. Release 1.2 is declared
once two ``make signoff`` runs of 82b0848 from clean checkouts pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim of 1.2
     - Release 1.1 (r30, r31)
     - Release 1.2 candidate (r32 to r34)
   * - Setup at slow
     - at least +0.05 ns
     - +0.188 ns
     - +0.105 ns
   * - Hold, every corner
     - at least +0.03 ns
     - +0.050 ns
     - +0.051 ns (fast, both modes)
   * - Power at typical, workload
     - at most 78.0 mW
     - 68.64 mW
     - 68.69 mW
   * - Clock / sequential / combinational / macros
     - clock at most 23.0 mW
     - 15.49 / 22.90 / 14.75 / 15.50 mW
     - 15.41 / 22.93 / 14.85 / 15.50 mW
   * - Standard cells, final, without spares and fill
     - at most 36,500
     - 36,205
     - 36,210
   * - Spare cells (and their tie cells)
     - about 70 to 80 groups, 2 to 2.5% of the area
     - none
     - 1,280 in 80 groups (320 tie cells), 15,386 um2
   * - Largest distance from a cell to a group
     - about 100 um
     - none
     - 101.1 um
   * - Register fanout
     - at most 22
     - 19
     - 19
   * - Port skew, mission mode / scan shift
     - at most 0.5 / 1.2 ns
     - 0.394 / 0.548 ns
     - 0.477 / 0.505 ns
   * - Clock-pin slew at typical
     - at most 150 ps
     - 100.4 ps
     - 93.1 ps
   * - IR drop, VDD / VSS
     - at most 3%
     - 0.067% / 0.067%
     - 0.052% / 0.056%
   * - Current density, worst ratio
     - at most 1
     - 0.208 (VSS Metal1)
     - 0.273 (VSS Metal1)
   * - Wire length
     -
     - 2,769,430 um
     - 2,795,192 um
   * - DRC, LVS, scan shift
     - clean, passes
     - clean, passes
     - clean, passes

The setup margin fell from +0.188 to +0.105 ns, on the same SRAM read path
(``runs/r32_release.rst``). The placement differs from release 1.1's
wherever the spares stand, and the cause of the loss on this path was not
examined further.

Release 1.1
-----------

Release 1.1 is commit c35237f (tag ``release-1.1``). The commits since add
run records and documents only. The block is signed off. ``make signoff``
of c35237f, from synthesis in an empty folder on a clean checkout, gave
SIGNOFF PASS with 29 checks passed and the record compared (19 of 19) in
both runs r30 and r31, side by side at 7 threads (``runs/r28_release.rst``).
A clean build of 49f5efe at 7 threads, outside the numbered runs, gave
SIGNOFF PASS with 30 checks and passed every own script, with the same
placed, clock tree, routed and final databases. Release 1.1 takes power and cells out of release 1.0.1's block,
with the same function, outline, constraints and sign-off.

To build it, check out c35237f and run ``make signoff THREADS=7``. Its RTL
is that of commit df2359c (see RTL freeze), and its stage inputs are those
of commit 7d29a0a. Commit c35237f adds the sign-off record
(``runs/signoff.csv``) that ``signoff run --record`` wrote on the final
database of run r28, a build of the same stage inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim of 1.1
     - Release 1.0.1 (r15)
     - Release 1.1 (r28 to r31)
   * - Power at typical, workload
     - at most 78.0 mW
     - 88.82 mW
     - 68.64 mW
   * - Clock network
     - at most 23.0 mW
     - 31.54 mW
     - 15.49 mW
   * - Sequential / combinational / macros
     -
     - 26.04 / 15.30 / 15.50 mW (2b40af7)
     - 22.90 / 14.75 / 15.50 mW
   * - Standard cells, final (without fill)
     - at most 36,500
     - 38,814
     - 36,205 (232 antenna diodes)
   * - Setup at slow
     - at least +0.05 ns
     - +0.129 ns
     - +0.188 ns
   * - Hold, every corner
     - at least +0.03 ns
     - +0.051 ns
     - +0.050 ns (fast, both modes)
   * - Port skew, mission mode
     - at most 0.5 ns
     - 0.218 ns
     - 0.394 ns (``in_beat0_q[116]``)
   * - Port skew, scan shift
     - at most 1.2 ns
     - 0.479 ns
     - 0.548 ns
   * - Clock-pin slew at typical
     - at most 150 ps
     - 124.6 ps
     - 100.4 ps
   * - Register fanout after routing
     - at most 22
     - 19
     - 19
   * - IR drop per rail
     - 3%
     - 0.107%
     - 0.067%
   * - Die
     - release 1.0's
     - 1,777.92 x 1,111.32 um
     - 1,777.92 x 1,111.32 um
   * - Scan
     - eight chains within one flip-flop, shift passes
     - 690 / 689
     - 688 / 687, 8 of 8 in list order, shift passes
   * - Bench
     - 12 cycles per track, latency at most 20, pass-through 2
     - 12, 17, 2
     - 12, 17, 2
   * - Sign-off verdict
     - SIGNOFF PASS
     - PASS
     - PASS, 29 checks, record 19 of 19

The release 1.0.1 column gives the sign-off command's figures of r15. Its
split of power into sequential, combinational and macro power is that of
a clean build of 2b40af7 (1.0's stage inputs), the only split on record
for release 1.0. The release 1.1 column gives the figures of r30 and r31,
which equal those of r28's record run.

Runs r28 and r29 (clean clones of 97e5460, the stage inputs of 7d29a0a)
and runs r30 and r31 (clean clones of c35237f), each pair built side by
side at 7 threads, gave byte-identical databases from ``2_floorplan.odb``
to ``6_final.odb``, all four alike, except ``5_route_global.odb``. In r28
and r29 ``make compare-builds`` found the same DEF and netlist, and the
same GDS apart from time stamps. r28 and r29 failed only the record check,
against r22's record on the smaller die. Every own script passed in r28
and r29. In r30 and r31 every own script up to the region density passed,
and their ``make signoff`` was then stopped in its last step, the check
tests, so that it printed no summary of its own. The check tests were run
again on each database with the command that ``make signoff`` uses, and
gave 53 passed of 53 on each. The build of 49f5efe gave the same
checksums of ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``,
``6_final.odb``, ``6_final.def`` and ``6_final.v`` as r30 and r31, and the
summary line that they lack.

The changes of release 1.1, each judged at the clock tree stage and at
global route:

- Clock gates in the RTL for the 256 buffer slots' flags and four held
  groups, from their activity on the workload (``runs/r19_gating.rst``).
- Tie cells shared by nearest neighbours after register cloning (811
  tie cells for 6,115 tied pins in r28), grouped by the place of each
  tied pin.
- A clock tree of ``sg13g2_buf_4`` and ``sg13g2_buf_8`` without dummy
  loads (r15's had 1,841 ``sg13g2_buf_16`` and 455 dummy loads), with the
  small gated trees merged and the gated leaves sized to their load.
- Scan chains restitched by clock arrival after the tree: hold cells on
  scan data paths only fell from 133 to 49 (r20).
- Port registers moved to earlier clock nets where their clock is late,
  and macro-stack crossings mended across the clones of one gate.
- The ECO leaves the ``scan_en`` tree alone, which sign-off holds
  constant.
- Clock nets over 8 loads split by location after the tree builder.
- The event output registers below the SRAM bands take their clock from
  the band below them, and clock pins that their driver reaches by no
  L-shaped path after the long-wire repair get a buffer at the end of the
  macros.
- The outline of the RTL freeze is held (runs r20 to r25 had a die 12 um
  narrower and 7.56 um lower, ``runs/r26_release.rst``).

What was open when release 1.1 was declared:

- The placed cell count (36,205 in the final database, 32,404 at
  placement) stands above the specification's "about 31,000".
- The kit's metal density rules were not run. The GDS carries filler
  cells but no metal fill, and the sign-off command notes "density was
  not checked" on every run.
- The database that the route stage writes before detailed routing
  (``5_route_global.odb``) differs between twin builds. In r26 and r27 the
  pin access step gave the access points of the antenna cell's pin
  (``sg13g2_antennanp/A``) their ids in a different order (ids 4581 and
  4589 swap their points), on all 182 antenna cells of that stage, with
  the same points for every instance. A list further on differs in length
  by one, and what it holds was not found. Every later database is
  identical.
- The channel rule comes from this floorplan's routes (r20 and two
  trials), and the 0.2 ns earlier window for pins so moved was set from
  one trial's estimate.
- The scan restitch allowance has no floor.
- The flow's own hold figure includes the ``scan_en`` paths that the ECO
  leaves alone.
- Power recovery by downsizing after the ECO broke capacitance limits and
  saved little, and an area-oriented carry tree cost the ``rd`` stage
  slack. Neither is in the flow.
- The sign-off command's ``lock`` check is not applicable in clean clones
  outside the project's usual place. There ``signoff lock`` gives LOCK
  PASS.
- The integration notes and the README's targets table still gave
  release 1.0.1's figures (run r15). They have since been brought to
  release 1.1's database (run r30), and release 1.0.1's figures are kept
  below.

Targets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Every target of the specification against release 1.1's figures, as the
README gave them while 1.1 was the current release.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.1
     - Run, commit
   * - Setup
     - 7.5 ns at slow (1.08 V, 125 C), 5% OCV, 0.22 ns uncertainty, extracted
     - +0.188 ns (SRAM read to ``rd_layer_q[0]_reg_clone3``)
     - r30, r31, c35237f
   * - Hold
     - every corner, 0.05 ns uncertainty
     - +0.050 ns at fast, both modes
     - r30, r31, c35237f
   * - Scan shift
     - 25 MHz (40 ns)
     - setup +25.94 ns at slow, hold +0.050 ns at fast
     - r30, r31, c35237f
   * - Placement slack
     - no worse than -0.375 ns at placement, ideal clocks
     - -0.131 ns (TNS -0.323 ns)
     - r30, r31, c35237f
   * - Tracklet input
     - north edge, input delay 3.0 ns
     - setup +0.884 ns, hold +0.055 ns
     - r30, r31, c35237f
   * - Result output
     - south edge, output delay 3.75 ns, 50 fF
     - setup +2.707 ns, hold +0.110 ns
     - r30, r31, c35237f
   * - Pass-through
     - west to east, 3.4 ns in and out, exactly 2 cycles
     - ``evt_in`` +2.495 / +0.075 ns, ``evt_out`` +2.990 / +0.050 ns (setup / hold); 2 cycles
     - r30, r31, c35237f
   * - Track throughput
     - 12 cycles per six-layer track
     - 12 (``bench_track_cycles``)
     - r30, r31, c35237f
   * - Track latency
     - at most 20 cycles
     - 17 (``bench_max_track_latency_cycles``)
     - r30, r31, c35237f
   * - Port skew
     - port registers within 0.5 ns (func) and 1.2 ns (scan shift) of the mean
     - 0.394 ns (``in_beat0_q[116]``), 0.548 ns (``wr_stage_word_q[111]``) at slow
     - r30, r31, c35237f
   * - Clock-pin slew
     - 150 ps at typical
     - 100.4 ps (``rd_part_q_reg_clone45``)
     - r30, r31, c35237f
   * - Register fanout
     - at most 24 loads after routing
     - 19 at most (antenna diodes counted)
     - r30, r31, c35237f
   * - Stage report
     - worst slack of each stage at slow, routed
     - every stage met, worst ``rd`` +0.188 ns (runs/r30_stages.rst)
     - r30, r31, c35237f
   * - Outline
     - rectangle 1.6:1, 52% starting utilization, die at most 1,976,000 um2
     - 1,777.92 x 1,111.32 um (1.600), 51.4% entering placement
     - r30, r31, c35237f
   * - Layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free
     - no signal net above Metal5, nothing on TopMetal2
     - r30, r31, c35237f
   * - Static IR drop
     - 3% per rail
     - 0.067% on VDD (0.802 mV) and on VSS (0.808 mV)
     - r30, r31, c35237f
   * - Scan, clock gating
     - full scan, eight chains within one flip-flop; clock gating
     - 5,498 flip-flops on 8 chains of 687 to 688, in list order, shift passes; 282 clock gates in the RTL, 597 placed
     - r30, r31, c35237f
   * - Electrical
     - Liberty's and the SDC's limits
     - no pin over; SRAM input edge 0.373 of 0.595 ns, SRAM load 55.1 of 64 fF, fanout 8 of 8
     - r30, r31, c35237f
   * - Routing, DRC, LVS
     - clean
     - 0 router and antenna violations; DRC passes (862 rules); LVS passes (107,176 instances, 36,550 nets, 475 ports)
     - r30, r31, c35237f

Release 1.0.1
-------------

Release 1.0.1 is commit 6dd5f6b (tag ``release-1.0.1``), the commit that
first declared it. The commits since add run records and documents only.
The block is signed off. ``make signoff`` of 6dd5f6b, from synthesis in an
empty folder on a clean checkout, gave SIGNOFF PASS with 29 checks passed
and the record compared (19 of 19), and every own script passed (check
tests 53 of 53), in both runs r17 and r18, side by side at 8 threads. The
two runs gave the same databases as r15 and r16 byte for byte, from
``3_place.odb`` to ``6_final.odb``, and the same DEF, netlist and GDS
apart from time stamps (``make compare-builds``). The figures below are
those of all four builds.

To build it, check out 6dd5f6b and run ``make signoff`` (8 threads, the
default). Its RTL is the frozen RTL of commit 3e18849, as in release 1.0.
Its stage inputs are those of commit f935a87. It fixes three faults of
release 1.0, each found on builds of it (cause, fix and figures in
``runs/r15_release.rst``):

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
  (+0.0506 ns at fast, ``in_beat1_q[77]`` to an SRAM data input), and the
  ``evt_in`` paths, the worst at sign-off in r13 and r14, hold +0.125 ns.

Runs r15 and r16, clean clones of f935a87 built side by side by
``make signoff`` from synthesis in empty folders at 8 threads, gave
byte-identical ``3_place.odb``, ``4_cts.odb``, ``5_route.odb``,
``5_eco.odb`` and ``6_final.odb``, and ``make compare-builds`` found the
same DEF, netlist and GDS apart from time stamps. In both, the sign-off
command passed 28 checks and failed only the record: setup +0.129 ns at
slow and hold +0.051 ns at fast, but 1,332 endpoints under timing
exceptions against the recorded 1,260, since the 68 added register clones
are endpoints of the bounds on ``rst_n``. Every own script passed in both
runs. ``signoff run --record`` on r15's database gave SIGNOFF PASS and
wrote the ``runs/signoff.csv`` of commit 6dd5f6b.

Figures of release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run, commit
   * - Clock, slow corner, placed
     - 7.5 ns, worst slack no worse than -0.375 ns at placement
     - +0.007 ns (TNS 0), ideal clocks
     - r02d, 2d4b601
   * - Clock, slow corner, routed
     - 7.5 ns with 5% OCV, extracted
     - setup +0.129 ns; hold met at every corner, worst +0.051 ns at fast
     - r15 to r18, 6dd5f6b
   * - Clock tree
     - port registers within 0.5 ns (func) and 1.2 ns (scan shift) of the
       mean; clock-pin slew 150 ps at typical
     - func 0.218 ns at slow, 0.138 ns at typical (``in_beat0_q[51]``),
       0.091 ns at fast (``evt1_data_q[5]``); scan shift 0.479 ns at slow
       (``rd_fetch_late_q_reg_clone2``); slew 124.6 ps; mean insertion
       2.256 ns at slow
     - r15 to r18, 6dd5f6b
   * - Track throughput
     - 12 cycles per six-layer track
     - 12.00 (``bench_track_cycles``)
     - bench workload, 3e18849
   * - Track latency
     - at most 20 cycles
     - 17 (``bench_max_track_latency_cycles``)
     - bench latency, 3e18849
   * - Pass-through latency
     - exactly 2 cycles
     - 2 (min and max over all runs)
     - bench, 3e18849
   * - Starting utilization after scan replacement
     - 52%
     - 51.77% at placement entry
     - r02d, 2d4b601
   * - Die aspect
     - 1.6:1
     - 1.5998 (1777.92 x 1111.32 um)
     - r02d, 2d4b601
   * - Placed cells
     - about 31,000
     - 34,808 at placement with 567 register and 319 clock-gate clones;
       38,814 after the tree, repair and ECO (274 of them antenna diodes),
       61% utilization
     - r15 to r18, 6dd5f6b
   * - Scan
     - eight chains, balanced within one flip-flop
     - 8 chains of 689 to 690, every register clone on a chain; the shift
       simulation passes on the final netlist
     - r15 to r18, 6dd5f6b
   * - Register fanout after routing
     - at most 24 loads
     - no register over; the most is ``rd_part_q_reg_clone3`` and
       ``rd_part_q_reg_clone64`` with 19, antenna diodes counted as loads
     - r15 to r18, 6dd5f6b
   * - Power, static IR drop
     - 3% per rail
     - 88.82 mW on the workload at typical (clock 31.54 mW); 0.107%
       (1.28 mV) on VDD and 0.079% (0.94 mV) on VSS
     - r15 to r18, 6dd5f6b
   * - Routing, DRC, LVS
     - clean
     - 0 router violations, 0 antenna violations; the kit's DRC deck passes
       (862 rules); LVS passes inside the full run (106,075 instances,
       39,117 nets, 475 ports compared)
     - r15 to r18, 6dd5f6b
   * - Electrical
     - Liberty's and the SDC's limits
     - no pin over at any corner; worst SRAM input edge 0.311 ns against
       0.595 ns, worst SRAM output load 51.9 fF against 64 fF, worst
       fanout 8 of 8
     - r15 to r18, 6dd5f6b
   * - Coverage, mutants
     - 90% lines and branches; 26 of 30 and 14 of 20 mutants
     - 100% lines, 99.2% branches; 30 of 30 and 20 of 20 mutants caught
     - r15 to r18, 6dd5f6b

The integration notes of release 1.0.1 gave these figures of run r15. The
mean clock insertion delay to the registers was 2.256 ns at slow and
0.991 ns at fast. Chains 0 and 1 held 690 flip-flops and chains 2 to 7
held 689. The worst slack of each interface, for setup at slow and hold
at fast, from ``make interface-report`` on r15's final database:

==================  ===========  ==========
Interface           Setup slow   Hold fast
==================  ===========  ==========
``trk_in_*`` in     0.382 ns     0.053 ns
``trk_in_ready``    3.462 ns     0.255 ns
``res_*``           2.766 ns     0.157 ns
``evt_in``          2.461 ns     0.125 ns
``evt_out``         3.322 ns     0.099 ns
==================  ===========  ==========

``make power-estimate`` gave 88.5 mW on r15's final database, against
sign-off's 88.82 mW.

What was open in release 1.0.1:

- The placed cell count stands above the specification's "about
  31,000": 34,808 at placement, with 567 register and 319 clock-gate
  clones, and 38,814 in r15's final database (274 of them antenna
  diodes).
- Four clock pins still sit across a macro stack from their driver, for
  want of a nearer clock net with a matching arrival (29 were moved in
  r15). No limit fails on them.
- The kit's metal density rules were not run. The GDS carries filler
  cells but no metal fill, and the sign-off command notes "density was
  not checked" on every run. The integration notes leave fill to the
  chip.
- The database that the route stage writes before detailed routing
  (``5_route_global.odb``) differs between r15 and r16 in a few bytes,
  while its DEF and netlist agree and every later database is identical.
  What the bytes hold was not found.
- Builds at different thread counts were not compared after the fix.
- The sign-off command's ``lock`` check is not applicable in clean clones
  outside the project's usual place. There ``signoff lock`` gives LOCK
  PASS.

.. image:: ../runs/img/r15_6_final.png
   :width: 60%
   :alt: Routed layout of run r15

Release 1.0
-----------

Release 1.0 is commit 17e2266 (tag ``release-1.0``), the commit that first
declared it. Its RTL is the frozen RTL of commit 3e18849, and its stage
inputs are those of commit 3210944. The commits since 17e2266 add run
records, the sign-off record (``runs/signoff.csv``) and documents only. To
build it, check out 17e2266 and run ``make signoff`` (8 threads, the
default).

The block is signed off on the databases of runs r13 and r14 only.
``make signoff``, from synthesis in an empty folder on a clean checkout of
17e2266, gave SIGNOFF PASS with 29 checks passed and the record compared
(19 of 19), and every own script passed, in both runs of that commit
(record in ``runs/r13_release.rst``):

- r13, at 8 threads, the closing run: setup +0.105 ns at slow, hold
  +0.039 ns at fast.
- r14, at 7 threads, side by side with r13: setup +0.101 ns, hold
  +0.035 ns.

The sign-off command with ``--record`` on r13's database gave SIGNOFF
PASS (28 checks) and wrote ``runs/signoff.csv``, so later checkouts
compare against r13's figures. With ``--release``, the command's release
bars under which nothing may be open, it gave SIGNOFF PASS with 29 checks
on the same database. Under those bars its DRC leaves out the kit's extra
rules, which passed in both ``make signoff`` runs.

Release 1.0 does not meet the fanout rule on every build. A further clean
build of 2b40af7 (the stage inputs of 17e2266) at 8 threads, made outside
the numbered runs and not kept here, gave SIGNOFF PASS with 30 checks
(setup +0.109 ns at slow, hold +0.048 ns at fast, 88.15 mW, 38,856
cells), but its ``make signoff`` failed on the register fanout script
alone. ``u_buffer.rd_layer_q[0]_reg_clone19`` drives 25 loads against the
limit of 24: 19 logic loads, the scan input of
``rd_layer_q[0]_reg_clone23`` and 5 antenna diodes (``ANTENNA_279`` to
``ANTENNA_283``), where the place stage had left room for 4 diodes at that
span. Each build of the commit routes differently (see below), so the
fanout rule held on r12 (24 loads), r13 and r14 (23) and failed on this
build. The statement that every own script passes is true of r13 and r14
only, and a new build of 17e2266 is not certain to pass ``make signoff``.

What was closed:

- Setup is met at slow and hold at every corner, at sign-off's
  extraction. Port skew passes in both modes (0.366 ns in mission mode at
  slow against 0.5 ns, 0.391 ns in scan shift against 1.2 ns), and
  clock-pin slew is 79.7 ps against 150 ps (r13).
- DRC with the kit's deck, LVS, routing, antennas, equivalence,
  gate-level simulation, electrical limits, power and IR drop pass (r13,
  r14).
- Every own script passes on r13's and r14's databases (not on every
  build of the commit, see above): hand-off views, stage report,
  interface report, scan shift simulation, X check, register fanout (at
  most 23 loads), clock report, floorplan check and region density, and
  the 49 check tests.
- ``signoff/pending`` is empty, so no check is waived.
- The endpoints under timing exceptions no longer follow the routing
  (1,260 in r11's record run, r13 and r14). The bounds on ``rst_n`` and
  on inputs without a budget name their endpoints, without antenna diodes
  (``runs/r11_release.rst``).

What was open in release 1.0 (the first three are fixed in 1.0.1):

- The route stage does not repeat exactly at a fixed thread count. r11,
  r12 and r13, all at 8 threads, give three different databases (r13
  parts from r11 at the design repair after the first global route, r12
  at the setup repair). The record check allows 2% on the figures that
  follow the routing (slack: 2% of the period), and r13 and r14 fall
  within it.
- The ECO's last hold figure (+0.050 ns) is above sign-off's at fast in
  r13 and r14 (+0.039 and +0.035 ns), whose worst hold paths are
  ``evt_in`` inputs. The two figures were not compared path by path.
- Register fanout has one load of margin: at most 23 loads in r13 and
  r14, but 24, at the limit, in r12 (``rd_step_q_reg_clone3``).
- Seven clock pins still sit across a macro stack from their driver
  (three ``packet_clk_clone1`` registers and four leaf buffers), for want
  of a nearer clock net with a matching arrival. No limit fails on them.
- The placed cell count stands above the specification's "about
  31,000": 34,756 at placement, of them 499 register and 319 clock-gate
  clones, and 38,864 in r13's final database after the clock tree, the
  repairs, the ECO and 312 antenna diodes (the kinds of cell added after
  placement in ``runs/r05_cells.rst``).
- The kit's metal density rules were not run. The GDS carries filler
  cells but no metal fill, and the sign-off command notes "density was
  not checked" on every run. The integration notes leave fill to the
  chip.
- The sign-off command's ``lock`` check was not applicable in r13 and
  r14, whose clean clones stood outside the project's usual place, where
  the locked limits are found. In that place ``signoff lock`` on the same
  limits file gave LOCK PASS.

The stage report of the closing run is in ``runs/r13_stages.rst``, and
the closure work that led to release 1.0 in ``runs/r10_closure.rst``,
``runs/r09_crossings.rst`` and ``runs/r11_release.rst``.

RTL freeze
----------

Release 1.1 changes the RTL at commit df2359c, for power. The 256 buffer
slots' flags, the read header, the combiner sum, the result data and the
table address and data each get a clock gate, from their activity on the
workload (``runs/r19_gating.rst``). Releases 1.0 and 1.0.1 have the RTL
frozen at commit 3e18849, as described next.

The RTL was frozen at commit 3e18849, the last commit that changed
``rtl/`` before release 1.1. The full passes r03 and r04 gave no reason
for an RTL change. The ``th1`` path that missed setup in r03 met it in
r04, and r04's one failing setup path (``rd_layer_q`` to ``gs_gain_q``,
-0.147 ns) had its launching register clocked 0.7 ns late behind clock
repair buffers. r04's other misses were clock skew, hold on scan paths and
electrical limits, which are flow matters. After the freeze an RTL change
needs a reason from a report, a review or a failing test, named in its
commit message.

Repeatable builds
-----------------

Each stage reads the previous stage's database and runs again only when
the content of its inputs changes. ``THREADS`` pins the thread count. At a
fixed count two builds of one commit give the same databases byte for
byte, and the same GDS apart from its time stamps (runs r15 and r16 at 8
threads). Before release 1.0.1 only the DEF of the stages through the
clock tree repeated, and the route stage gave a different database on
each build (r11 against r12 and r13).

The clock tree stage of commit 415066e gave the same ``4_cts.odb`` at 3,
4 and 8 threads, and the two builds of 415066e (runs r20 and r21, 8
threads) gave the same databases from ``3_place.odb`` to ``6_final.odb``,
``5_route_global.odb`` included. Runs r24 and r25 at 7 threads gave the
same databases as r22 at 8 threads from ``3_place.odb`` to ``5_eco.odb``,
where they were stopped. Runs r26 and r27 (7 threads) gave the same
databases from ``2_floorplan.odb`` to ``6_final.odb``, except
``5_route_global.odb``, which differed by 48 bytes while its DEF and
route guides agree. Runs r28 and r29 (97e5460) and r30 and r31
(c35237f), all at 7 threads, gave the same databases as one another from
``2_floorplan.odb`` to ``6_final.odb``, again except
``5_route_global.odb``, whose access point ids differ (see release 1.1).
