16-tap derivative
=================

The derivative is laid out by release 1.1's scripts in ``build/t16/layout/``,
with its own constraints and ``t16/settings.mk``. Runs ``t16_a`` to ``t16_d``
are ``make t16-layout`` at 8 threads, and ``t16_rvt`` and ``t16_nt`` are the
same with one setting more on the command line, each in a scratch folder. The
whole flow takes about 2.5 minutes. Power comes from the sign-off command,
from whole runs (``so_t16_a``, ``so_t16_b``, ``so_t16_d``) or from its power
check alone (``so_t16_pwr_*``). The derivative's sign-off run with
``--record`` is ``so_t16_rec`` on ``t16_d``.

Synthesis and outline
---------------------

Synthesis of the copy at 941 ps gives 17,802 cells with 2,747 flip-flops,
2,732.7 um² with the four SRAMs, and its layout estimate meets the clock with
10 ps. The netlist is proved equal to the derivative's RTL
(``make t16-equiv-synth``), and so is the routed one (``make t16-equiv``).

The first floorplan derived the outline from that netlist, with no width
given::

    flow: cells with scan flip-flops 2631.1 um2, macros 351.1 um2, notched core target 5696.5 um2
    flow: outline 98.550 x 65.610 um

The width of 98.550 um was then frozen in ``t16/settings.mk``, and every run
below uses it. The scan swap leaves the notched core at 52.98%.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 10 34 26 30

   * - Run
     - Change and reason
     - Worst paths at SS (flow)
     - Result
   * - ``t16_a``
     - release 1.1's scripts with the derivative's settings
     - ``csa`` 50.2 ps, ``cpa`` 50.3 ps, ``pp`` and ``pre`` 50.6 ps
     - ``so_t16_a``: 7.38 mW. ``slack`` failed removal in shift mode at TT by
       0.9 ps, ``rst_n`` to ``u_ahb.u_clk_reset_sync.sync_release_first``. The
       pin comparison failed: on the south edge ``scan_in[2]`` came after
       ``hwdata[9]``, because release 1.1's rule spreads the scan pins over
       the width and the bus pins at a fixed pitch.
   * - ``t16_b``
     - Shift mode takes the functional mode's removal exception on the reset
       synchronizers, with its reason (release 1.1 keeps 62.6 ps there). The
       south pitches and offsets are scaled by the width, 0.8964.
     - ``csa`` 50.1 ps, ``pp`` and ``rnd`` 50.2 ps
     - ``so_t16_b``: ``slack`` passes, 7.44 mW. The pin comparison still
       failed at ``scan_in[3]`` and ``scan_en``, which lie on neighbouring M5
       tracks in release 1.1, so any rounding can swap them.
   * - ``t16_c``
     - The south pins are laid out as on the 109.944 um outline, scaled about
       the clock pin, and each takes the first track of its layer past the
       pin before it.
     - ``csa`` 50.3 ps, ``pp`` 50.4 ps, ``rnd`` 50.8 ps
     - pin order equal on every side; 7.50 mW (``so_t16_pwr_c``), 145
       ``clk`` tree buffers
   * - ``t16_rvt``
     - The clock trees took 1.33 to 1.44 mW, and LVT ``BUFx16f`` behind the
       clock gates had stayed LVT through power recovery. Build both trees
       from RVT buffers (``FLOW_CLOCK_FLAVOUR=R``).
     - ``pp`` 50.0 ps, ``pre`` 50.1 ps; ``clk`` insertion 211 to 230 ps
       against 156 to 172 ps
     - 7.54 mW (``so_t16_pwr_rvt``): the clock trees took 1.45 mW and the hold
       buffers more. Dropped.
   * - ``t16_d``
     - Global placement spread the cells evenly at 53%, so every net was as
       long as the whole core allowed. Pack it to 70% (``FLOW_PLACE_DENSITY``):
       legalized wire 86.7 mm against 101.1 mm, global routing with 4 spots at
       capacity against 8.
     - ``pp``, ``csa`` and ``rnd`` 50.1 ps, ``cpa`` 52.2 ps
     - 7.32 mW (``so_t16_d``, ``so_t16_rec``), 118 ``clk`` tree buffers.
       Kept.
   * - ``t16_nt``
     - The grade's ``hclk`` tree showed that the builder's timing mode can
       add buffers that no path needs. Build the trees of ``t16_d`` without
       it (``FLOW_CTS_OPTIONS=-no_timing``).
     - ``csa`` 50.0 ps; 127 ``clk`` and 25 ``hclk`` tree buffers against 118
       and 14
     - 7.37 mW (``so_t16_pwr_nt``). Dropped.

Every run met timing, routed with 0 violations and needed no hold buffer in
the hold ECO but ``t16_nt`` (3). Only ``t16_d`` was carried through the own
checks, the hand-off and the record run.

Power
-----

The power goal of 7.0 mW is missed. The bound scales release 1.1's power by
cell counts, which holds only if each cell toggles as often as in release 1.1.
It does not: the derivative's workload toggles its nets more often. The mean
toggle rate per net, from the activity files of ``so_release13``'s release
1.1 run and of ``so_t16_d``, is:

.. list-table:: Toggles per second per net in the workload
   :header-rows: 1

   * - Nets
     - Release 1.1
     - Derivative
     - Change
   * - input history
     - 5.23e8
     - 5.52e8
     - +6%
   * - ``pre``
     - 5.14e8
     - 5.42e8
     - +5%
   * - ``pp``
     - 3.87e8
     - 4.18e8
     - +8%
   * - ``csa``
     - 4.43e8
     - 4.88e8
     - +10%
   * - ``cpa``
     - 4.81e8
     - 5.17e8
     - +8%
   * - all others
     - 1.50e8
     - 1.69e8
     - +13%

The per-cell power follows: each ``SDFHx1_ASAP7_75t_R`` takes 1.36 uW against
1.28 uW, and the 2,848 ``FAx1_ASAP7_75t_R`` full adders take 0.764 mW, about
as much as release 1.1's 3,424. Three layouts with release 1.1's methods and
two changes aimed at power gave 7.32 to 7.54 mW, and the best is 0.32 mW over
the bound. The goal stands in ``signoff/pending`` under
``bwl_fir_t16:goals:standard_cell_power_mw``.

.. list-table:: Standard cells' power in the workload by group, in mW
   :header-rows: 1

   * - Group
     - Release 1.1 (``so_release12``)
     - Scaled (bound's derivation)
     - ``t16_a``
     - ``t16_c``
     - ``t16_d``
   * - flip-flops
     - 4.33
     - 3.50
     - 3.72
     - 3.79
     - 3.72
   * - logic, hold buffers included
     - 2.45
     - 1.98
     - 2.28
     - 2.28
     - 2.27
   * - clock trees and gates
     - 1.64
     - 1.33
     - 1.38
     - 1.44
     - 1.33
   * - total (bound 7.0, with 0.2 for trunk and output stage)
     - 8.42
     - 6.80
     - 7.38
     - 7.50
     - 7.32

Against release 1.1
-------------------

Release 1.1's figures come from its sign-off run of release 1.3
(``so_release13``, equal to ``so_release12``), the derivative's from
``so_t16_rec`` and ``make t16-own-checks`` on ``t16_d``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Derivative
   * - synthesized cells, flip-flops
     - 22,097, 3,397
     - 17,802, 2,747
   * - placed cells
     - 24,559
     - 19,667
   * - flip-flops, clock gates, clock buffers
     - 3,397, 68, 160
     - 2,747, 58, 136
   * - hold buffers, other buffers and inverters, logic gates
     - 409, 4,170, 15,895
     - 319, 3,065, 12,882
   * - spare cells
     - 460 in 46 groups, 1.4% of the cell area
     - 460 in 46 groups, 1.66%
   * - cells by flavour (LVT, SLVT, RVT)
     - 4,195, 37, 20,327
     - 2,964, 70, 16,633
   * - standard-cell area
     - 3,501.9 um²
     - 2,861.6 um²
   * - die area, utilization after the scan swap
     - 8,044.6 um², 52.99%
     - 6,465.9 um², 52.98%
   * - stage table at SS, worst
     - 50.1 ps (``pp``, ``csa``, ``rnd``)
     - 50.1 ps (``pp``, ``csa``, ``rnd``)
   * - ``pre``, ``cpa``, ``in``, ``out`` registers
     - 50.6, 51.7, 295.9, 230.5 ps
     - 50.6, 52.2, 154.8, 188.2 ps
   * - ``out_*`` ports, worst input path
     - 187.3 ps, 274.1 ps
     - 136.2 ps, 233.1 ps
   * - setup at SS, hold at FF (sign-off)
     - +51.9 ps, +9.4 ps
     - +57.8 ps, +7.9 ps
   * - standard cells' power
     - 8.42 mW
     - 7.32 mW (bound 7.0, scaling 6.80)
   * - static IR drop, ``VDD``
     - 0.60%
     - 0.60%
   * - hold buffers, before scan inputs
     - 409, 126
     - 319, 76 (ceilings 560, 270)
   * - ``clk`` insertion at SS, skew at the registers
     - 144.8 to 186.1 ps, 28.0 ps
     - 143.4 to 187.3 ps, 28.7 ps
   * - ``hclk`` insertion at SS
     - 114.5 to 138.1 ps
     - 88.8 to 116.8 ps
   * - port registers from the mean arrival
     - 19.5 ps
     - 12.9 ps
   * - wire length
     - 144.2 mm
     - 98.8 mm
   * - global routing spots at capacity
     - 10
     - 4, in the south band over the bus pins
   * - router violations, DRC
     - 0, 0
     - 0, 0

The workload of ``so_t16_rec`` ran at 0.941 ns, and every run took the
16-tap cases after reading ID at power-up, as its logs show::

        0.000 ns workload: seed 1, clk period 0.941 ns, hclk period 4.000 ns
       80.877 ns workload: read 257 words from build/t16/tests/cases/responses_t16.hex
       80.877 ns directed: read 1024 words from build/t16/tests/cases/registers_t16.hex

The testbench fails a run whose ID does not read 0x4257_01xx with a tap count
of 14, 16, 18 or 20, and it picks the cases by the count that ID gives. No log
line prints the ID value itself.

Not checked
-----------

The power and IR figures rest on the workload run and on the SRAMs' assumed
1.5 mW each, and timing at the SRAM pins on their typical-only view. DRC ran on
36 of the die's 70 windows. ``t16_c``, ``t16_rvt`` and
``t16_nt`` were judged by the flow's timing and the power check alone, not by a
whole sign-off run. The four-state reset simulation and the scan shift
simulation run on the derivative's RTL and routed netlist at their own clocks,
as for release 1.1.
