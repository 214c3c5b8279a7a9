r01: trial synthesis at 12 and 6 lanes
=======================================

The first synthesis of the full RTL (commit 3e18849) was run at both widths
that the requirements accept, with ``make synth`` (ORFS, flat, ABC area
script) and ``make synth LANES=6``. Both keep all six macros and all 22
clock-gate cells.

==============================  ===========  ===========
Figure                          12 lanes     6 lanes
==============================  ===========  ===========
Cells (Yosys, with buffers)     35,113       22,000
Flip-flops                      4,947        4,509
Area with macros (um2)          930,310      802,329
==============================  ===========  ===========

From ``build/flow/reports/synth_stat.txt`` at 12 lanes::

    35113  9.3E+05 cells
     4947 2.42E+05   sg13g2_dfrbpq_1
    Chip area for module '\chebba_pid': 930310.412400

At 12 lanes, 6,956 of the cells are buffers that ABC leaves. The floorplan
stage removes them and adds a tie cell for each tie load (5,803), which
leaves 33,952 standard cells before placement. Placement with repair gave
36,974 (r02b). At 6 lanes the same steps give about 21,000 before placement,
by the same ratio.

Choice of LANES
---------------

``LANES`` stays at 12. The planned size is about 31,000 placed cells. At 12
lanes the placed count is 36,974, about 6,000 over, and at 6 lanes it would
be about 22,000 to 23,000, about 8,500 under. Twelve is also the only width
that keeps the upstream pace of one six-layer track every 12 cycles; at 6
lanes a track takes 24 cycles.

About 5,800 of the placed cells at 12 lanes are tie cells, one per tied
reset pin of a flip-flop without a functional reset (every IHP flip-flop has
a reset pin). Sharing a tie cell among up to eight nearby loads would bring
the placed count near 32,000. That is open.

What was not checked here: the bench at 6 lanes runs only outside sign-off
(the bench does not override parameters); it passed 9 of 11 runs on a copy
of the RTL with the default changed, and the two that fail (workload and
latency) hold the 12-lane throughput and latency figures.
