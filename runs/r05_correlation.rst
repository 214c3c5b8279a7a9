r05: correlation of the pre-route estimate with extraction
==========================================================

In run r05b the flow read +0.191 ns after its second ECO round, and
sign-off read -0.138 ns. The post-route part of that gap is closed by the
corner scaling of extracted capacitance (x1.12 at slow, x0.88 at fast) that
every stage now applies. This record measures the rest: how far the
estimate at global route, which decides the repair before detailed routing,
lies from the extracted result, and how the layer values of the flow's
pre-route estimate were set from it.

Comparison
----------

All figures are setup slack at the slow corner in the func mode
(``constraints/chebba_pid_func.sdc`` with the clock tree built), on r05b's
databases at commit 15f05d5. The 100 endpoints are the worst at sign-off.

=================  ================================================================
Column             Database and parasitics
=================  ================================================================
signoff            ``6_final.odb``, ``6_final.spef`` scaled per corner (equals sign-off)
nominal            ``6_final.odb``, ``6_final.spef`` unscaled in both corners (r05b's view)
routed             ``5_route.odb``, ``5_route.spef`` scaled per corner
global_platform    ``5_route_global.odb``, global route, the platform's ``setRC.tcl``
global_flow        ``5_route_global.odb``, global route, ``set_corner_rc``
=================  ================================================================

The ECO rounds resized cells and added buffers, so the final database is
not the one that global route saw. The routed database ``5_route.odb`` is
the closest pair to ``5_route_global.odb``. It differs only by the
antenna diodes added after detailed routing, and the error columns compare
global route with it. The guides in ``5_route.guide`` were written before
the repair at global route and do not match the repaired netlist
(``GRT-0234 Cannot find net``), and ``read_guides`` allows no estimate
(``GRT-0008``). The comparison therefore routes ``5_route_global.odb``
globally again with the route stage's layers and adjustments.

The design-wide figures from the tool:

=================  ==========  =========
Column             WNS (ns)    TNS (ns)
=================  ==========  =========
signoff            -0.138      -0.344
nominal            +0.191      0.000
routed             -1.259      -27.180
global_platform    -0.180      -0.830
global_flow        -0.749      -20.877
=================  ==========  =========

Where the estimate is off
-------------------------

The error of global route (estimate minus routed) had a mean of -0.010 ns
with ``set_corner_rc`` as committed in 29af401, but a deviation of 0.355 ns,
from -0.702 to +0.862 ns. Only 40 of the 100 endpoints were within 0.1 ns.
The platform's values read 0.380 ns optimistic on average, because they
leave out the corner scaling of capacitance and take 2 ohm for a cut
instead of the LEF's 20.

The nets of the ten worst routed paths (the script's net table, written to
its work folder) show three causes:

* Metal5 capacitance. The platform gives Metal5 0.086 fF/um, half of
  Metal4's 0.166, but in this kit Metal5 is a thin layer like Metal4. Nets
  routed mostly on Metal5 were extracted at twice their estimate, for
  example ``net12178`` (381 um, all Metal5) at 91.0 fF against 37.8 fF,
  ``net10023`` at 315 fF against 176 fF and ``ac2_late[0]`` at 189 fF
  against 90 fF. This made global route optimistic by up to 0.86 ns on the
  ``rd_part_q`` clones and by 0.51 ns on ``th1_lcode_q[1]``.
* Detours in global route. Global route's wires were 1.26 times the
  routed length on these nets, and some far more: ``_02408_`` 2426 um
  against 1115 um, ``net6783`` 3082 um against 2000 um. Their estimate
  exceeds the extraction (394 fF against 250 fF), and the short nets of
  one gcell read 2 to 4 fF where 1 to 2 fF were extracted.
* Cut resistance. Global route counts a full stack of cuts at every pin,
  so with 20 ohm a cut its resistance is 1.74 times the extracted one
  (0.99 times with the platform's 2 ohm). This costs little delay beside
  the capacitance, and the cuts keep the LEF's value as at sign-off.

Coupling makes up 46% of the extracted capacitance of these nets.
Estimate and extraction agree on the layers used, to within the detours.

Calibration
-----------

Trial values were applied with ``set_layer_rc`` on the same global route
and timed on the same 100 endpoints. Capacitance is given before the
corner scale, in fF/um.

===============================  ========================  ========  ==========  ============
Metal2 to Metal4 / Metal5        Cut resistance (ohm)      Mean      Deviation   Worst (ns)
===============================  ========================  ========  ==========  ============
platform / 0.086 (committed)     20                        -0.010    0.355       -0.749
platform / 0.166                 20                        -0.342    0.306       -1.719
0.9 x platform / 0.166           20                        -0.061    0.271       -1.386
0.9 x platform / 0.166           10                        -0.029    0.258       -1.315
0.8 x platform / 0.166           20                        +0.220    0.290       -1.066
0.9 x platform / 0.150           20                        +0.006    0.267       -1.193
===============================  ========================  ========  ==========  ============

The value chosen for ``set_corner_rc`` is the third row: Metal5 takes
Metal4's capacitance (0.166 fF/um), Metal2 to Metal4 take 0.9 of the
platform's (0.152, 0.165 and 0.149 fF/um), resistances and cuts are
unchanged. It is the closest to the extraction on the worst 20 endpoints
(mean -0.086 ns) while keeping the LEF's cut resistance. The placement
estimate (``set_wire_rc``) is left as it was. On the same endpoints it read
+0.329 ns optimistic on average (deviation 0.381), and 1.1 times its
capacitance would have brought the mean to +0.041 ns but left the worst 20
endpoints at +0.519 ns, so a change there needs a run of its own.

Result
------

The worst 20 endpoints at sign-off, with global route before and after the
calibration (slack in ns, routed as the reference):

====  =============================================  ========  ======  ========  ======  ======
Rank  Endpoint                                       Sign-off  Routed  Platform  Before  After
====  =============================================  ========  ======  ========  ======  ======
1     ``u_cluster.cl2_max_q[11]_reg/D``              -0.138    -0.232  0.190     -0.180  -0.348
2     ``u_buffer.wr_stage_valid_q_reg_clone7/D``     -0.079    -0.334  -0.151    -0.643  -0.215
3     ``u_cluster.cl2_max_q[12]_reg/D``              -0.079    -0.204  -0.099    -0.514  -0.411
4     ``u_cluster.th1_lcode_q[0]_reg/D``             -0.048    -0.940  -0.180    -0.746  -1.166
5     ``u_accumulator.ac1_sum_q[36]_reg/D``          0.025     0.024   0.463     0.065   -0.114
6     ``u_buffer.wr_stage_valid_q_reg_clone4/D``     0.026     -0.227  -0.035    -0.531  -0.095
7     ``u_buffer.wr_stage_valid_q_reg_clone3/D``     0.030     -0.224  -0.032    -0.527  -0.091
8     ``u_cluster.cl2_max_q[6]_reg/D``               0.034     -0.060  0.182     -0.201  -0.284
9     ``u_cluster.cl2_max_q[2]_reg/D``               0.045     -0.133  0.075     -0.323  -0.258
10    ``u_cluster.cl2_max_q[5]_reg/D``               0.049     -0.047  0.025     -0.376  -0.306
11    ``u_cluster.th1_lcode_q[1]_reg/D``             0.054     -1.259  -0.166    -0.749  -1.386
12    ``u_cluster.cl2_max_q[1]_reg/D``               0.070     -0.023  0.119     -0.275  -0.206
13    ``u_cluster.cl2_max_q[4]_reg/D``               0.081     -0.014  0.123     -0.268  -0.207
14    ``u_combiner.u_prob_table.u_macro/A_ADDR[4]``  0.096     0.486   0.350     -0.035  -0.072
15    ``u_buffer.wr_stage_valid_q_reg_clone14/D``    0.100     -0.131  0.022     -0.454  -0.012
16    ``u_combiner.u_prob_table.u_macro/A_ADDR[6]``  0.112     0.491   0.185     -0.207  -0.131
17    ``u_buffer.wr_stage_valid_q_reg_clone15/D``    0.114     -0.118  0.053     -0.424  -0.004
18    ``u_buffer.wr_stage_valid_q_reg/D``            0.115     -0.117  0.053     -0.423  -0.004
19    ``u_cluster.cl2_max_q[9]_reg/D``               0.117     -0.199  0.002     -0.405  -0.304
20    ``u_buffer.rd_layer_q[1]_reg_clone9/D``        0.117     0.150   0.246     0.172   0.182
====  =============================================  ========  ======  ========  ======  ======

===============================  ==================  ==================
Global route minus routed        Before              After
===============================  ==================  ==================
Mean (ns)                        -0.010              -0.061
Deviation (ns)                   0.355               0.271
Range (ns)                       -0.702 to +0.862    -0.745 to +0.438
Within 0.1 ns                    40 of 100           16 of 100
Within 0.2 ns                    53 of 100           56 of 100
Optimistic by more than 0.3 ns   16                  9
Worst 20 routed, mean (ns)       +0.258              -0.086
WNS at global route (ns)         -0.749              -1.386
===============================  ==================  ==================

The estimate is now pessimistic on average by 0.06 ns and no endpoint reads
more than 0.44 ns optimistic, against 0.86 ns before. The aim of 0.1 ns on
every endpoint is not reached. Layer values shift all nets of a layer
alike, and the residual deviation of 0.27 ns comes from nets that global
route detours (``_02408_`` on the ``th1`` paths, the long nets to the
``u_prob_table`` address pins), so within 0.1 ns fell from 40 to 16 while
the spread and the optimistic tail shrank. Nine endpoints still read over
0.3 ns optimistic at global route, so the repair at global route needs a
setup margin of 0.3 ns to cover 91 of the 100, and 0.45 ns to cover all.

Rebuilding the table
--------------------

``scripts/correlation.tcl`` rebuilds both tables from any routed build. It
runs each database in a session of its own and stops with ``cannot run``
when an input is missing:

.. code-block:: sh

   CHEBBA_FLOW=build/flow CHEBBA_CORRELATION_CSV=runs/r05_correlation.csv \
     openroad -exit -no_init scripts/correlation.tcl

==================================  ================================================  ======================
Variable                            Meaning                                           Default
==================================  ================================================  ======================
``CHEBBA_FLOW``                     flow folder with the routed and final databases   ``build/flow``
``CHEBBA_CORRELATION_DIR``          work folder for the sessions' logs and SPEFs      ``correlation`` in it
``CHEBBA_CORRELATION_CSV``          endpoint table                                    in the work folder
``CHEBBA_CORRELATION_NETS``         net table of the worst paths                      in the work folder
``CHEBBA_CORRELATION_ENDPOINTS``    endpoints, the worst at sign-off                  100
``CHEBBA_CORRELATION_PATHS``        worst routed paths in the net table               10
``THREADS``                         threads of each session                           3
==================================  ================================================  ======================

``runs/r05_correlation.csv`` holds all 100 endpoints and was generated by
that command on r05b's databases with the calibrated values, so its
``global_flow`` column is the after column here. A run takes about six
minutes at 3 threads, most of it in global route.

Open
----

* The values were fitted and checked on the same r05b data. The next full
  run must be correlated again with the script before the margin is
  lowered.
* The fast corner and hold were not correlated.
* The placement estimate (``set_wire_rc``) was not changed.
* No flow stage was run with the new values. The route stage will read
  about 0.6 ns less slack at global route than r05b did on the same
  database, and repair more before detailed routing.

Later use of these figures
--------------------------

The route stage buffers an SRAM signal pin beside the macro when its
estimate at global route exceeds a fraction of its Liberty limit (0.595 ns
and 64 fF at slow). The fractions come from r05b, global route against
sign-off. Input edges grew by up to 1.52 times (``u_bank0_high/A_WEN``,
0.560 to 0.854 ns), and the fast corner is up to 8% tighter against its
own limit, so inputs take 0.6. Output loads grew by up to 1.27 times
(``A_DOUT[54]``, 47 to 58 fF), so outputs take 0.75.

The placement estimate was later given 1.1 times the platform's signal
wire capacitance, which brought its mean error on the same endpoints from
0.33 ns optimistic to 0.04 ns.
