Run r36: the reset's assertion timed in step with clk
=====================================================

Run r36 lays out the design with the mission constraints that give
``rst_n`` an input budget of 1.0 ns and time its assertion through the
synchronizer and the reset tree to the pins whose values outlive the reset
(commit b9342c6; the stage scripts and constraints are those of a6f5cd7,
which changed only the sign-off configuration's wording). The RTL is
unchanged. Before, ``rst_n`` had no budget, the timer left the flip-flops'
clear arcs out, and its one-period bound stopped at the reset pins, so a
reset asserted between edges could reach the table macros' enables and
address select, and ``trk_in_ready``, ``res_valid`` and ``res_data``,
inside a setup window.

The check that fails before the mend
------------------------------------

``scripts/reset_assertion.tcl`` on r36's final database at slow, with the
mission constraints of d831c7a (before the mend):

.. code-block:: text

    clear arcs traced by the timer: 0
    group          pins  timed  setup (ns) ...
    listed ports     34      0           -
    table macros     22      0           -
    config gates    170      0           -
    FAIL: 452 kept pins have no constrained path from rst_n:

The same on d831c7a's own placed database failed alike. With the
committed constraints it passes on r36 (below).

Placement trials
----------------

Two placements of the same synthesis, differing only in the budget, in
build folders of their own (7 threads):

=====================  ==================  ==================
Figure                 budget 1.5 ns       budget 1.0 ns
=====================  ==================  ==================
Worst setup, place     -0.423 ns           -0.147 ns
TNS                    -10.699 ns          -0.209 ns
Worst path             rst_n to res_data   u_buffer.rd_pointer_q[0] to rd_slot_config_q
rst_n to res_data      -0.423 ns           -0.018 ns
=====================  ==================  ==================

The assertion runs from the ``rst_n`` pin on the north edge to the
synchronizer at (1310, 855) um, down a 710 um wire to the result registers
and out of the south edge: 2.45 ns of path at placement, against 2.53 ns
that a 1.0 ns budget leaves beside the result's 3.75 ns output budget.
The budget is 1.0 ns. The 1.0 ns placement is byte-identical to r36's.

Two earlier trials taught the constraints: timing every pin that the
assertion reaches gave -4.6 ns on pipeline registers behind long logic,
which is why those paths are cut; and with the cut computed once, the
register clones made later in the place stage were timed from
``test_mode`` (-2.85 ns), which is why the flow cuts ``test_mode``'s paths
through the clear arcs and the place stage reads the constraints again
after cloning.

Flow figures
------------

Setup at slow and hold at fast, the flow's own estimate at each stage:

==================================  ===================
Step                                r36
==================================  ===================
Placement, after repair             -0.147 ns (TNS -0.209)
Clock tree stage                    -0.238 / -0.041 ns (setup worst rst_n to res_data[23])
Global route, before repair         -3.375 / -0.047 ns
Global route, after repair          -0.270 / +0.048 ns
First ECO round, before             -0.127 / -0.064 ns
Final (after the second ECO round)  +0.058 / +0.047 ns
Router and antenna violations       0 and 0
Design area                         1,119,410 um2 (58%)
Instances                           107,419 (69,647 fill, 807 ties, 1,280 spares, 35,685 others)
==================================  ===================

The layout:

.. image:: img/r36_6_final.png

Sign-off record
---------------

The constraints move the figures that the record keeps for exceptions:
``signoff run --record --only exceptions,constrained,placement,routing`` on
r36's final database renewed ``runs/signoff.csv`` (exceptions 12 to 14,
excepted endpoints 1,320 to 5,287, timed endpoints 31,046 to 31,165, cell
area 683,944 to 690,434 um2, wire length 2,795,190 to 2,829,150 um); its
four checks passed. The other recorded figures were left as release 1.2's.

Sign-off
--------

``make signoff THREADS=12`` on r36's databases (commit a6f5cd7 with the
renewed record). The sign-off command gave SIGNOFF FAIL with 29 checks
passed and one failed:

.. code-block:: text

    FAIL  clocks       9 of 10 items passed
          fail port_skew/func/slow_1p08V_125C/clk: 0.52495 ns (at most 0.5),
          u_ingress.in_beat1_q[106]_reg/CLK at 3.109, mean 2.584; 11 of 613 port registers over
    PASS  slack        39 of 39 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  record       19 of 19 items passed
    figures: setup_slack_ns=0.058321 hold_slack_ns=0.046656 power_mw=69.396
             exceptions=14 excepted_endpoints=5287 timed_endpoints=31165

The miss is on tracklet input registers, not on the reset: the clock tree
stage left the port registers at most 0.370 ns after the mean, and the
routed clock wires added the rest (release 1.1 had 0.394 ns). It stands in
``signoff/pending``. A second run of the sign-off command on the same
databases, with that row listed (``signoff run signoff/chebba_pid.toml``,
14 jobs), gave ``SIGNOFF OPEN chebba_pid (not signed off): 29 passed; open:
clocks`` with record 19 of 19. Every own script passed in ``make signoff``,
the summary:

.. code-block:: text

    FAIL  signoff
    PASS  current_density, current_density_tests, fingerprint_tests,
          spare_report, spare_tests, handoff, stage_report, interface_report
    PASS  reset_assertion_slow, reset_assertion_typ, reset_assertion_fast
    PASS  reset_proofs, scan_shift, xcheck, register_fanout, clock_report,
          floorplan_check, region_density, check_tests (68 passed, 0 failed)

The reset assertion report at slow (``reports/6_final_reset_slow.rpt``):

.. code-block:: text

    group          pins  timed  setup (ns) worst pin                     hold (ns) worst pin
    listed ports     34     34       0.319 res_data[6]                      1.740 res_data[1]
    table macros     22     22       0.545 u_prob_table.u_macro/A_ADDR[1]   2.301 u_prob_table.u_macro/A_REN
    config gates    170    170       0.688 u_threshold_gate.u_cell_clone15  2.942 gen_layer[4].u_gain_gate...
    other macros    300      0
    stage gates     433      0
    registers      1123      0
    table macro inputs: 22 of 180 reached (the others are tied or driven by registers without a clear)
    PASS: the assertion of rst_n is timed and met at all 226 kept pins that it reaches

At typical the kept pins have +1.110 ns setup and +1.093 ns hold, at fast
+1.579 and +0.711 ns. The interface report gives ``res_*`` +0.319 ns at
slow (``res_data[6]``, the reset's path) and ``trk_in_ready`` +0.568 ns.
``scripts/reset_proofs.sh`` proved all 10 reset values and the
synchronizer's property. The check tests' routed reset cases (three
corners, garbled and scaled SPEF) passed.

Open
----

- The port skew miss above, to be mended by moving those registers to
  earlier clock nets in the clock tree stage or by an ECO, then signed off
  again.
- The cut of the assertion's paths to registers without a clear rests on
  reasoning and on the bench's resets in mid-traffic on the RTL: no
  gate-level simulation with timing shows what such a register takes at
  the first edge after the assertion.
