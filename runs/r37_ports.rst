Run r37: port registers brought near the mean clock arrival by the ECO
======================================================================

Run r37 mends the one item on which r36 failed sign-off: port skew at
slow, 0.525 ns against 0.5 ns on 11 tracklet input registers. The RTL and
constraints are those of r36; the change is a step at the start of each
ECO round (``flow/scripts/eco.tcl``, commit c0a1449).

Cause
-----

Read on r36's final database with the flow's timing at slow (the flow's
figure is about 0.03 ns above sign-off's for these registers):

.. code-block:: text

    0.551 u_ingress.in_beat1_q[106]_reg  clock_repeater_net12663        clock_repeater12664 sg13g2_buf_8
    0.543 u_ingress.in_beat1_q[113]_reg  clknet_0_u_ingress.beat1_clk_clone9
    0.510 u_ingress.in_beat0_q[106]_reg  clock_repeater_net12662        clock_repeater12663 sg13g2_buf_8
    0.459 u_ingress.in_beat1_q[67]_reg   clknet_1_1__leaf_u_ingress.beat1_clk_clone8

The late registers hang on two clones of the ingress beat gates,
``u_beat1_gate.u_cell_clone9`` and ``u_beat0_gate.u_cell_clone12``, whose
clock pins sit on ``clknet_leaf_9_clk`` behind three delay buffers of the
tree (``delaybuf_132``, ``133`` and ``131``) and a leaf buffer. Each
``sg13g2_slgcp_1`` drives 12 registers through a 0.20 ns edge, so the first
ECO round's slow-edge step put an ``sg13g2_buf_8`` after it, and the path
from the leaf to the register pins took 0.5 ns: gate 0.30 ns, buffer 0.19
ns.

Mend
----

Each ECO round now measures the port registers on the previous round's
extracted wires before it changes any net. Where one comes over 0.4 ns
after the mean of all registers at slow, the clock pin at the top of its
run of buffers (here the gate clone's) moves up the ungated tree to the
nearest earlier net that brings it within 0.25 ns of the mean, within
150 um and 8 loads; both nets are routed again in the round. The step is
described in the design plan, section Clock tree.

From the flow log of the first round, on r36's ``5_route`` database (its
routing stage and earlier are r36's, byte for byte):

.. code-block:: text

    port register clock: u_ingress.u_beat0_gate.u_cell_clone12/CLK, 0.718 ns late, moved from clknet_leaf_9_clk to delaynet_132_clk, 0.523 ns earlier
    port register clock: u_ingress.u_beat0_gate.u_cell_clone11/CLK, 0.404 ns late, no earlier net within reach
    port register clock: u_ingress.u_beat1_gate.u_cell_clone9/CLK, 0.662 ns late, moved from clknet_leaf_9_clk to delaynet_132_clk, 0.523 ns earlier
    port register clock: u_ingress.u_beat1_gate.u_cell_clone8/CLK, 0.459 ns late, no earlier net within reach
    Port registers: 759, latest 0.718 ns after the mean of 2.714 ns, 2 clock pins moved up the tree

The second round found the latest port register 0.466 ns after the mean
(``u_beat1_gate.u_cell_clone8``'s, out of reach) and moved nothing.

Flow figures
------------

Built with ``make final THREADS=7`` in a build folder of its own, from
copies of r36's databases; the ECO rounds and the final stage ran again.
Setup at slow and hold at fast, the flow's own estimate:

==================================  ====================  ====================
Step                                r36                   r37
==================================  ====================  ====================
First ECO round, before             -0.127 / -0.064 ns    -0.127 / -0.064 ns
First ECO round, after              +0.058 / +0.023 ns    +0.051 / +0.023 ns
Final (after the second ECO round)  +0.058 / +0.047 ns    +0.051 / +0.047 ns
Router and antenna violations       0 and 0               0 and 0
Design area                         1,119,410 um2         1,119,653 um2
Standard cells (ties and spares)    37,766                37,785
==================================  ====================  ====================

The layout:

.. image:: img/r37_6_final.png

Sign-off
--------

``make signoff BUILD=<r37's folder> THREADS=12`` at commit c0a1449, with
``signoff/pending`` empty. The sign-off command gave SIGNOFF PASS:

.. code-block:: text

    PASS  clocks       10 of 10 items passed, 134 s
    PASS  slack        39 of 39 items passed, 57 s
    PASS  drc          3 of 3 items passed, 990 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=69.396 period_ns=7.5 setup_slack_ns=0.051069 hold_slack_ns=0.047033
             timed_endpoints=31165 exceptions=14 excepted_endpoints=5287 max_delays_ns=47.5
    SIGNOFF PASS chebba_pid: 30 passed; not applicable: frozen, rebuilt, levels, faults

Port skew, from its report:

.. code-block:: text

    pass port_skew/func/slow_1p08V_125C/clk 0.4468 ns (at most 0.5), u_ingress.in_beat1_q[67]_reg/CLK at 3.029, mean 2.582; 0 of 613 port registers over
    pass port_skew/func/typ_1p20V_25C/clk 0.26328 ns (at most 0.5)
    pass port_skew/func/fast_1p32V_m40C/clk 0.16008 ns (at most 0.5)
    pass port_skew/scan_shift/slow_1p08V_125C/clk 0.50308 ns (at most 1.2), u_buffer.rd_word_q[124]_reg/CLK

Every own script passed (summary of ``make signoff``): current_density,
current_density_tests, fingerprint_tests, spare_report, spare_tests,
handoff, stage_report, interface_report, reset_assertion_slow,
reset_assertion_typ, reset_assertion_fast, reset_proofs, scan_shift,
xcheck, register_fanout, clock_report, floorplan_check, region_density and
check_tests (68 passed, 0 failed). The reset assertion report at slow:

.. code-block:: text

    group          pins  timed  setup (ns) worst pin                      hold (ns) worst pin
    listed ports     34     34       0.328 res_data[6]                       1.732 res_data[1]
    table macros     22     22       0.556 u_prob_table.u_macro/A_ADDR[1]    2.290 u_prob_table.u_macro/A_REN
    config gates    170    170       0.690 u_threshold_gate.u_cell_clone15   2.931 gen_layer[4].u_gain_gate...
    PASS: the assertion of rst_n is timed and met at all 226 kept pins that it reaches

The interface report gives the tracklet inputs +0.459 ns setup
(``trk_in_valid``; r36 +0.462 ns) and +0.056 ns hold, ``trk_in_ready``
+0.575 ns and ``res_*`` +0.328 ns at slow. Power is 69.40 mW at typical
on the workload, clock 15.54 mW. The record's figures passed as they
stand, so ``runs/signoff.csv`` was not renewed.

Open
----

- The margin is small: 0.053 ns at slow on the registers of
  ``u_beat1_gate.u_cell_clone8`` and ``u_beat0_gate.u_cell_clone11``,
  whose earlier nets lie over 150 um away, so the step left them.
- A clean checkout of c0a1449, built from synthesis in an empty folder,
  has not yet been compared with this database; until it is, r37 rests on
  r36's databases up to routing, which were built at a6f5cd7 with the same
  stage scripts.
