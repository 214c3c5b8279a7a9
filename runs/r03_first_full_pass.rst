r03: first full pass to GDS and the first full sign-off run
===========================================================

The placed design was taken through register cloning, clock tree, global
and detailed routing, fill and GDS with the project's stages
(``flow/scripts/clone.tcl``, ``cts.tcl``, ``route.tcl``, ``eco.tcl``,
``finish.tcl``), and ``signoff run signoff/chebba_pid.toml`` was run in
full on the result (``-D flow=`` pointing at that run's build folder, 4
cores). This pass was meant to be dirty: its purpose is to show every class
of violation on the real design while RTL changes are still cheap.

Note that this run started from a placement made before scan stitching and
tie sharing joined the place stage (it has 5,916 tie cells and no chains),
and its stage scripts were an earlier state than the ones committed with
this record. Its figures show the classes of violation; they are not the
figures of the committed flow, whose full rerun is open.

Flow figures
------------

==============================  ================
Figure                          r03
==============================  ================
Clones (cloning step)           285 in 2 rounds
Setup WNS at global route       -0.175 ns (flow estimate)
Router violations               0
Antenna violations              0
Final utilization               61%
Standard cells (without fill)   about 38,900
==============================  ================

Sign-off run
------------

=============  =======  ==========================================================================================
Check          Verdict  Figure or cause
=============  =======  ==========================================================================================
lock, design   PASS
size           PASS     28,149 logic cells of the 62,000 that the locked limits plan
bench          PASS     11 runs on the RTL
coverage       PASS
mutants        PASS
placement      PASS
routing        PASS     0 router violations, no opens or shorts
antenna        PASS
grid, macros   PASS
lvs            PASS     every pin and port on its net
corners        PASS
parasitics     PASS
sdc            PASS
exceptions     PASS
structure      FAIL     scan_in unread and scan_out constant (no chains); 10,398 undriven scan data and enable pins
equiv, rtl     FAIL     registers differ, because the scan enable pins of the flip-flops are undriven
gatesim        FAIL     synthesized netlist passes every run; the final netlist fails every run (floating scan enables)
power, ir      ERROR    the workload fails on the final netlist, for the same reason
constrained    FAIL     10,398 unconstrained scan data and enable pins
slack          FAIL     setup -0.333 ns at slow, func: ac2_window_q[34] to th1_lcode_q[0], 18 of 5,563 endpoints
electrical     FAIL     87 pins over the slew limit (worst 3.39 ns against 2.51), 41 over the capacitance limit (433 fF against 300)
clocks         FAIL     clock pin slew 445 ps at typical against 150, 41 pins behind one clock gate (rd_packet_early_q)
crossings      FAIL     scan_shift: inputs with no budget in that mode (trk_in_*, evt_in) are taken as asynchronous and have no [[crossing]] entry
drc            PASS     the kit's deck, main and extra rules, no marker (47 minutes on 4 cores)
goals          PASS     the four bench figures within their limits
record         ERROR    runs/signoff.csv has no row yet
=============  =======  ==========================================================================================

Diagnosis and what follows
--------------------------

Most failures have one cause: the placement had no scan chains, so every
flip-flop's scan data and enable pins were left undriven. That fails
structure, equivalence, the final gate-level simulation, power and IR, and
the constrained check. The place stage now stitches eight chains, which
also drives every scan enable from ``scan_en`` (r02 and later), and the
X check and the scan shift simulation pass on that placement.

The remaining classes need work in the later stages:

* Setup at slow misses by 0.333 ns on the ``th1`` stage, from the late
  window sum to the late code compare, after routing. The stage had
  +0.257 ns at placement, so it is a wire effect across the logic column.
* Slew and capacitance: a few repair buffers drive up to 433 fF. Repair
  with the slow corner's limits after routing is open.
* Clock slew: one clock gate drives 41 flip-flops unbuffered. The tree
  must include the gated branches.
* Crossings in scan shift: the mission inputs have no budget in that mode.
  They need a ``[[crossing]]`` entry of their own for scan shift (the tester
  holds them), or a budget.
* The cloning step copies a clone's scan connection from its original, so
  clones are off the chains. Cloning must run before the chains are
  stitched, so that every clone is on a chain and the chains stay balanced.

.. image:: img/r03_6_final.png

r04: the committed stages from the stitched placement
-----------------------------------------------------

The stages after placement were then run from the stitched placement
(``make place`` to ``make final`` in a build folder of its own), and
``signoff run --only timing,layout`` was run on the result. Cloning made 286
clones in 2 rounds, and the register fanout script passes on the final
database (no register over 24 loads).

==========  ======  ==============  ==============
Mode        Corner  Setup (ns)      Hold (ns)
==========  ======  ==============  ==============
func        slow    -0.147          +0.044
func        typ     +2.28           -0.038
func        fast    +2.98           -0.083
scan_shift  slow    +25.8           +0.052
scan_shift  fast    +28.1           -0.083
==========  ======  ==============  ==============

Routing has 0 router markers and 0 antenna violations, 3,075,821 um of
wire, 40,305 standard cells without fill and 61.2% utilization. Power on
the workload is 87.6 mW and the static IR drop 0.09%. Placement, antenna,
grid, parasitics, corners, macros, routing, sdc and exceptions pass; power,
IR and constrained pass too. Slack, electrical and clock port skew remain,
as listed in ``signoff/pending``. DRC, LVS, equivalence and gate-level
simulation were not run on r04. The last edits of ``flow/scripts/eco.tcl``
are not part of this record.

Pins over the electrical limits in r04
--------------------------------------

r04 left two kinds of pin over the slew and capacitance limits: an
``sg13g2_buf_1`` driving 442 fF over 400 um, and a delay cell at an input
port. The ECO stage has since sized up, or buffered at the driver, every
net whose edge exceeds 1.2 ns at the nominal extraction. Its effect on
r04's database is given in ``runs/r05_committed_flow.rst``.
