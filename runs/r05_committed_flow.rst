r05: the committed flow from a clean clone, with clock tree and ECO rework
=========================================================================

Both runs were made in a clean clone of the repository with ``build/`` as
a link to an empty folder, at 8 threads, by ``make place`` and then
``make signoff``. Synthesis, floorplan and placement ran once, at commit
e0307b8; their database is bit for bit the one of run r04 (same md5 of
``3_place.odb``), and no later commit changed their inputs, so the stamps
kept them. The stages from the clock tree on ran again at each commit
named below.

r05a: clock tree without the long-wire repair (commit 0659044)
--------------------------------------------------------------

Commit 79fd68b took three changes into the flow, each from a trial on run
r04's database:

* The clock tree stage no longer ran ``repair_clock_nets -max_wire_length
  300`` after the tree. In a trial on r04's placement (the stage's steps run
  one by one, arrivals at slow with placement parasitics), the registers'
  clock arrivals spread from 2.34 to 3.07 ns after the tree and from 2.33
  to 3.62 ns after that repair, which put ``sg13g2_buf_2`` cells on leaf
  nets of up to 411 fF. In r04 one of them gave a 1.29 ns clock edge, and
  the launching register of r04's failing setup path was 0.7 ns late
  behind such buffers.
* A macro clocked early is driven by a buffer of its own at the tap, with
  a repeater every 300 um, instead of its clock pin being moved onto the
  trunk net.
* The ECO stage sizes up, or buffers at the driver, every net whose edge
  exceeds 1.2 ns at the nominal extraction. On r04's ECO database this took
  the flow's count from 3 slew and 1 capacitance violations to none, and
  setup from -0.080 to +0.062 ns in the flow's view.

==================================  ========================================
Step                                r05a (flow's own figures, slow corner)
==================================  ========================================
Clones                              286 in 2 rounds
After the tree, before repair       setup -4.455 ns, hold -0.793 ns
End of the clock tree stage         setup +0.007 ns, hold +0.028 ns
Global route, after repair          setup +0.016 ns, hold +0.030 ns, no overflow
Detailed route, extracted           setup -0.882 ns, hold -0.133 ns; 0 router violations
ECO round 1                         setup -0.048 ns, hold -1.076 ns, 1 slew pin
==================================  ========================================

Without the long-wire repair the routed tree had 120 clock pins with edges
over 0.25 ns at slow (worst 0.85 ns): the branches of the gated trees run
up to 600 um between levels, with several next-level buffers on one net.
The ECO's clock-edge step, with its limit of 0.12 ns, then buffered 82 leaf
nets, and once routed those buffers made registers up to 0.77 ns late
(ingress registers 0.78 ns from the mean, against the port skew limit of
0.5 ns). The worst hold path, ``cfg_gain_q[44]`` to ``rd_packet_early_q[78]``,
missed by 1.076 ns because its capturing register sat behind a 0.84 ns
clock edge. The second ECO round was stopped, and the run went no further.

The routed database's worst setup path, ``ac2_window_q[34]`` to
``th1_lcode_q[1]`` (-0.882 ns), is r03's ``th1`` path again: a
``sg13g2_sdfrbpq_1`` driving 149 fF, an ``sg13g2_inv_2`` driving 427 fF and
five repair buffers across about a millimetre. Sizing in ECO round 1 took
it to -0.048 ns.

The congestion map of the global route (``img/r05a_congestion.png``)
shows no overflow; usage is highest at the mouths of the lane channels
between the macro rows, as the review expected, and the logic column east
of the channels stays below it.

.. image:: img/r05a_congestion.png

r05b: long-wire repair without the smallest buffers, two ECO rounds (commit 15f05d5)
------------------------------------------------------------------------------------

Commit 15f05d5 put the long-wire repair of the clock back, with
``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred while it runs, and raised the
ECO's clock-edge limit to 0.18 ns. Commit 9afb17d had split the ECO into
two rounds, each a stage of its own (``5_eco`` from ``5_route``, ``5_eco2``
from ``5_eco``), since a round's repairs see no wires on the nets that
they make.

==================================  ========================================
Step                                r05b (flow's own figures, slow corner)
==================================  ========================================
Clones                              286 in 2 rounds (the table in ``clones.csv`` is unchanged)
After the tree, before repair       setup -4.455 ns, hold -0.793 ns
End of the clock tree stage         setup +0.005 ns, hold +0.027 ns
Clock arrival at the sinks          slow 1.977 to 3.588 ns (mean 2.782), fast 0.822 to 1.547 ns
Global route, after repair          setup +0.013 ns, hold +0.031 ns, no overflow
Detailed route, extracted           setup -0.729 ns, hold -0.175 ns; 0 router violations
ECO round 1                         9 clock leaves and 4 scan inputs buffered, 36 drivers sized up and 32 buffered for slow edges; setup -0.087 ns, hold -0.044 ns
ECO round 2                         93 nets rerouted; setup +0.191 ns, hold +0.086 ns, 1 slew pin
Final                               0 router markers, 0 antenna violations, 61% utilization
==================================  ========================================

Sign-off on the final database (``make signoff``, ``signoff run`` at 8
threads):

=============  =======  ==========================================================================================
Check          Verdict  Figure or cause
=============  =======  ==========================================================================================
design, size   PASS     28,149 logic cells (synthesis 35,107 with buffers); 40,190 placed standard cells
bench          PASS     track 12 cycles, latency 17, pass-through 2, configuration stall 11
coverage       PASS
mutants        PASS
gatesim        PASS     every bench run on the final netlist
equiv, rtl     PASS     compared with scan_en = 0 and test_mode = 0
structure      PASS
crossings      PASS     the mission inputs listed as static in scan shift (447 crossings)
placement      PASS
macros, grid   PASS
routing        PASS     0 violations, 3,066,706 um of wire, 298,543 vias
antenna        PASS
drc            PASS     the kit's deck, 2,049 s at 8 threads
lvs            PASS
power, ir      PASS     87.07 mW on the workload at typical; static drop 0.087% (1.04 mV)
corners        PASS
parasitics     PASS
sdc            PASS
constrained    PASS
exceptions     PASS
goals          PASS
slack          OPEN     setup -0.138 ns at slow, func (``cl1_sum_q[28]`` to ``cl2_max_q[11]``, 4 endpoints, TNS -0.345 ns); hold met everywhere, worst +0.070 ns at fast
clocks         OPEN     port skew in scan_shift 1.217 ns against 1.2 (nine gain registers, latest at 3.948 ns against a mean of 2.731 ns); func port skew passes; clock-pin slew 141.8 ps at typical against 150
electrical     OPEN     ``u_bank0_high/A_WEN`` edge 0.854 ns at slow against the macro's 0.595 ns (and at typical and fast); ``u_bank0_low/A_DOUT[8]`` drives 68.8 fF against 64 fF
record         OPEN     ``runs/signoff.csv`` had no row
=============  =======  ==========================================================================================

The verdict was SIGNOFF OPEN: 25 checks passed, the four above are open
and listed in ``signoff/pending``; lock, frozen, rebuilt, levels and faults
had nothing to judge in the clone (lock compares with the locked limits,
which CI checks). Setup and hold by mode and corner:

==========  ======  ==============  ==============
Mode        Corner  Setup (ns)      Hold (ns)
==========  ======  ==============  ==============
func        slow    -0.138          +0.239
func        typ     +2.420          +0.136
func        fast    +3.039          +0.070
scan_shift  slow    +25.738         +0.239
scan_shift  typ     +27.202         +0.163
scan_shift  fast    +28.038         +0.076
==========  ======  ==============  ==============

The project's own scripts in the same ``make signoff``:

==================  =======  =====================================================================================
Script              Verdict  Figure or cause
==================  =======  =====================================================================================
hand-off views      PASS     GDS, LEF, netlists, Liberty at slow and fast, SPEF at slow and fast, SDC of both modes
stage report        PASS     every stage has endpoints; at slow with the flow's nominal extraction the worst stages are ``cb`` -0.101 ns, ``rd`` -0.034 ns and ``th1`` -0.023 ns, and ``cl2`` +0.043 ns
scan shift          FAIL     the 286 clones are on no chain: each shifts from the one before it, and the first from its original, while the simulation accepts an off-chain flip-flop only as a clone that takes its original's scan data; no chain was shifted
X check             PASS     ``trk_in_ready`` and ``res_valid`` known after reset, ``res_data`` 0 until the first result
register fanout     FAIL     ``rd_step_q_reg_clone4`` has 26 loads against 24; every other register 24 at most
clock report        PASS     flip-flops at slow 2.222 to 3.949 ns (mean 2.731), at fast 1.001 to 1.806 ns; macros at slow 1.912 to 2.793 ns
region density      PASS     lane channels 60.2% (north) and 57.1% (south), logic column 43.4 to 49.4%, west strip 47.7%
check tests         PASS     42 bad-input and good-input cases of the own scripts, at placement, clock tree and routed stages
==================  =======  =====================================================================================

``runs/signoff.csv`` was then written from r05b's database by ``signoff run
signoff/chebba_pid.toml --record`` with every check but DRC (``--only``, 4
threads): the same verdicts as above, and 17 figures recorded, among them
setup -0.138 ns, hold +0.070 ns, 87.07 mW and 35,107 synthesized cells.
That run failed only its ``record`` item, because the pending row for the
missing file still stood; the row is now removed. The file is generated by
the sign-off command and is not edited by hand.

The ``make signoff`` summary of this run printed PASS for the sign-off
command, because the step judged it by exit status, and SIGNOFF OPEN exits
0. The target now takes the verdict from the command's last line, and only
SIGNOFF PASS counts as a pass.

.. image:: img/r05b_6_final.png

What r05b leaves open, and why
------------------------------

* Setup at slow misses by 0.138 ns on 4 endpoints of the ``cl2`` stage
  (``cl1_sum_q[28]`` to ``cl2_max_q[11]``). The second ECO round saw
  +0.191 ns with its margin of 0.3 ns on the nominal extraction, so sign-off's
  maximum RC and derates cost this path 0.33 ns.
* Two macro pins break their own Liberty limits, which lie far below the
  library's: the write enable of ``u_bank0_high`` has a 0.854 ns edge at
  slow against 0.595 ns, and output bit 8 of ``u_bank0_low`` drives
  68.8 fF against 64 fF. The ECO's edge limit of 1.2 ns was written for the
  standard cells, and a macro output was never buffered.
* Port skew in scan shift is 1.217 ns against 1.2 ns: nine gain registers
  behind the gated trees reach 3.948 ns against the mean of 2.731 ns. The
  tree builder stops splitting a gated net at eight children, so the last
  level of the gain trees (whose 240 registers spread over about 1,340 x
  660 um) has nets of about 335 x 165 um, and the long-wire repair's
  buffers make those branches late. In mission mode the port registers
  pass.
* The scan shift simulation stops before shifting, because the 286 clones
  are on no chain. Cloning runs in the clock tree stage, after the chains
  were stitched at placement, and each clone shifts from the one before it.
  The chains themselves are unchanged (eight of 618 to 619 flip-flops).
  Cloning has to move ahead of stitching, so that the clones join the
  chains; that changes the placement stage and needs a full run.
* One clone, ``rd_step_q_reg_clone4``, has 26 loads after routing against
  the limit of 24; the cloning step splits loads into groups of 22 and the
  repair steps after it added loads.

Time on 8 threads, from the files' times: clock tree 5 minutes, routing 73
minutes, ECO rounds 24 and 20 minutes, finishing 2 minutes, and the
sign-off command about 35 minutes, most of it in DRC (2,049 s, beside the
other checks).

r05c: a trial third ECO round on r05b's database (not in the flow)
-------------------------------------------------------------------

A copy of ``eco.tcl`` with three changes ran once more on r05b's
``5_eco2`` database in a scratch folder, followed by ``finish.tcl`` and
``signoff run --only slack,clocks,electrical``. That copy is not in the
repository, and the committed flow does not contain its changes:

* loads on macro input pins held to an edge of 0.4 ns,
* a buffer at the macro pin on every macro output net spanning over 200 um
  (78 nets),
* the ECO's setup margin raised from 0.3 to 0.4 ns.

Setup at slow went from -0.138 to -0.088 ns (2 endpoints, ``cl2``), the
capacitance on ``A_DOUT[8]`` came within its limit, and the edge at
``u_bank0_high/A_WEN`` went only from 0.854 to 0.785 ns: the buffer stood
at the driver, while the slow part is the long wire to the macro, so that
net needs its buffer at the macro pin. Port skew is unchanged, since the
round does not touch the clock.

Next steps that these runs point to: clone before stitching (place stage),
so that the clones join the chains; a gated-tree build that splits the
spread gain trees further, or taps for their late leaves, for the port
skew in scan shift; macro-pin limits in the ECO with the buffer at the
macro; and a setup margin at global route that covers the 0.7 to 0.9 ns
that detailed routing took from setup in r05a and r05b.

Settings that rest on r05a and r05b
-----------------------------------

Register cloning first kept room for 4 antenna diodes in every group, the
most that the antenna repair put into the tree of one clone in r05b
(``rd_step_q_reg_clone4``, 22 loads at the clock tree stage and 26 after
routing). The room has since followed the span of the loads
(``runs/r08_closure.rst`` and ``runs/r15_release.rst``).

The ECO's clock-edge step mends only edges over 0.18 ns at slow, because
with 0.12 ns it buffered the 82 leaf nets of r05a above.

The ECO's late clocks were first a chain of three buffers, about 0.3 ns at
slow. On r05b's routed database such chains moved 113 registers and took
setup from -1.259 to -0.962 ns (TNS -37.9 to -16.7 ns) before any sizing.
In r07a routing left the read registers at -0.401 ns, more than three
buffers give, because the clock of ``u_bank0_high`` came through a tree
net routed round the middle SRAM pair (``runs/r07_closure.rst``). A chain
now has one ``sg13g2_buf_2`` (taken as 0.1 ns at slow) for every 0.1 ns
that the register lacks against a margin of 0.1 ns, three at least, and
leaves at least 0.7 ns of slack at the register's output. Registers on one
leaf net share a chain as long as the longest need and the shortest room
allow, and a register gets one chain at most. Registers on port paths get
none, because mission mode holds them within 0.5 ns of the mean clock
arrival; scan shift allows 1.2 ns, and hold repair follows.
