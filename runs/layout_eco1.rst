Symmetric clamp ECO
===================

Release 1.2 clamps each phase's -2048 to -2047 by a metal-only change on
release 1.1's routed database. Run ``eco_12`` is ``make eco`` on the layout
that ``make final`` rebuilds from the scripts of release 1.1. Its final DEF
has the md5 in ``release11_def.md5`` (``make release-def``), which was taken
from a clean rebuild of commit ``6ee9b15``, because the files of run
``so_release11`` were not kept. That run's record states that its DEF equalled
``power_11``'s byte for byte, and the flow repeats exactly at 8 threads. The stage (``flow/eco_saturation.tcl``) finds the out
registers' bit 0, their reset NOR and the output-stage spare groups by query,
rewires 50 spares, times the reconnected database at SS, routes the 106
touched nets again and writes the database, DEF, netlist and SPEF. It took
13 s on 8 threads, detailed routing included. The ECO's whole sign-off run
``so_eco1_rec`` gave SIGNOFF PASS apart from the record, which it wrote.

Attempts
--------

The stage times the path from the ``rnd`` flip-flops to each phase's bit 0
through the reset NOR's data pin. The first version timed the ``out``
register's worst path, which is the reset's own (230 ps of slack), and saw no
change at all. The change's cost is the growth of the latest arrival at that
pin, before routing from placement estimates on both databases, and after
routing from extraction. The budget is 183 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Attempt
     - Result
     - Decision
   * - Bit pairs 1-2 to 9-10 in fixed order, NOR of pairs across the two
       groups
     - phase 0 costs 217.6 ps before routing. Bit 2's QN also drives a 44 um
       scan wire to phase 3's ``rnd_result[11]``, so its clock to output was
       149 ps at a 137 ps slew (10.6 fF).
     - The stage stopped on the budget.
   * - Each group's NOR takes its own two pairs, bits nearest the east group
       there
     - phase 0 costs 197.4 ps
     - The stage stopped on the budget.
   * - Loads more than 20 um from an ``rnd`` flip-flop moved behind a spare
       ``BUFx4``
     - phase 0 costs 170.7 ps before routing and 167.6 ps after it; every
       phase within budget
     - Kept as ``eco_12``.

The two buffered loads are scan inputs: phase 3's ``rnd_result[11]`` (44 um
from phase 0's bit 2) and phase 0's ``rnd_result[9]`` (29 um from phase 2's
bit 0). Each buffer adds one cell to a shift path and changes no function.

Gates used
----------

.. list-table:: Spare cells used, by kind and region (floorplan check on ``eco_12``)
   :header-rows: 1

   * - Cell
     - Output stage, used
     - Output stage, free
     - Array and bus unit
   * - ``NAND2x1``, ``NOR2x1``, ``AOI22xp5``, ``OAI22xp5``, ``AO22x1``
     - 8 each
     - 0
     - 38 each, free
   * - ``INVx2``
     - 8
     - 8
     - 76, free
   * - ``BUFx4``
     - 2 (groups 01 and 05)
     - 6
     - 38, free
   * - ``DFFHQNx1``
     - 0
     - 8
     - 38, free

Each phase takes the two groups of the output row at its height: 00 and 01
for phase 0, 02 and 03, 04 and 05, 06 and 07 for phase 3. The clamp has four
levels before the reset NOR on every phase (the stage allows five).

Timing
------

.. list-table:: ``rnd`` to bit 0 of ``out``, SS (run ``eco_12``)
   :header-rows: 1

   * - Phase
     - 1.1 routed slack (ps)
     - Cost before routing (ps)
     - Cost after routing (ps)
     - 1.2 routed slack (ps)
   * - 0
     - 729.4
     - 170.7
     - 167.6
     - 574.8
   * - 1
     - 704.2
     - 131.0
     - 135.4
     - 581.9
   * - 2
     - 692.3
     - 143.5
     - 154.2
     - 552.1
   * - 3
     - 705.8
     - 128.4
     - 138.9
     - 580.0

The new wires pass close to other nets of the output stage, and their
coupling slowed neighbouring paths by up to 2.2 ps. The ``rnd`` row of the
stage table fell from 50.1 to 47.9 ps on a path that the ECO does not touch
(``cpa_sum[28]`` to ``rnd_result[11]`` of phase 0), where every net of the
path gained 0.01 to 0.04 fF. It keeps the 47 ps margin by 0.9 ps. The sign-off
run's worst setup path lies elsewhere and did not move.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (``so_release11``, ``power_11``)
     - 1.2 (``so_eco1_rec``, ``eco_12``)
   * - setup slack at SS, sign-off
     - +51.9 ps
     - +51.9 ps
   * - hold slack at FF, sign-off
     - +9.4 ps
     - +9.4 ps
   * - stage table, ``pre`` / ``pp`` / ``csa`` / ``cpa`` / ``rnd``
     - 50.6 / 50.1 / 50.1 / 51.7 / 50.1 ps
     - 50.6 / 49.8 / 50.1 / 50.6 / 47.9 ps
   * - stage table, ``out`` registers / ``out_*`` ports
     - 230.5 / 187.3 ps
     - 230.4 / 185.8 ps
   * - standard cells' power in the workload
     - 8.422 mW
     - 8.434 mW (goal at most 8.45 mW)
   * - flip-flops / logic / clock trees
     - 4.326 / 2.455 / 1.641 mW
     - 4.332 / 2.460 / 1.641 mW
   * - total power, SRAMs included
     - 19.932 mW
     - 19.944 mW
   * - static IR drop
     - 0.60%
     - 0.60%
   * - nets rerouted
     - none
     - 107 of 28,327 (goal at most 283)
   * - cells added, removed, moved, resized
     - none
     - none
   * - hold buffers (before scan inputs)
     - 409 (126)
     - 409 (126)
   * - spare cells used
     - 0 of 414
     - 50 of 414
   * - wire length, vias
     - 144.15 mm, 216,068
     - 144.63 mm, 216,482
   * - layers changed against 1.1
     - none
     - 13: M1 to M7 and V1 to V6
   * - DRC, router violations
     - 0 on 36 of 88 windows, 0
     - 0 on 36 of 88 windows, 0

The change costs 0.012 mW of standard-cell power, 0.006 mW in the flip-flop
group and 0.005 mW in the logic group, and leaves 0.016 mW of the goal. A metal-only change cannot
swap a cell's flavour, so that headroom is what a later change has, unless it
is laid out again.

Checks
------

Each check below ran on ``eco_12``.

::

    stage_table: PASS: every stage and path keeps the margin of 47 ps at SS, worst 47.9 ps
    slvt_share: PASS: 37 SLVT of 24559 standard cells, 0.151% against a limit of 32%
    scan_shift: PASS: all 8 chains shift their pattern through
    reset_x: PASS: no control output unknown after reset
    floorplan_check: pass: spares used: 50 used, 364 free, used ones allowed in output
    mask_diff: PASS: 13 layers differ, all on M1 to M7 or V1 to V6 (...), and no cell placement differs
    equivalence: the proof fails, as it must, at out_data\[(0|12|24|36)\]
    eco-bench: PASS: each testbench passes on its own netlist and fails on the other

The equivalence tool proved the ECO's netlist equal to the patched RTL, and
the same job found release 1.1's netlist different at ``out_data[0]``. The
mask comparison failed, as it must, on copies of the 1.2 GDS with one cell
moved, a shape added on M8 or on the boundary, an unknown layer, and a
truncated or empty file, and passed a copy with one M3 wire changed (``make
eco-checks-bad``).

Weaknesses: the OR2 and the last AOI22 of each phase take one net on both
inputs of a pair, so those pins are redundant and some stuck-at faults on them
are not observable. The ``rnd`` row of the stage table keeps only 0.9 ps above
the margin, and 0.016 mW of the power goal is left. The copy's design JSON
names ``build/eco1/constraints/``, while the modes of the shared sign-off
settings name ``constraints/``, and the sign-off run notes that. Both folders
hold the same files.

Not checked: the power and IR figures rest on the SRAMs' typical-only view and
assumed 1.5 mW, as in release 1.1. DRC ran on 36 of the 88 windows that the
sign-off command draws. The spare flip-flops and the spares of the array and
the bus unit were not touched, and no trial used them.
