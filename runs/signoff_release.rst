Release 1.0 sign-off
====================

Run ``so_release`` is ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit ``b6af7e5``, the release commit: synthesis,
the layout to GDS with the hold ECO, the views, the whole sign-off run in both
modes at every corner under the release bars, the project's own checks and the
read-back of every hand-off view. It took 14 minutes on 8 threads, and the
make command ended with exit status 0. The verdict lines are in
``so_release_verdicts.txt`` beside this record::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  slack        45 of 45 items passed, 117 s
    PASS  mutants      2 of 2 items passed, 690 s
    PASS  drc          3 of 3 items passed, 705 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bwl_fir: 30 passed; not applicable: frozen, antenna, levels, faults

Under ``--release`` nothing may be open, and ``signoff/pending`` is empty. The
figures equal those of ``so_outline53``, which recorded ``runs/signoff.csv``,
because the flow repeats exactly at a fixed thread count.

Own checks
----------

::

    stage_table: PASS: every stage and path meets setup at SS, worst 215.3 ps
    slvt_share: PASS: 88 SLVT of 24670 standard cells, 0.357% against a limit of 32%
    scan_shift: PASS: all 8 chains shift their pattern through
    reset_x: PASS: no control output unknown after reset
    prove-mutant: PASS: the proof fails, as it must, on a stuck SRAM enable
    bench-taps: PASS: every run passes at TAPS 14 16 18
    abstract_check: PASS: the notch of bwl_fir.lef is free on every layer and the overlap shapes are the L
    gds_read: PASS: every pin has its label and no drawn layer reaches into the notch x > 76.950 um, y > 43.740 um

The read-back of the hand-off set read the abstract, the GDS, the routed
netlist with its SPEF under both SDCs at SS and FF, and each of the four
models. The abstract check also failed, as it must, on the layout tool's own
bounding-box abstract.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``so_release``
   * - setup slack, SS, functional mode
     - +0.221 ns
   * - hold slack, worst corner and mode (FF)
     - +0.009 ns
   * - die area
     - 8,044.6 um² (goal 8,020 um² to 8,097 um²)
   * - placed cells
     - 24,670
   * - power (workload)
     - 20.41 mW
   * - IR drop, VDD and VSS
     - 0.60% and 0.58%
   * - port registers from the mean clock arrival
     - 8.3 ps
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
   * - coverage, lines and branches
     - 100%, 100%

Not checked
-----------

The DRC deck ran on 36 of the die's 88 windows, as the command draws them, and
the 18,717 markers of rules that stock blocks also break are not judged. The
kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins
and no device was extracted. The crossings check did not search shift mode.
Paths and power at the SRAMs rest on their typical-only view and the assumed
1.5 mW each, so those figures are estimates. The top-level timing of four
instances was not run here.
