Runs r13 and r14: make signoff of the release commit 17e2266
============================================================

Commit 17e2266 declares release 1.0 in the README. Its stage inputs are
those of commit 3210944, and its ``runs/signoff.csv`` is the record that
the sign-off command wrote from run r11's database (``r11_release.rst``).
Runs r13 and r14 are two clean clones of 17e2266, each built by
``make signoff`` from synthesis in an empty build folder, side by side:
r13 at 8 threads, the project's default, and r14 at 7 threads, so that
the two together asked for the machine's 15 cores. r13 is the closing run;
r14 is the second ``make signoff`` of the release commit.

Both runs gave **SIGNOFF PASS**, with the record compared::

    r13  PASS  record       19 of 19 items passed, 0 s
         SIGNOFF PASS chebba_pid: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    r14  PASS  record       19 of 19 items passed, 0 s
         SIGNOFF PASS chebba_pid: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in these runs because the clones stood outside
the project's usual place, where the locked limits are not found; in that
place ``signoff lock`` on the same limits file gave LOCK PASS.
Every own step of ``make signoff`` passed in both runs:
hand-off views, stage report, interface report, scan shift simulation, X
check, register fanout, clock report, floorplan check, region density and
the check tests (49 passed, 0 failed). r13 took 2 h 33 min from
synthesis to the last check.

Stages
------

The placed DEF of both runs is byte for byte run r11's (and so r10's), and
the clock tree stage moved the same 36 clock pins off macro-stack
crossings, leaving 7, as in r10 and r11. The route stage parted from r11
in both, at different places:

- r13, at 8 threads like r11, parted at the design repair after the first
  global route: 604 buffers in 522 nets, against r11's 602. Its setup
  repair then started from -0.362 ns and ended at +0.027 ns after 323
  iterations, with 20 buffers and 42 resized cells.
- r14, at 7 threads, agreed with r11 through the design repair, like the
  trial route stages at 3 and 7 threads of ``r11_release.rst``, and parted
  in the setup repair: +0.019 ns after 323 iterations, with 16 buffers and
  42 resized cells (r11: +0.012 ns, 324 iterations, 22 buffers, 44
  resized).

So at the same thread count the route stage does not give the same
database twice (r11 against r12 and r13). Detailed routing ended with 0
violations in both runs. The ECO then gave:

.. list-table::
   :header-rows: 1

   * - ECO, setup and hold at sign-off's extraction (ns)
     - r11
     - r13
     - r14
   * - Before the first round
     - +0.002, -0.004
     - +0.017, +0.034
     - +0.040, +0.018
   * - After the first round
     - +0.114, +0.048
     - +0.105, +0.030
     - +0.101, +0.033
   * - After the second round
     - +0.108, +0.050
     - +0.105, +0.050
     - +0.101, +0.050

Figures
-------

Sign-off's figures of the two runs beside r11's, whose database gave the
record that they were compared against:

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r13
     - r14
   * - Setup at slow, sign-off (ns)
     - +0.1081
     - +0.1050
     - +0.1010
   * - Hold at fast, sign-off (ns)
     - +0.0505
     - +0.0388
     - +0.0349
   * - Port skew, mission mode at slow (ns, limit 0.5)
     - 0.398
     - 0.366
     - 0.386
   * - Port skew, scan shift at slow (ns, limit 1.2)
     - 0.398
     - 0.391
     - 0.390
   * - Clock-pin slew at typical (ps, limit 150)
     - 78.0
     - 79.7
     - 78.3
   * - Mean insertion delay at slow, fast (ns)
     - 2.301, 1.020
     - 2.299, 1.020
     - 2.305, 1.021
   * - Power at typical (mW)
     - 88.17
     - 88.12
     - 88.09
   * - Static drop on VDD, VSS (%)
     - 0.083, 0.075
     - 0.084, 0.083
     - 0.083, 0.077
   * - Wire length (um)
     - 2,888,842
     - 2,886,404
     - 2,888,672
   * - Placed cells, of them antenna diodes
     - 38,891, 320
     - 38,864, 312
     - 38,844, 296
   * - Most loads on a register (limit 24)
     - 23
     - 23
     - 23
   * - Endpoints timed, under exceptions
     - 30,061, 1,389 (old constraints)
     - 29,933, 1,260
     - 29,933, 1,260
   * - DRC with the kit's deck (s)
     - 2,113
     - 2,729
     - 2,648

The endpoints under exceptions are now the same in every run, 1,260, as
recorded; r11's own run counted 1,389 with the constraints of 6888069,
and its record run 1,260 with those of 3210944. LVS passed in both runs
(r13: 106,483 instances, 39,129 nets and 475 ports compared; r14: 106,449,
39,125 and 475). The worst SRAM input edge is 0.321 ns against 0.595 ns
(``u_bank0_low/A_REN``, r13) and the worst SRAM output load 54.0 fF
against 64 fF (``u_bank1_high/A_DOUT[14]``, r13). The stage report's worst
stage is ``rd`` at +0.105 ns (r13) and +0.101 ns (r14), equal to the
sign-off setup figures (``r13_stages.rst``). The scan chains hold 681
flip-flops (chains 0 to 5) and 680 (chains 6 and 7) in both runs.

Hold at fast is lower in r13 and r14 than in r11 (+0.039 and +0.035 ns
against +0.051 ns), while the ECO's last round read +0.050 ns in all
three. In r13 and r14 sign-off's worst hold path at fast is a mission
input, ``evt_in[0]`` to ``evt1_data_q[0]_reg`` (r13) and ``evt_in[20]`` to
``evt1_data_q[20]_reg`` (r14); in r11 it was a scan path at +0.051 ns.
Sign-off counts an input's budget from the clock tree's mean arrival, and
the ECO's figure and sign-off's were not compared on these input paths;
this is listed as open. In scan shift, hold at fast is +0.050 ns in all
three runs.

Record and release runs
-----------------------

Two more runs of the sign-off command used r13's database, each from a
clean clone of 17e2266 with its own output folder:

- With ``--record``, at 7 cores, while r14 was finishing::

      PASS  drc          3 of 3 items passed, 2354 s
      N/A   record       17 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS chebba_pid: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

  It wrote ``runs/signoff.csv``, committed with this record: setup
  +0.105006 ns, hold +0.038798 ns, power 88.1215 mW, wire length
  2.8864e+06 um, 29,933 timed endpoints and 1,260 under exceptions.
  From this commit on, the record check compares against r13's figures.

- With ``--release``, the command's release bars under which nothing may be
  open, at 6 cores, with the record of 17e2266 compared::

      PASS  record       19 of 19 items passed, 0 s
      SIGNOFF PASS chebba_pid: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

  Under ``--release`` the DRC ran 590 of the kit's rules: the command
  leaves the kit's extra rules out of a release of over 10,000 cells, and
  says so in a note. The deck with the extra rules, 862 rules, passed in
  r13's and r14's ``make signoff`` and in the run with ``--record``.

Every run of the command on these databases also notes that the kit's
metal density rules were not checked: the block carries filler cells but
no metal fill, and the configuration does not turn those rules on. The
integration notes say so.

``runs/clones.csv`` equals, line for line, the table that
``make clone-table`` writes from r13's place reports (r13's placement is
r10's).

What is still open
------------------

- The route stage does not repeat exactly at a fixed thread count (r11,
  r12 and r13 at 8 threads give three different databases). The record
  holds the figures that follow the routing within bands of 2% (slack:
  2% of the period), and r13 and r14 fall inside them.
- The ECO's last hold figure (+0.050 ns) is above sign-off's at fast in
  r13 and r14 (+0.039 and +0.035 ns, on ``evt_in`` input paths); the two
  were not compared path by path, so the cause is not traced.
- Seven clock pins still sit across a macro stack from their driver, as in
  r10 and r11. No limit fails on them.
- The placed cell count stands above the specification's "about
  31,000" (38,864 in r13's final database).
- The kit's metal density rules were not run: the GDS has no metal fill.

The routed layout of r13 and its congestion map at global route:

.. image:: img/r13_6_final.png

.. image:: img/r13_congestion.png
