IR drop at the SRAMs
====================

The five SRAMs now have a power grid of their own on M5. Both layouts below
come from the same synthesis at 20 taps (22,097 cells) and the same flow, apart
from the grid: ``ir_0`` has the old grid and ``ir_1`` the new one.

Cause
-----

On the old grid the whole sign-off run found the worst static drop at the
SRAMs' supply pins, 1.60% of 700 mV against the block's 1% share::

    drop/VDD 1.6024 % (at most 3), 11.2 mV at g_bank[4].u_bank.u_sram.u_ram (90.151, 3.12)
    drop/VSS 1.351 % (at most 3), 9.46 mV at g_bank[4].u_bank.u_sram.u_ram (90.151, 2.736)

All five SRAMs read 9.1 to 11.2 mV on VDD, and the cells in the bottom 10 um,
which share their straps, up to 6.7 mV. The rest of the core stayed under
2.4 mV. (The earlier layout ``route_5`` read 1.57% and 1.36%.)

Each SRAM has eight supply pins of each net on M4, only 0.096 um wide, and
the core's 0.12 um M5 straps at 5.4 um crossed them two or three times. The
segment currents of the IR check show each SRAM's 2.1 mA entering its pins
near the middle of the macro. From there it ran up to 3 um along a pin,
through a two-cut V4 via, along the thin strap and up a six-cut stack to the
M8 strap at y = 4.6 um, about 1 mA in each stack. Summed with the kit's
sheet and cut resistances, the worst path of each layout breaks down as
follows (the sums come within 0.2 mV of the reported drops).

.. list-table:: Drop along the worst SRAM's VDD path (mV)
   :header-rows: 1

   * - Segment
     - ``ir_0``, bank 4
     - ``ir_1``, bank 1
   * - M4 supply pin
     - 3.2
     - 0.8
   * - V4
     - 1.8
     - 0.4
   * - M5 strap
     - 1.0
     - 0.4
   * - stack from M5 to M8
     - 4.5
     - 1.0
   * - M8 to the M9 pin
     - 0.7
     - 1.8
   * - sum
     - 11.2
     - 4.4

Fix
---

The SRAM grid in the power grid script now draws M5 straps over each macro,
0.312 um wide at a pitch of 2.16 um for each net, with VDD and VSS 1.08 um
apart. Seven straps of each net cross all eight pins of that net, each
crossing with a five-cut V4 via. Every strap is stacked to the M8 strap of its
net above the macro with 6 by 4 cuts, whose M6 pad stays 0.44 um tall. The
core's M5 and M6 straps now stop at the 1.08 um halo. The M8 and M9 mesh and
the M9 pins are unchanged.

Over an SRAM the straps take 29% of M5. Where a scan pin on M5 lies at the
south edge under an SRAM, the straps next to it start above it, and the
router reached every such pin without a violation.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ir_0``
     - ``ir_1``
   * - static drop, VDD
     - 1.60% (11.2 mV, bank 4)
     - 0.60% (4.19 mV, bank 1)
   * - static drop, VSS
     - 1.35% (9.46 mV, bank 4)
     - 0.58% (4.07 mV, bank 3)
   * - SRAM supply pins, VDD
     - 9.1 to 11.2 mV
     - 3.6 to 4.2 mV
   * - cells in the bottom 10 um, VDD and VSS
     - 6.7 mV, 3.6 mV
     - 3.1 mV, 2.6 mV
   * - rest of the core, VDD and VSS
     - 2.4 mV, 2.5 mV
     - 2.4 mV, 2.5 mV
   * - power in the workload
     - 20.39 mW
     - 20.38 mW
   * - setup and hold slack, sign-off
     - +0.199 ns, +0.0102 ns
     - +0.195 ns, +0.0104 ns
   * - setup and hold WNS, flow
     - +0.187 ns, +10.6 ps
     - +0.170 ns, +10.9 ps
   * - gcell edges over the global router's adjusted capacity
     - 31
     - 16
   * - signal wire length
     - 141,934 um
     - 141,548 um
   * - router violations, DRC
     - 0, 0
     - 0, 0

The new grid passes the grid check and the block's goal, and the drop now sits
at the SRAM whose middle lies farthest from an M9 pin of its net::

    drop/VDD 0.59929 % (at most 3), 4.19 mV at g_bank[1].u_bank.u_sram.u_ram (34.423, 3.12)
    drop/VSS 0.58214 % (at most 3), 4.07 mV at g_bank[3].u_bank.u_sram.u_ram (71.575, 2.736)
    goals: ir_drop_pct 0.59929 (at most 1)

The largest share of what is left is the M8 strap between the stacks and the
M9 pins, 10.8 um apart for each net. Pins over the south band would be the
next step if the block's share shrinks.

Not checked
-----------

``ir_1`` was judged on power, IR drop, grid, routing, DRC and slack only.
DRC ran on 36 of the die's 96 windows. It adds 180 markers of V6.M7.AUX.2 at
the wider stacks, a rule that stock blocks break too, so sign-off does not
judge it. The first power run of ``ir_1`` stopped in the workload, which did
not end within 60 us with the testbench edits then in the working tree. Power
and IR drop were judged again on the same layout with the committed
testbench.
