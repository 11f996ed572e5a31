Release 1.3 sign-off
====================

Run ``so_release13`` is ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit ``b936b94``, the release commit: synthesis and the layout
of release 1.1 to GDS, the patched copy of release 1.2 and its ECO to GDS, the
grade's copy, its synthesis at 800 ps and its layout to GDS, the views of all
three, and then for each the whole sign-off run in both modes at every corner
under the release bars, the project's own checks and the read-back of every
hand-off view. It also compared release 1.1's and the ECO's final DEFs with
those of their release runs, ran the ECO's equivalence proofs, cross
testbench runs and mask comparison, and the grade's equivalence proofs and
switch alignment runs. It took 61 minutes on 8 threads, and the make command
ended with exit status 0. The verdict lines are in
``so_release13_verdicts.txt`` beside this record::

    SIGNOFF PASS bwl_fir: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS bwl_fir_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS bwl_fir_1250: 30 passed; not applicable: frozen, antenna, levels, faults

Under ``--release`` nothing may be open, and ``signoff/pending`` is empty.
Each run passed ``lock``, ``rebuilt`` (the committed views equal the rebuilt
ones) and ``record`` (every main figure within 2% of ``runs/signoff.csv``,
where ``so_g1250_rec`` recorded the grade's). The grade's run passed its
eight goals, among them setup slack, standard-cell power, IR drop and the
outline of release 1.1.

Releases 1.1 and 1.2 kept
-------------------------

::

    release-def: PASS: build/flow/final/bwl_fir.def is release 1.1's final DEF byte for byte (md5 ce0801bb615515d20b3eb23293cc457b)
    release-def: PASS: build/eco1/layout/final/bwl_fir.def is release 1.2's final DEF byte for byte (md5 64d9a059674b3a7ab12c61991a32f6a4)

The checksum of release 1.2 (``release12_def.md5``) was taken from the final
DEF of run ``so_release12`` itself, whose files were kept. Both runs of
release 1.1 and the ECO gave their figures of ``so_release12`` again, and all
their own checks passed as in that run (stage tables worst 50.1 ps and
47.9 ps, the ECO's equivalence proof and its refusal on release 1.1's
netlist, both testbenches on both netlists, and the mask comparison).

Grade checks
------------

::

    stage_table: PASS: every stage and path keeps the margin of 40 ps at SS, worst 43.0 ps
    slvt_share: PASS: 577 SLVT of 24766 standard cells, 2.330% against a limit of 32%
    scan_shift: PASS: all 8 chains shift their pattern through
    reset_x: PASS: no control output unknown after reset
    hold_buffer_count: PASS: 486 hold buffers (limit 700), 204 before scan inputs (limit 340)
    lef_compare: PASS: 202 pins, 221 shapes equal (pins and outline), pin order equal on 3 sides, OBS on the same 16 layers, 0 differences as information
    abstract_check: PASS: the notch of bwl_fir_1250.lef is free on every layer and the overlap shapes are the L
    port_table: PASS: every port within 2 ps of the block but the listed exceptions
    switch_alignment: PASS: 12 runs reach every alignment, at 12 hclk phases

The floorplan check passed every rule, with the spares at 1.32% of the cell
area and more of them near the outputs and the bus unit than in the array.
The equivalence tool proved the grade's synthesized and routed netlists equal
to the grade's RTL (exit 0). The grade's final DEF has the same md5 as that of
run ``g1250_c``, whose checksum is kept in ``release13_def.md5`` beside this
record, so the figures of ``runs/layout_g1250.rst`` are this release's. ``make g1250-checks-bad`` and ``make eco-checks-bad``, run
on the same layouts before the release, saw every check fail on its broken
input.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.25 GHz grade
     - release 1.2
     - release 1.1
   * - clock period
     - 0.800 ns
     - 0.941 ns
     - 0.941 ns
   * - setup slack, SS, functional mode (goal)
     - +0.046 ns (0.040)
     - +0.052 ns (0.047)
     - +0.052 ns (0.047)
   * - hold slack, FF
     - +0.010 ns
     - +0.009 ns
     - +0.009 ns
   * - standard cells' power, workload (goal)
     - 9.949 mW (11.0)
     - 8.434 mW (8.45)
     - 8.422 mW (8.45)
   * - power, workload
     - 21.459 mW
     - 19.944 mW
     - 19.932 mW
   * - static IR drop (goal 1%)
     - 0.71%
     - 0.60%
     - 0.60%
   * - port registers from the mean arrival
     - 12.0 ps
     - 19.7 ps
     - 19.5 ps
   * - wire length
     - 147.06 mm
     - 144.63 mm
     - 144.15 mm
   * - latency, throughput
     - 7 cycles in 12 runs, 4 samples a cycle
     - 7 cycles in 12 runs, 4 samples a cycle
     - 7 cycles in 11 runs, 4 samples a cycle

Not checked here: the power and IR figures rest on the SRAMs' typical-only
view and assumed 1.5 mW, and DRC ran on 36 of the 88 windows that the
sign-off command draws, as in every release.
