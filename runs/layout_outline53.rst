Layout at the 53% outline
=========================

The specification's limits now hold the die area to 8,020 um² to 8,097 um²,
the range in which the frozen netlist starts at 53% of the notched core. The
outline signed off in ``so_final`` (commit ``e066f8e``) had 8,143.8 um² and
started at 52.4%. The floorplan now sizes the outline for 53% and the
floorplan check allows 52.75% to 53.25%. The netlist (22,097 cells), the grid
and every other stage are unchanged. Run ``outline_53`` is ``make final`` on
the new outline, with the hold ECO stage described below, and ``so_outline53``
is the whole sign-off run on it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``so_final`` (before)
     - ``outline_53`` and ``so_outline53`` (after)
   * - outline
     - 110.484 um by 73.710 um, 8,143.8 um²
     - 109.944 um by 73.170 um, 8,044.6 um²
   * - notch
     - 33.156 um by 29.700 um
     - 32.994 um by 29.430 um
   * - utilization at the start, after the scan swap and taps
     - 52.4%
     - 52.99%
   * - utilization at placement
     - 53.8%
     - 54.4%
   * - phase rows, west band, east column, south band at placement
     - 51.7% to 52.2%, 53.0%, 51.9%, 61.7%
     - 52.4% to 53.1%, 53.8%, 52.5%, 61.9%
   * - worst setup at placement, ideal clocks (``csa``)
     - +69.7 ps
     - +52.0 ps
   * - setup at SS (sign-off), TNS
     - +0.195 ns, 0
     - +0.221 ns, 0
   * - hold at FF (sign-off)
     - +0.010 ns
     - +0.009 ns
   * - hold buffers
     - 1,496
     - 1,484 (33 of them from the hold ECO)
   * - global route
     - no overflow, 16 edges over the adjusted capacity
     - no overflow, 18 edges over the adjusted capacity
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0
   * - placed cells (without fill, decap and taps)
     - 24,825
     - 24,670
   * - power in the workload
     - 20.40 mW
     - 20.41 mW
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.60%, 0.58%
     - 0.60%, 0.58%

Placement and routing
---------------------

The bands fill by 0.6 to 0.9 points more, in proportion to the smaller core,
and their spread is unchanged. The worst path at placement is the same in both
layouts, from ``pp_carry_q[7]`` of tap 5 into ``csa_bits[7]`` of its phase,
with 17.7 ps less slack in the smaller core. After the tree and repair the
routed layout has more setup slack than before (worst stage ``cpa`` at
+215.3 ps against ``csa`` at +169.7 ps), because repair ended on different
paths, and no stage is worse than +215 ps.

The global router reports the edges over its adjusted capacity (a quarter of
each layer held back), all with free tracks. They lie where they lay before:
at the bus pins on the south edge (x from 40 um to 64 um, y under 7 um) and at
the inner corner of the notch (x from 75 um to 81 um, y from 41 um to 43 um).
Detailed routing ends with no violation.

Hold at the bus ports
---------------------

The first whole sign-off run on the new layout (``so_53``) failed hold at FF
in both modes::

    fail hold/func/FF: -0.001453 ns (at least 0), hwdata[0] to g_bank[1].u_bank.u_sram.u_ram/wd_in[0]; 3 of 7026 endpoints miss, by 0.001937 ns in all

The flow's own report gave that path +1.9 ps. The input budget of ``hwdata``
counts from the clock arrival at a reference register, which the constraints
choose at each corner. With both corners loaded the flow took
``u_ahb.bus_coef_data`` (62.8 ps at FF), while sign-off, which times the fast
corner alone, took ``coef_shadow[11]`` of bank 1 (60.3 ps). The SRAM's 50 ps of
hold leaves no room for that difference. On the old outline the same path had
12.5 ps.

A hold ECO stage now runs on the routed database with the fast corner alone.
It extracts the wires and puts a buffer directly before each endpoint within
5 ps, for up to three rounds, each with its routing. Two other forms were
tried first:

* ``repair_timing -hold`` in the same fast-corner session (``so_55``) met hold,
  but its buffers on the nets shared by three SRAMs broke the slew limit at SS,
  which that session cannot see (``hold2585/Y`` 0.422 ns against 0.32 ns).
* The same repair with both corners and a 10 ps margin inserted 414 buffers,
  because nearly every endpoint then lay within the margin.

A buffer that drives one pin keeps its slew at SS. The ECO took two rounds and
33 buffers (worst hold at FF -3.4 ps, then +1.4 ps, then +6.1 ps), left setup
unchanged, and ``so_outline53`` passed with +8.8 ps of hold at FF.

Hold buffers
------------

The project's hold-buffer report follows each buffer to its endpoint and back
to the start of its chain.

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - ``so_final`` layout
     - ``outline_53``
   * - scan inputs (shift paths), alone or with a gate input
     - 1,215
     - 1,157
   * - SRAM inputs, from the bus ports
     - 105
     - 131
   * - SRAM inputs, from logic
     - 20
     - 27
   * - sample clock registers
     - 128
     - 147
   * - bus registers, synchronizers, gate inputs
     - 28
     - 22
   * - all
     - 1,496
     - 1,484

Shift paths dominate. Of the 3,385 scan flip-flops, 927 have buffers before
their scan input, 705 of them one, 221 two and one three. Timed after the tree and before
any hold repair, 37 of these paths missed hold at FF and 517 more had less than
10 ps, because each joins a flip-flop to its neighbour with only its
clock-to-output delay against 8 ps of uncertainty. Every repair pass (after
the tree, in shift mode, at global route and after extraction) then buffers
those within its margin. A trial with 5 ps instead of 10 ps at the tree and at
global route (``flow54``) moved buffers from the tree stage to the route stage
and saved 14 in all (1,437), with setup and hold within 1 ps, so it was not
kept. Ordering the chains by clock arrival after the tree was not tried. The
buffers on shift paths toggle with their flip-flop's output in functional mode
as well, so they cost switching power there.

Not checked
-----------

The DRC deck ran on 36 of 88 windows, as in every run. SRAM timing and power
rest on the typical-only view, and the SRAMs' 1.5 mW each is the
specification's assumption, so those figures are estimates.
