Sign-off on the frozen RTL
==========================

Run ``so_final`` is ``make signoff`` from a clean checkout of commit
``e066f8e``: synthesis, the layout to GDS and views, the whole sign-off run in
both modes at every corner, then the project's own checks. It ended with
SIGNOFF PASS and every own check passing, in 10 minutes 35 seconds on 8
threads. The verdict lines are in ``so_final_verdicts.txt`` beside this
record::

    PASS  gatesim      22 of 22 items passed, 489 s
    PASS  ir           2 of 2 items passed, 532 s
    PASS  drc          3 of 3 items passed, 563 s
    PASS  mutants      2 of 2 items passed, 565 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bwl_fir: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Changes since the first whole run
---------------------------------

Between ``so_full1`` and this run the test-mode reset bypass was rebuilt from
kept terms, the constant and unread bus bits were listed, each SRAM got its own
M5 straps (runs ``ir_0`` and ``ir_1``), the outline was frozen at 110.484 um
by 73.710 um, and the testbench was corrected to judge the bus only after
``hresetn`` has acted and to move asynchronous resets off the clock edges. The
``reset_edges`` run joined the bench once the specification settled that
PENDING reads 1 from the edge at which CLK_RESET rises.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``so_full1``
     - ``so_final``
   * - setup slack, SS
     - +0.193 ns
     - +0.195 ns
   * - hold slack, worst corner and mode
     - +0.010 ns
     - +0.010 ns
   * - IR drop, VDD
     - 1.57%
     - 0.60%
   * - power (workload)
     - 20.3 mW
     - 20.4 mW
   * - gate simulation
     - 0 of 20 runs
     - every run, both netlists
   * - mutants caught, all and control
     - not run
     - 30 of 30, 17 of 20
   * - line and branch coverage
     - 100%, 98.4%
     - 100%, 100%
   * - cells synthesized, placed
     - 21,711, 24,211
     - 22,097, 24,825

Not checked
-----------

DRC ran on 36 of the die's 96 windows, as the sign-off command draws them, and
15 rules that stock blocks also break were not judged (17,242 markers). Paths
through the SRAMs rest on their typical-only view with a 10% derate, so those
slacks and the SRAMs' 1.5 mW each are estimates. Three mutants in the bus unit
survive, as listed in the design review.
