Run r09: clock branches across the macro stacks
===============================================

Run r08d failed sign-off on port skew in mission mode, which r08 had
passed on the same tree::

    port_skew/func/slow_1p08V_125C/clk  fail  0.61832 ns (at most 0.5), u_ingress.in_beat1_q[126]_reg/CLK at 2.961, mean 2.342; 44 of 608 port registers over

r08 gave 0.438 ns on the same register (2.682 ns against a mean of
2.243 ns). This record traces the cause on r08d's final database, gives
the fix in the clock tree stage (commit bb6d0bd), and the figures of the
tree before and after at global route.

Cause
-----

The clock path of ``u_ingress.in_beat1_q[126]_reg`` has the same cells at
the same places in r08 and r08d: the root, seven tree buffers, three
long-wire buffers (``wire*``), a leaf buffer, the clock-gate clone
``u_beat1_gate.u_cell_clone15`` and two buffers below it. The routed
wires differ. Read from each run's ``6_final.def`` (lengths in um):

====================================================  =======  =======
Net (driver to load)                                  r08      r08d
====================================================  =======  =======
``wire*`` at (659, 703) to ``wire*`` at (755, 412)    1,380    1,713
``wire*`` at (887, 767) to ``clkbuf_0_clk``           243      450
``clkbuf_0_clk`` output                               286      428
====================================================  =======  =======

The first net joins two pins 100 x 302 um apart, on either side of the
stack of ``u_bank0_high`` and ``u_bank1_low`` (y 437 to 674 um, x 50 to
835 um). The SRAMs' obstructions cover Metal1 to Metal4, their own Metal4
supply pins run their full height, and the grid's Metal5 straps cross
them; Metal2 and Metal4 are the vertical layers. No vertical wire passes
over a macro, so the net went round the east end of the column, where
every north-south net of the block meets. Timed with the flow's timer on
the extracted parasitics of sign-off's slow corner, the stage that this
net loads took 0.637 ns in r08d and 0.475 ns in r08.

A walk of the routed clock nets of r08d found 11 nets with a driver and
a load on either side of a stack, routed 700 to 2,150 um for pins 294 to
403 um apart (half perimeter). Of the 447 register clock pins whose
arrival at slow was more than 0.4 ns after the mean of all 5,435, 399 sat
behind these nets: 243 behind ``clknet_4_2__leaf_clk``, 130 behind the
net above, 17, 7 and 2 behind three more. The tree builder draws its
branches straight and the placement estimate of the clock tree stage
does not see the detour, so the detour is not balanced, and its length
follows the congestion at the column's end from run to run.

Fix
---

Commit bb6d0bd moves, after the tree builder, each clock pin whose driver
lies across a stack to the nearest clock net on its own side that is
nearer than the path round the stack, among the nets of the same gated
tree whose driver's clock arrives within 0.08 ns of the old driver's at
slow and that have fewer than 8 pins and are not in the pin's own
subtree. Buffers left driving nothing are removed. A first version
without the bound on distance moved 40 pins, some of them to nets up to
1,375 um away; it was run once on r09's placement and not committed.

Runs
----

r09 is a clean clone of 50f79e8, built from an empty folder at 8 threads
through the clock tree stage and fast-forwarded to a1e0c16 (a change to
the floorplan check and its tests only) before the route stage. Its place
stage made 319 gate clones and 499 register clones (groups of at most 19
loads, the diode room of 6686f4a). Its route stage read -0.482 ns setup
(TNS -15.069 ns) and +0.039 ns hold after the repair at global route,
and the register fanout script passed on its global-route database
(at most 23 loads, ``rd_packet_early_q[4]``). r09 was stopped in detailed
routing for run r10.

r10 is a clean clone of bb6d0bd, built from an empty folder at 8 threads.
Its placement is the same as r09's; its clock tree stage printed::

    Clock pins moved off macro-stack crossings: 36, left: 7, buffers removed: 7

The seven pins left found no net of their gated tree and arrival nearer
than the path round the stack: three registers of
``u_buffer.packet_clk_clone1`` (569 to 669 um round the stack) and four
leaf buffers of ``clkbuf_4_0__f_clk`` and ``clkbuf_4_1__f_clk`` (890 to
1,051 um round the stack).

``scripts/clock_spread.tcl`` routed each run's clock tree database
globally with the route stage's settings (4 threads) and timed it at slow
with the estimate from the global route:

======================================  ====================  ====================
At global route, slow                   r09 (before)          r10 (after)
======================================  ====================  ====================
Mean clock arrival                      2.511 ns              2.453 ns
Latest pin about the mean               +0.701 ns             +0.394 ns
Earliest pin about the mean             -0.850 ns             -0.815 ns
Pins more than 0.4 ns from the mean     342                   4
Ingress registers (315)                 -0.238 to +0.539 ns   -0.175 to +0.342 ns
Event output registers (144)            -0.220 to +0.701 ns   -0.164 to +0.347 ns
Setup before the route stage's repair   -1.491 ns             -1.609 ns
======================================  ====================  ====================

At the clock tree stage's own placement estimate the two trees read
alike (r09: mean 2.332 ns, 1% to 99% spread 0.555 ns, setup -0.018 ns;
r10: 2.348 ns, 0.510 ns, +0.004 ns). The earliest pins are the SRAM clock
pins that the stage clocks early on purpose. These figures are the flow's
estimate before routing; sign-off's port skew on the routed r10 database
is in its own record.
