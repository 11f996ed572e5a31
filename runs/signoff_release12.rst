Release 1.2 sign-off
====================

Run ``so_release12`` is ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit ``d37a648``, the release commit: synthesis and the layout
of release 1.1 to GDS, the comparison of its final DEF with release 1.1's,
the patched copy, its synthesis, the ECO to GDS, both sets of views, and then
for each release the whole sign-off run in both modes at every corner under
the release bars, the project's own checks and the read-back of every hand-off
view. For the ECO it also ran both equivalence proofs, both testbenches on
both netlists and the mask comparison. It took 32 minutes on 8
threads, and the make command ended with exit status 0. The verdict lines are
in ``so_release12_verdicts.txt`` beside this record::

    SIGNOFF PASS bwl_fir: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS bwl_fir_eco1: 31 passed; not applicable: antenna, levels, faults

Under ``--release`` nothing may be open, and ``signoff/pending`` is empty. Both
runs passed ``lock``, ``rebuilt`` (the committed views equal the rebuilt ones)
and ``record`` (every main figure within 2% of ``runs/signoff.csv``, where
``so_eco1_rec`` recorded the ECO's). The ECO's run also passed ``frozen``
against release 1.1's DEF and its four goals.

An earlier try of the same command on commit ``0d03d05`` (run
``so_release12_try``) passed both sign-off runs and every other check, and
stopped in the ECO's floorplan check, because a clean checkout had not yet
written the facts of release 1.1's scan stage that the check starts from.
Commit ``d37a648`` makes the check build them.

Release 1.1 kept
----------------

::

    release-def: PASS: build/flow/final/bwl_fir.def is release 1.1's final DEF byte for byte (md5 ce0801bb615515d20b3eb23293cc457b)

The files of run ``so_release11`` were not kept. The checksum in
``release11_def.md5`` was taken from a clean rebuild of commit ``6ee9b15`` on
this machine, and ``so_release11``'s own record states that its final DEF
equalled that of run ``power_11`` byte for byte, because the flow repeats
exactly at a fixed thread count. Release 1.1's own checks gave the figures of
its release run again::

    stage_table: PASS: every stage and path keeps the margin of 47 ps at SS, worst 50.1 ps
    slvt_share: PASS: 37 SLVT of 24559 standard cells, 0.151% against a limit of 32%
    scan_shift: PASS: all 8 chains shift their pattern through
    reset_x: PASS: no control output unknown after reset
    prove-mutant: PASS: the proof fails, as it must, on a stuck SRAM enable
    bench-taps: PASS: every run passes at TAPS 14 16 18
    port_table: PASS: every port within 2 ps of the block but the listed exceptions

ECO checks
----------

::

    stage_table: PASS: every stage and path keeps the margin of 47 ps at SS, worst 47.9 ps
    slvt_share: PASS: 37 SLVT of 24559 standard cells, 0.151% against a limit of 32%
    scan_shift: PASS: all 8 chains shift their pattern through
    reset_x: PASS: no control output unknown after reset
    floorplan_check: pass: spares used: 50 used, 364 free, used ones allowed in output
    abstract_check: PASS: the notch of bwl_fir.lef is free on every layer and the overlap shapes are the L
    gds_read: PASS: every pin has its label, the boundary is the L and no drawn layer reaches into the notch x > 76.950 um, y > 43.740 um
    port_table: PASS: every port within 2 ps of the block but the listed exceptions
    equivalence: the proof fails, as it must, at out_data\[(0|12|24|36)\]
    eco-bench: PASS: each testbench passes on its own RTL and fails on the other
    eco-bench: PASS: each testbench passes on its own netlist and fails on the other
    mask_diff: PASS: 13 layers differ, all on M1 to M7 or V1 to V6 (...), and no cell placement differs

The equivalence tool proved the ECO's netlist equal to the patched RTL
(exit 0) and found release 1.1's netlist different at ``out_data[0]``. The
ECO's views were read back as release 1.1's are. ``make eco-checks-bad``, run
on the same layout before the release, saw the DEF comparison, the cross
testbench check, the refusal of equivalence and the mask comparison fail on
their broken inputs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``so_release12``, 1.2
     - ``so_release12``, 1.1
   * - setup slack, SS, functional mode
     - +0.052 ns
     - +0.052 ns
   * - hold slack, FF
     - +0.009 ns
     - +0.009 ns
   * - standard cells' power, workload
     - 8.434 mW
     - 8.422 mW
   * - power, workload
     - 19.944 mW
     - 19.932 mW
   * - nets rerouted, cells changed
     - 107, none
     -
   * - static IR drop
     - 0.60%
     - 0.60%
   * - wire length
     - 144.63 mm
     - 144.15 mm
   * - latency, throughput
     - 7 cycles in 12 runs, 4 samples a cycle
     - 7 cycles in 11 runs, 4 samples a cycle

Not checked here: the power and IR figures rest on the SRAMs' typical-only
view and assumed 1.5 mW, and DRC ran on 36 of the 88 windows that the
sign-off command draws, as in release 1.1.
