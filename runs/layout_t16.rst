16-tap derivative
=================

The derivative is laid out by release 1.1's scripts in ``build/t16/layout/``,
with its own constraints and ``t16/settings.mk``. Runs ``t16_a`` to ``t16_e``
are ``make t16-layout`` at 8 threads with the settings of their row, each
from scratch or in a scratch folder. The whole flow takes about 2.5 minutes.
Power comes from the sign-off command, from whole runs (``so_t16_a``,
``so_t16_b``, ``so_t16_d``) or from its power check alone (``so_t16_pwr_*``).
The derivative's sign-off run with ``--record`` is ``so_t16_rec`` on
``t16_e``, the layout that is kept.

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
     - ``csa`` 50.3 ps, ``pp`` 50.4 ps, ``cpa`` 51.1 ps
     - pin order equal on every side, every own check passes; 7.50 mW
       (``so_t16_pwr_c``), 145 ``clk`` tree buffers
   * - ``t16_rvt``
     - The clock trees took 1.32 to 1.44 mW, and LVT ``BUFx16f`` behind the
       clock gates had stayed LVT through power recovery. Build both trees
       of ``t16_c`` from RVT buffers (``FLOW_CLOCK_FLAVOUR=R``).
     - ``pp`` 50.0 ps, ``pre`` 50.1 ps; ``clk`` insertion 211 to 230 ps
       against 165 to 177 ps in the tree builder's report
     - 7.54 mW (``so_t16_pwr_rvt``): the clock trees took 1.45 mW and the hold
       buffers more. Dropped.
   * - ``t16_d``
     - Global placement spreads the cells evenly at 53%. Pack it to 70%
       (``FLOW_PLACE_DENSITY=0.70``): legalized wire 86.7 mm against
       101.1 mm.
     - ``pp``, ``csa`` and ``rnd`` 50.1 ps, ``cpa`` 52.2 ps
     - 7.32 mW (``so_t16_d``, whole run), but the placement check of the CI
       dry run failed: the west band is 1.8% full, the east column 16.5% and
       phase row 2 66.3%, against the core's 55.2% and the specification's 10
       points. Dropped.
   * - ``t16_d60``
     - Pack to 60% in place of 70%.
     - placement only
     - legalized wire 95.6 mm, and the west band 31.1% full against 56.9%,
       so the placement check fails again. Not routed.
   * - ``t16_nt``
     - The grade's ``hclk`` tree showed that the builder's timing mode can
       add buffers that no path needs. Build the trees of ``t16_d`` without
       it (``FLOW_CTS_OPTIONS=-no_timing``).
     - ``csa`` 50.0 ps
     - 7.37 mW (``so_t16_pwr_nt``), dropped with ``t16_d``
   * - ``t16_e``
     - The same on ``t16_c``, with even density
     - ``pp`` 50.1 ps, ``csa`` and ``rnd`` 50.5 ps; 108 ``clk`` and 17
       ``hclk`` tree buffers against 145 and 14
     - 7.44 mW (``so_t16_rec``), every own check passes. Kept.

Every run met timing, routed with 0 violations and needed no buffer in the
hold ECO but ``t16_nt`` (3). ``t16_e`` was carried through the own checks,
the placement check, the hand-off and the record run.

Power
-----

The power goal of 7.0 mW is missed. The bound scales release 1.1's power by
cell counts, which holds only if each cell toggles as often as in release 1.1.
It does not: the derivative's workload toggles its nets more often. The mean
toggle rate per net, from the activity files of ``so_release13``'s release
1.1 run and of ``so_t16_rec``, is:

.. list-table:: Toggles per second per net in the workload
   :header-rows: 1

   * - Nets
     - Release 1.1
     - Derivative
     - Change
   * - input history
     - 5.23e8
     - 5.51e8
     - +5%
   * - ``pre``
     - 5.14e8
     - 5.44e8
     - +6%
   * - ``pp``
     - 3.87e8
     - 4.18e8
     - +8%
   * - ``csa``
     - 4.43e8
     - 4.84e8
     - +9%
   * - ``cpa``
     - 4.81e8
     - 5.15e8
     - +7%
   * - all others
     - 1.50e8
     - 1.69e8
     - +13%

The per-cell power follows: each ``SDFHx1_ASAP7_75t_R`` takes 1.39 uW against
1.29 uW, and the derivative's 2,895 ``FAx1_ASAP7_75t_R`` full adders take
0.767 mW, as much as release 1.1's 3,424 (0.772 mW). Seven layouts gave 7.32 to
7.54 mW. The lowest needs a packed placement that the specification's
floorplan rules forbid, and the kept layout takes 7.44 mW, 0.44 mW over the
bound. The goal stands in ``signoff/pending`` under
``bwl_fir_t16:goals:standard_cell_power_mw``.

.. list-table:: Standard cells' power in the workload by group, in mW
   :header-rows: 1

   * - Group
     - Release 1.1 (``so_release12``)
     - Scaled (bound's derivation)
     - ``t16_c``
     - ``t16_d``
     - ``t16_e``
   * - flip-flops
     - 4.33
     - 3.50
     - 3.79
     - 3.72
     - 3.79
   * - logic, hold buffers included
     - 2.45
     - 1.98
     - 2.28
     - 2.27
     - 2.29
   * - clock trees and gates
     - 1.64
     - 1.33
     - 1.44
     - 1.33
     - 1.36
   * - total (bound 7.0, with 0.2 for trunk and output stage)
     - 8.42
     - 6.80
     - 7.50
     - 7.32
     - 7.44

Against release 1.1
-------------------

Release 1.1's figures come from its sign-off run of release 1.3
(``so_release13``, equal to ``so_release12``), the derivative's from
``so_t16_rec`` and ``make t16-own-checks`` on ``t16_e``.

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
     - 19,774
   * - flip-flops, clock gates, clock buffers
     - 3,397, 68, 160
     - 2,747, 58, 129
   * - hold buffers, other buffers and inverters, logic gates
     - 409, 4,170, 15,895
     - 290, 3,166, 12,924
   * - spare cells
     - 460 in 46 groups, 1.4% of the cell area
     - 460 in 46 groups, 1.65%
   * - cells by flavour (LVT, SLVT, RVT)
     - 4,195, 37, 20,327
     - 3,087, 60, 16,627
   * - standard-cell area
     - 3,501.9 um²
     - 2,880.6 um²
   * - die area, utilization after the scan swap, after placement
     - 8,044.6 um², 52.99%, 55.1%
     - 6,465.9 um², 52.98%, 55.3%
   * - stage table at SS, worst
     - 50.1 ps (``pp``, ``csa``, ``rnd``)
     - 50.1 ps (``pp``)
   * - ``pre``, ``csa``, ``cpa``, ``rnd`` registers
     - 50.6, 50.1, 51.7, 50.1 ps
     - 51.3, 50.5, 51.2, 50.5 ps
   * - ``in``, ``out`` registers
     - 295.9, 230.5 ps
     - 298.6, 413.4 ps
   * - ``out_*`` ports, worst input path
     - 187.3 ps, 274.1 ps
     - 152.1 ps, 273.0 ps
   * - setup at SS, hold at FF (sign-off)
     - +51.9 ps, +9.4 ps
     - +58.6 ps, +4.7 ps
   * - standard cells' power
     - 8.42 mW
     - 7.44 mW (bound 7.0, scaling 6.80)
   * - static IR drop, ``VDD``
     - 0.60%
     - 0.60%
   * - hold buffers, before scan inputs
     - 409, 126
     - 290, 93 (ceilings 560, 270)
   * - ``clk`` insertion at SS, skew at the registers
     - 144.8 to 186.1 ps, 28.0 ps
     - 127.7 to 169.6 ps, 28.8 ps
   * - ``hclk`` insertion at SS
     - 114.5 to 138.1 ps
     - 115.1 to 136.4 ps
   * - port registers from the mean arrival
     - 19.5 ps
     - 18.3 ps
   * - wire length
     - 144.2 mm
     - 115.5 mm
   * - global routing spots at capacity
     - 10
     - 3, in the south band over the bus pins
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
36 of the die's 70 windows. ``t16_c``, ``t16_rvt`` and ``t16_nt`` were judged by the flow's timing and
the power check alone, not by a whole sign-off run, and ``t16_d60`` by its
placement alone. Up to release 1.4 make did not track the settings files, so a change
of ``t16/settings.mk`` rebuilt no stage until that stage's database was
removed (``t16_e`` was made by removing ``6_cts.odb``). Since release 1.5 a
changed setting rebuilds the stages that read it (``runs/make_tracking.rst``),
and the derivative's final DEF stayed ``t16_e``'s. The four-state reset simulation and the scan shift
simulation run on the derivative's RTL and routed netlist at their own clocks,
as for release 1.1.
