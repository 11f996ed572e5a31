Release 1.4 sign-off
====================

Run ``so_release14`` is ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit ``4673971``, the release commit: synthesis and the layout
of release 1.1 to GDS, the patched copy of release 1.2 and its ECO, the
grade's copy, synthesis and layout, the derivative's copy, its synthesis at
941 ps and its layout to GDS, the views of all four, and then for each the
whole sign-off run in both modes at every corner under the release bars, the
project's own checks and the read-back of every hand-off view. It also
compared the final DEFs of release 1.1, the ECO and the grade with those of
their release runs, ran the ECO's equivalence proofs, cross testbench runs
and mask comparison, the grade's equivalence proofs and switch alignment
runs, and the derivative's equivalence proofs. It took 63 minutes on 8
threads. The verdict lines are in ``so_release14_verdicts.txt`` beside this
record::

    SIGNOFF PASS bwl_fir: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS bwl_fir_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS bwl_fir_1250: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL bwl_fir_t16 (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

Under ``--release`` nothing may be open. ``signoff/pending`` holds one row,
the derivative's power goal, so its run fails ``goals`` on that item alone::

    fail standard_cell_power_mw: 7.4362 (at most 7) [open: 7.44 mW against 7.0 in the kept layout ...]

Its other seven goal items pass (throughput 4.0, latency 7 cycles with no
spread, die area 6,465.9 um² against both bounds, setup slack +58.6 ps and
IR drop 0.60%), and so do ``lock``,
``rebuilt`` (the committed abstract and models named ``bwl_fir_t16`` equal the
rebuilt ones) and ``record`` (19 figures within 2% of those that
``so_t16_rec`` wrote). The make command ended with exit status 2, because the
derivative's sign-off run failed. Every other step of it passed. Release 1.1,
the ECO and the grade are signed off, and the derivative is not: it stands
open on its power goal.

Releases 1.1, 1.2 and 1.3 kept
------------------------------

::

    release-def: PASS: build/flow/final/bwl_fir.def is release 1.1's final DEF byte for byte (md5 ce0801bb615515d20b3eb23293cc457b)
    release-def: PASS: build/eco1/layout/final/bwl_fir.def is release 1.2's final DEF byte for byte (md5 64d9a059674b3a7ab12c61991a32f6a4)
    release-def: PASS: build/g1250/layout/final/bwl_fir.def is release 1.3's final DEF byte for byte (md5 cd694dd099678f36b8885e88df055e0c)

Their own checks, views and proofs passed as in run ``so_release13``.

Derivative checks
-----------------

::

    stage_table: PASS: every stage and path keeps the margin of 47 ps at SS, worst 50.1 ps
    slvt_share: PASS: 60 SLVT of 19774 standard cells, 0.303% against a limit of 32%
    scan_shift: PASS: all 8 chains shift their pattern through
    reset_x: PASS: no control output unknown after reset
    utilization: pass
    hold_buffer_count: PASS: 290 hold buffers (limit 560), 93 before scan inputs (limit 270)
    floorplan_check: pass
    lef_compare: PASS: 202 pins with the same direction, use and layers, pin order equal on 3 side pieces, supply pitch equal, 2 differences as information
    abstract_check: PASS: the notch of bwl_fir_t16.lef is free on every layer and the overlap shapes are the L
    gds_read: PASS: every pin has its label, the boundary is the L and no drawn layer reaches into the notch x > 68.958 um, y > 39.150 um
    port_table: PASS: every port within 2 ps of the block but the listed exceptions

The read-back loaded the LEF macro, GDS top cell, Liberty cells and netlist
module as ``bwl_fir_t16``. The equivalence tool proved the derivative's
synthesized and routed netlists equal to its RTL (exit 0). The derivative's
final DEF has the md5 of run ``t16_e`` (a859c1443d327a9b40899765bf712d1a,
kept in ``release14_def.md5``), so the figures of ``runs/layout_t16.rst`` are
this release's. ``make t16-checks-bad``, ``make g1250-checks-bad`` and
``make own-checks-bad``, run on the same layouts before the release, saw every
check fail on its broken input.

Not checked
-----------

DRC ran on 36 of the windows of each die (88 for release 1.1's outline, 70
for the derivative's), the SRAMs' figures rest on their
typical-only view and assumed 1.5 mW, and ``make eco-checks-bad`` was not run
again for this release, since nothing that it reads changed.
