Run r19: clock gating of the slot flags
=======================================

On the release 1.0.1 netlist, 1,654 flip-flops sit on the ungated root
clock. The largest group is the buffer's slot flags (``wr_first_q``,
``wr_last_q`` and ``wr_config_q``, 3 x 256 flip-flops), which draw 4.17 mW
of run r15's sign-off power. Each flag changes in 0.0003 of the cycles, but
every flag is clocked in every cycle and held by an ``sg13g2_o21ai_1`` and
an ``sg13g2_nand2_1`` on its data input.

Each slot now has a clock gate of its own, enabled by ``in_packet_valid``
and the slot's write address. Its three flags are clocked only when the
slot is written, so the hold logic is removed. The flip-flops keep their
names (``u_buffer.wr_first_q[N]_reg``). Four smaller groups are gated too:

==========================  ======  ==========  =========
Group                       Enable  Flip-flops  r15 power
==========================  ======  ==========  =========
Read header and slot flags  0.362   98          0.83 mW
Combiner sum, mask and tag  0.349   34          0.19 mW
Result data                 0.058   32          0.16 mW
Table address and data      0.111   24          0.14 mW
==========================  ======  ==========  =========

The enable is the fraction of cycles in which it is true, and the counts
include the register clones. A trial also gated ``rd_pointer_q``. Its bit 0
then takes its data from its own output through an inverter alone, which
the register cloning at placement removed with the output tree, leaving
five clone inputs open. The pointer is therefore left ungated.

Cells and slack
---------------

Run r19 built the gated RTL through the clock tree stage at 3 threads, with
the flow of release 1.0.1, and is compared with run r15.

===================================  ======  ======  ======
Figure                               r15     Gated   Change
===================================  ======  ======  ======
Cells after synthesis                35,107  32,486  -2,621
Cells after placement                34,808  33,201  -1,607
Logic cells after placement          20,082  18,356  -1,726
Clock gates after placement          341     597     +256
Cells after the clock tree           37,694  36,935  -759
Clock tree buffers                   1,755   2,429   +674
Clock tree dummy loads               455     653     +198
Stage ``rd``, placement / tree (ns)  +0.144  +0.143  -0.001
                                     +0.340  +0.451  +0.111
Stage ``th1``, placement / tree      +0.656  +0.810  +0.154
                                     +1.020  +1.011  -0.009
Stage ``cl2``, placement / tree      +0.864  +0.820  -0.044
                                     +0.856  +0.978  +0.122
===================================  ======  ======  ======

The SRAMs are not counted, and the slacks come from the stage report at
the slow corner with placement parasitics. The ``cl2`` and ``th1`` paths
touch no changed register, so their changes come from the new placement.
The tree builder gives every slot gate a tree of three ``sg13g2_buf_16``
for its three flip-flops to balance the levels, so the cell area after the
tree is 2% above r15's. The stage ``cb`` lost 0.69 ns (+0.970 ns after the
tree), as it did in a build with the slot flags alone.

Power
-----

The saving is estimated from run r15's instance powers and not measured.
A flip-flop keeps the share of its power given by its enable, and at least
0.40 uW. Every added gate draws 2.0 uW, as a rarely enabled gate does in
r15, and the root tree loses 2.94 fF for every flip-flop and gains 4.98 fF
for every gate. This gives 3.5 mW for the slot flags and 1.0 mW for the
other groups, about 4.5 mW of the 88.8 mW. A gate for every 8 slots would
save about 0.7 mW more and need far fewer tree buffers, but would keep the
1,536 hold cells.

Checks
------

Verilator reports three MULTIDRIVEN warnings for the flag vectors, since
each slot's flags are written in a block of their own. They do not stop
the bench and were left.

The bench, coverage (100% of lines, 99.1% of branches), mutants (none
surviving) and the model's self test pass. The gate-level simulation passes
on the synthesized netlist. With no final database yet, the placed
database stood in for it, and the gate-level simulation and both
equivalence checks pass on it. Routing, sign-off timing and power were not
run.
