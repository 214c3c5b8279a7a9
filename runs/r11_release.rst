Runs r11 and r12: make signoff of commit 6888069
================================================

Runs r11 and r12 are two clean clones of commit 6888069, each built by
``make signoff`` at 8 threads from synthesis in an empty build folder.
They ran side by side, started a minute apart, so for the hour of detailed
routing the two asked for 16 threads on the machine's 15 cores. The stage
inputs of 6888069 are those of commit bb6d0bd, which run r10 built.

Both runs gave SIGNOFF FAIL, with 28 checks passing and only ``record``
failing, on a figure that follows the routing of antenna diodes::

    r11  FAIL  record       18 of 19 items passed, 0 s
                 fail excepted_endpoints: 1389, recorded as 1415 (within 0.02)
    r12  FAIL  record       18 of 19 items passed, 0 s
                 fail excepted_endpoints: 1397, recorded as 1415 (within 0.02)

Every own script passed in both runs: hand-off views, stage report,
interface report, scan shift simulation, X check, register fanout, clock
report, floorplan check, region density and the 49 check tests.

Stages
------

The placed DEF of both runs is byte for byte run r10's, and the clock tree
stage moved the same 36 clock pins off macro-stack crossings. The route
stage parted in its first setup repair at global route. Up to that
repair the two logs agree line for line (-1.609 ns setup and -0.098 ns
hold at the first global route). Then r11 took 324 iterations, inserted 22
buffers and resized 44 cells, and r12 took 318 iterations, inserted 16
buffers and resized 38 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
     - r12
   * - Setup after the repair at global route (ns)
     - +0.013
     - -0.008
     - +0.026
   * - Setup, hold extracted before the ECO (ns)
     - +0.052, +0.015
     - +0.002, -0.004
     - +0.050, +0.014
   * - Setup at slow, sign-off (ns)
     - +0.1041
     - +0.1081
     - +0.1147
   * - Hold at fast, sign-off (ns)
     - +0.0518
     - +0.0505
     - +0.0417
   * - Port skew, mission mode at slow (ns)
     - 0.398
     - 0.398
     - 0.363
   * - Port skew, scan shift at slow (ns)
     - 0.412
     - 0.398
     - 0.399
   * - Clock-pin slew at typical (ps)
     - 72.9
     - 78.0
     - 80.9
   * - Power at typical (mW)
     - 88.25
     - 88.17
     - 88.10
   * - Static drop on VDD, VSS (%)
     - 0.083, 0.076
     - 0.083, 0.075
     - 0.135, 0.075
   * - Placed cells, of them antenna diodes
     - 38,903, 325
     - 38,891, 320
     - 38,870, 318
   * - Most loads on a register (limit 24)
     - 23
     - 23
     - 24
   * - Endpoints timed, under exceptions
     - 30,087, 1,415
     - 30,061, 1,389
     - 30,068, 1,397

DRC with the kit's deck passed in 2,113 s (r11) and 2,123 s (r12), and LVS
passed in both (r11: 106,443 instances, 39,148 nets and 475 ports
compared). The stage report's worst stage is ``rd`` at +0.108 ns (r11) and
+0.115 ns (r12), equal to the sign-off setup figures. In r12 the register
``u_buffer.rd_step_q_reg_clone3`` has 24 loads, exactly at the limit.

Four trial route stages from r11's clock tree database at 3 threads, two
of them with address space randomization turned off, and two more at 7
threads with it turned off, wrote logs equal to r11's up to and through
its setup repair at global route. They were stopped before detailed
routing. Why r12's repair took another course at 8 threads was not found.

Cause
-----

The sign-off command counts the endpoints that each exception covers. In
scan shift, the inputs without a budget (``trk_in_*`` and ``evt_in*``) are
bounded to one period by ``set_max_delay -from``, and ``rst_n`` by
``set_max_delay`` and ``set_false_path -hold``. A ``-from`` bound covers
every endpoint that the input reaches, and an antenna diode's input pin,
which has no fanout, is such an endpoint. Timing r11's and r10's final
databases with the scan shift constraints gave these endpoints reached
from ``trk_in_*``:

.. list-table::
   :header-rows: 1

   * - Endpoints from ``trk_in_*``
     - r10
     - r11
   * - Scan flip-flops
     - 286
     - 286
   * - Clock gates
     - 30
     - 30
   * - Antenna diodes
     - 144
     - 118

The diodes are placed by the antenna repair after routing, so their count
follows each routing, and the record check holds this figure to within
0.02 of the recorded one.

Fix
---

Commit 3210944 gives these bounds their endpoints by name: what the ports
reach, without antenna diodes and without gate inputs where a mode's
constant stops the path. The sign-off command's timing checks and the
record check on r11's database, from a checkout with the change, gave::

    PASS  exceptions   3 of 3 items passed, 292 s
    PASS  sdc          20 of 20 items passed, 293 s
    PASS  constrained  19 of 19 items passed, 293 s
    FAIL  record       7 of 8 items passed, 0 s
            fail excepted_endpoints: 1260, recorded as 1415 (within 0.02)

The endpoints under exceptions fell from 1,389 to 1,260, and no diode is
among them. A first version kept the mux input that ``test_mode`` stops in
mission mode, and the timer warned eight times that the pin is no valid
endpoint (STA-1551). That version was not committed. ``make test``
through the CI script on a clean clone of 3210944, with an empty home,
passed every check, and its placed DEF, built with the new constraints,
is byte for byte r11's.

Record
------

The sign-off command with ``--record`` on r11's database, from a clean
clone of commit 3210944 at 7 cores, gave::

    PASS  drc          3 of 3 items passed, 2518 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chebba_pid: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and wrote ``runs/signoff.csv``, with 1,260 endpoints under exceptions and
29,933 timed endpoints. The ``lock`` check is not applicable because the
clone stood outside the project's usual place.

What is still open
------------------

- No ``make signoff`` has run on a checkout that holds commit 3210944 and
  its record. That run decides whether release 1.0 can be declared.
- The route stage does not repeat exactly at 8 threads (r11 against r12).
  With the diodes out of the exceptions, the record's figures that
  follow the routing (slack, power, wire length, timed endpoints) have
  bands of 2%, or 2% of the period for slack.
- Seven clock pins still sit across a macro stack from their driver, as in
  r10.

.. image:: img/r11_6_final.png
