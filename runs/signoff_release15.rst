Release 1.5 sign-off
====================

Run ``so_release15`` is ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit ``05a3199``, the release commit: synthesis and the layout
of release 1.1 to GDS, the patched copy of release 1.2 and its ECO, the
grade's copy, synthesis and layout with its clock trees built without the tree
builder's timing mode, the derivative's copy, synthesis and layout, the views
of all four, and then for each the whole sign-off run in both modes at every
corner under the release bars, the project's own checks and the read-back of
every hand-off view. It also compared the final DEFs of all four levels with
the checksums kept under ``runs/``, rebuilt release 1.3's layout of the grade
in a folder of its own and compared its DEF, ran the ECO's equivalence
proofs, cross testbench runs and mask comparison, the grade's equivalence
proofs and switch alignment runs, and the derivative's equivalence proofs. It
took 71 minutes (4,245 s) on 8 threads. The layout of release 1.3's grade
took about 2.5 minutes of it: its databases were written between 14:20:08 and
14:22:36 UTC. The verdict lines are in ``so_release15_verdicts.txt`` beside
this record::

    SIGNOFF PASS bwl_fir: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS bwl_fir_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS bwl_fir_1250: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL bwl_fir_t16 (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

Under ``--release`` nothing may be open. ``signoff/pending`` holds one row,
the derivative's power goal, so its run fails ``goals`` on that item alone::

    fail standard_cell_power_mw: 7.4362 (at most 7) [open: 7.44 mW against 7.0 in the kept layout ...]

Its other seven goal items pass, as do ``lock``, ``rebuilt`` and ``record``.
The make command ended with exit status 2, because the derivative's sign-off
run failed. Every other step of it passed. Release 1.1, the ECO and the
revised grade are signed off, and the derivative is not: it stands open on its
power goal, as at release 1.4.

The grade's run passed ``rebuilt`` (the committed abstract and models of
``views/g1250/`` equal the rebuilt ones) and ``record`` (19 figures within 2%
of those that ``so_g1250_rec15`` wrote). Its figures line gives setup slack
+47.1 ps, hold slack +2.1 ps, 9.67 mW for the standard cells and 3,609.5 um²
of cell area, the figures of run ``g1250_d`` (``layout_g1250.rst``).

Final DEFs kept
---------------

::

    release-def: PASS: build/flow/final/bwl_fir.def is release 1.1's final DEF byte for byte (md5 ce0801bb615515d20b3eb23293cc457b)
    release-def: PASS: build/eco1/layout/final/bwl_fir.def is release 1.2's final DEF byte for byte (md5 64d9a059674b3a7ab12c61991a32f6a4)
    release-def: PASS: build/g1250/layout/final/bwl_fir.def is release 1.5's final DEF byte for byte (md5 c569817cc82b27b530ef0e9aa911a6cc)
    release-def: PASS: build/g1250_r13/layout/final/bwl_fir.def is release 1.3's final DEF byte for byte (md5 cd694dd099678f36b8885e88df055e0c)
    release-def: PASS: build/t16/layout/final/bwl_fir.def is release 1.4's final DEF byte for byte (md5 a859c1443d327a9b40899765bf712d1a)

The grade's DEF is that of run ``g1250_d``, so the figures of
``layout_g1250.rst`` for release 1.5 are this release's. Release 1.3's grade,
rebuilt with the timing mode from the same checkout, still gives its own DEF.

Grade checks
------------

::

    stage_table: PASS: every stage and path keeps the margin of 40 ps at SS, worst 43.0 ps
    slvt_share: PASS: 425 SLVT of 24716 standard cells, 1.720% against a limit of 32%
    scan_shift: PASS: all 8 chains shift their pattern through
    reset_x: PASS: no control output unknown after reset
    hold_buffer_count: PASS: 516 hold buffers (limit 700), 258 before scan inputs (limit 340)
    floorplan_check: pass: spare area: 47.6 um2, 1.32% of 3609.5 um2 of standard cells, for 1% to 2%
    lef_compare: PASS: 202 pins, 221 shapes equal (pins and outline), pin order equal on 3 sides, OBS on the same 16 layers, 0 differences as information
    abstract_check: PASS: the notch of bwl_fir_1250.lef is free on every layer and the overlap shapes are the L
    gds_read: PASS: every pin has its label, the boundary is the L and no drawn layer reaches into the notch x > 76.950 um, y > 43.740 um
    port_table: PASS: every port within 2 ps of the block but the listed exceptions
    switch_alignment: PASS: 12 runs reach every alignment, at 12 hclk phases

The equivalence tool proved the grade's synthesized and routed netlists equal
to its RTL (two runs, exit 0). The bounding-box abstract and GDS and the
models without derate failed their read-back checks as they must.

Release 1.1, ECO and derivative checks
---------------------------------------

The own checks of release 1.1 (stage table worst 50.1 ps against 47 ps, 37
SLVT cells, 0.151%, all eight scan chains, reset), the ECO's checks and
proofs, and the derivative's checks (stage table worst 50.1 ps, 290 hold
buffers with 93 before scan inputs, LEF comparison, abstract and GDS
read-back, port table, two equivalence proofs) passed as in run
``so_release14``, and so did the read-back of every view of all four levels.

Not checked
-----------

DRC ran on 36 of the windows of each die (88 for release 1.1's outline, 70
for the derivative's), the SRAMs' figures rest on their typical-only view and
assumed 1.5 mW, and the ``-checks-bad`` targets were not run again in this
release run. ``make g1250-checks-bad`` and ``make t16-checks-bad`` ran on
the same layouts before the release (``layout_g1250.rst``), and ``make
own-checks-bad`` and ``make eco-checks-bad`` were not run again, since
nothing that they read changed.
