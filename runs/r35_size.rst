r35: size check against a plan of 31,000 cells
===============================================

The sign-off limits plan the block at 31,000 cells, the specification's
"about 31,000 standard cells as placed", and the size check allows at most
1.5 times the plan among synthesized logic cells, buffers and ties aside.
This run checks the synthesis of commit d831c7a against that plan: a fresh
``make synth THREADS=7`` (ORFS synthesis, 12 lanes), then::

    signoff lock
    signoff run signoff/chebba_pid.toml --only size

``signoff lock`` gave LOCK PASS with the limits file as committed. The size
check gave, from its ``report.json``::

    PASS  size         2 of 2 items passed
    cells   26672 cells (at most 46500), buffers and ties aside; 31000 planned
    mapped  0 cell types with no Liberty and no [[macro]] entry
    figures: synth_cells=32486 (recorded), logic_cells=26672, registers=4947

From ``build/flow/reports/synth_stat.txt``::

    32492 9.14E+05 cells

The recorded figure ``synth_cells`` (32,486) is the one that the sign-off
record already holds, so the record in ``signoff.csv`` stays as it is.
Logic cells are 0.86 times the plan. The placed count of the last full
run, 37,490 with 1,280 spare cells (r32), stands above "about 31,000", as
the README lists.

Not run here: placement and the other checks; the synthesis is the same
RTL and script as r32's.
