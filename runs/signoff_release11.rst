Release 1.1 sign-off
====================

Run ``so_release11`` is ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit ``6ee9b15``, the release commit: synthesis,
the layout to GDS with the power recovery and the hold ECO, the views, the
whole sign-off run in both modes at every corner under the release bars, the
project's own checks and the read-back of every hand-off view. It took
12.5 minutes on 8 threads, and the make command ended with exit status 0. The
verdict lines are in ``so_release11_verdicts.txt`` beside this record::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  power        4 of 4 items passed, 320 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bwl_fir: 30 passed; not applicable: frozen, antenna, levels, faults

Under ``--release`` nothing may be open, and ``signoff/pending`` is empty. The
goals include the standard cells' power in the workload (at most 8.45 mW) and
the setup slack at SS (at least 47 ps). The final DEF equals that of run
``power_11`` byte for byte, and the figures equal those of ``so_11``, which
recorded ``runs/signoff.csv``, because the flow repeats exactly at a fixed
thread count.

Own checks
----------

::

    stage_table: PASS: every stage and path keeps the margin of 47 ps at SS, worst 50.1 ps
    slvt_share: PASS: 37 SLVT of 24559 standard cells, 0.151% against a limit of 32%
    scan_shift: PASS: all 8 chains shift their pattern through
    reset_x: PASS: no control output unknown after reset
    prove-mutant: PASS: the proof fails, as it must, on a stuck SRAM enable
    bench-taps: PASS: every run passes at TAPS 14 16 18
    abstract_check: PASS: the notch of bwl_fir.lef is free on every layer and the overlap shapes are the L
    gds_read: PASS: every pin has its label, the boundary is the L and no drawn layer reaches into the notch x > 76.950 um, y > 43.740 um
    port_table: PASS: every port within 2 ps of the block but the listed exceptions

The read-back of the hand-off set read the abstract, the GDS with its L-shaped
boundary, the routed netlist with its SPEF under each mode's stand-alone SDC at
SS and FF in a session that refuses every ``source``, and each of the four
models. It failed, as it must, on the bounding-box abstract, on the
bounding-box GDS boundary, on the block's own SDC and on the models without
the chip's derate. ``make own-checks-bad``, run on the same layout before the
release, saw every project check fail on its broken input, the hold ECO's
floor case included.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``so_release11``
     - ``so_release`` (1.0)
   * - setup slack, SS, functional mode
     - +0.052 ns
     - +0.221 ns
   * - hold slack, worst corner and mode (FF)
     - +0.009 ns
     - +0.009 ns
   * - standard cells' power in the workload
     - 8.42 mW
     - 8.90 mW
   * - power (workload)
     - 19.93 mW
     - 20.41 mW
   * - cell area
     - 3,501.9 um²
     - 3,517.6 um²
   * - placed cells
     - 24,559
     - 24,670
   * - die area
     - 8,044.6 um²
     - 8,044.6 um²
   * - IR drop, ``VDD``
     - 0.60%
     - 0.60%
   * - port registers from the mean clock arrival
     - 19.5 ps
     - 8.3 ps
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

Not checked
-----------

The DRC deck ran on 36 of the die's 88 windows, as the command draws them, and
the markers of rules that stock blocks also break are not judged. The kit has
no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no
device was extracted. Paths and power at the SRAMs rest on their typical-only
view and the assumed 1.5 mW each, so those figures are estimates. The spare
cells were not used in a trial change, and the top-level timing of four
instances was not run here.
