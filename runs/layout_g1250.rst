1.25 GHz grade
==============

The 1.25 GHz grade is laid out by release 1.1's scripts in
``build/g1250/layout/``, with the grade's constraints and
``g1250/settings.mk``: power recovery and the repair after global routing aim
at 43 ps, and the output registers take the LVT scan twin. Floorplan, SRAM
places, grid, pins and outline are release 1.1's. Runs ``g1250_a`` to
``g1250_c`` are ``make g1250-layout`` at 8 threads, each from the stage that
the change before it touched. The whole flow takes about 2.5 minutes. The
grade's sign-off run with ``--record`` is ``so_g1250_rec`` on ``g1250_c``,
and it gave SIGNOFF PASS. Release 1.5 replaces ``g1250_c`` with ``g1250_d``,
whose clock trees are built without the tree builder's timing mode, recorded
in ``so_g1250_rec15``.

Synthesis
---------

Synthesis of the grade's copy at 800 ps gives 21,846 cells, 6.0% of them
SLVT, and its layout estimate meets the clock with 2 ps. Release 1.1's
synthesis at 941 ps gave 22,097. Builds with more effort and with a late
derate 5% over the constraints' were tried by their timing reports alone and
were not laid out, because the first layout met every target. The netlist is
proved equal to the grade's RTL (``make g1250-equiv-synth``), and so is the
routed one (``make g1250-equiv``).

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Run
     - Change and reason
     - Worst paths
     - Result
   * - ``g1250_a``
     - release 1.1's scripts with the grade's settings
     - 72.4 ps before power recovery; after it ``pp``, ``csa``, ``cpa`` and
       ``rnd`` at 43.0 ps, ``out_*`` ports 52.1 ps
     - setup +46.2 ps and 9.94 mW (``so_g1250_a``, timing and power only);
       the floorplan check failed: 3.13 spare groups per 1000 um² in the
       south band against 5.28 in the array
   * - ``g1250_b``
     - The bus unit's spare groups are spread over the box of its registers,
       and timing at 800 ps pulled ``u_ahb.u_ack_sync.sync_first`` up to
       y = 21 um, out of the 11.6 um south band, so half the groups landed
       above it. The box is now clipped to the south band, which leaves
       release 1.1's groups where they were.
     - 68.6 ps before power recovery; ``out_*`` ports 44.5 ps
     - floorplan check passes; the whole sign-off run ``so_g1250_b`` failed
       only ``electrical``: ``hold2815/Y`` 332 ps and ``hold2391/Y`` 325 ps
       against the 320 ps slew limit at SS
   * - ``g1250_c``
     - Both hold buffers drive SRAM data inputs, and power recovery had
       swapped them from SLVT to RVT, which it judged by setup alone. It now
       takes back every swap whose output breaks the slew limit (2 here, 0
       in release 1.1).
     - stage table worst 43.0 ps (``pp``, ``csa``), ``out_*`` ports 44.5 ps
     - ``so_g1250_rec``: SIGNOFF PASS, every goal met

Setup slack at SS by stage through ``g1250_c`` (``make g1250-layout``
reports, in ps) shows where repair and power recovery acted:

.. list-table::
   :header-rows: 1

   * - Stage
     - placed
     - clock tree
     - routed
     - final
   * - ``pre``
     - 31.5
     - 76.7
     - 80.4
     - 43.2
   * - ``pp``
     - 20.2
     - 72.5
     - 83.8
     - 43.0
   * - ``csa``
     - 2.7
     - 62.9
     - 68.6
     - 43.0
   * - ``cpa``
     - 29.2
     - 76.8
     - 79.1
     - 43.1
   * - ``rnd``
     - 87.7
     - 104.8
     - 107.1
     - 45.0
   * - ``out_*`` ports
     - 110.0
     - 87.7
     - 95.2
     - 43.2

Global routing left 13 spots at their capacity, all in the south band over
the bus unit (10 in release 1.1), and detailed routing ended with 0
violations.

Cells by threshold voltage
--------------------------

.. list-table:: Standard cells of the final layouts, fill, decap and tap cells left out
   :header-rows: 1

   * - Flavour
     - Release 1.1 (``power_11``)
     - Grade (``g1250_c``)
   * - RVT
     - 20,327
     - 18,494
   * - LVT
     - 4,195
     - 5,695
   * - SLVT
     - 37 (0.15%)
     - 577 (2.33%)
   * - all
     - 24,559
     - 24,766

Power recovery swapped 9,165 cells to a slower flavour and kept 2,261 of the
11,493 that had one. The 50 output registers (``out_data``, ``out_valid`` and
``out_marker``) are LVT by the grade's setting.

Against release 1.1
-------------------

Release 1.1's figures come from run ``so_release12`` (its sign-off of release
1.1's layout) and ``power_11``, and the grade's from ``so_g1250_rec``, the
grade's own checks and ``make g1250-handoff`` on ``g1250_c``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 at 941 ps
     - Grade at 800 ps
   * - setup slack at SS (margin)
     - +51.9 ps (47)
     - +46.2 ps (40)
   * - stage table, ``pre`` / ``pp`` / ``csa`` / ``cpa`` / ``rnd``
     - 50.6 / 50.1 / 50.1 / 51.7 / 50.1 ps
     - 43.2 / 43.0 / 43.0 / 43.1 / 44.9 ps
   * - ``in`` and ``out`` registers
     - 295.9 and 230.5 ps
     - 77.1 and 234.7 ps
   * - ``out_*`` ports (budget 443 and 302 ps)
     - 187.3 ps
     - 44.5 ps
   * - hold at FF
     - +9.4 ps
     - +10.5 ps
   * - standard cells' power in the workload
     - 8.42 mW (limit 8.45)
     - 9.95 mW (limit 11.0, and 10.47 at release 1.0's energy a sample)
   * - flip-flops / logic / clock trees
     - 4.33 / 2.45 / 1.64 mW
     - 4.80 / 3.01 / 2.13 mW
   * - leakage
     - 0.65 mW
     - 0.66 mW
   * - energy a sample, standard cells
     - 1.98 pJ
     - 1.99 pJ
   * - static IR drop, ``VDD``
     - 0.60%
     - 0.71%
   * - standard-cell area, spares included
     - 3,501.9 um²
     - 3,619.9 um²
   * - hold buffers (before scan inputs)
     - 409 (126)
     - 486 (204)
   * - ``clk`` insertion at SS, earliest to latest
     - 144.8 to 186.1 ps
     - 171.3 to 205.0 ps
   * - ``hclk`` insertion at SS, registers
     - 114.5 to 138.1 ps
     - 182.2 to 206.6 ps
   * - clock skew, port registers from the mean
     - 28.0 ps, 19.5 ps
     - 19.1 ps, 12.0 ps
   * - router violations, DRC
     - 0, 0
     - 0, 0

Power recovery gives back only the slack above 43 ps, and at 800 ps much less
of the logic has that much, so logic and clock trees take 1.05 mW more at the
faster clock. The SRAMs' 11.51 mW are unchanged. The ``hclk`` tree is 70 ps
later than release 1.1's, so a chip that balances the bus clock to the block
needs the grade's insertion delays.

Bus clock insertion delay
-------------------------

The grade's ``hclk`` tree is later than release 1.1's because the clock tree
builder made it deeper, not because a path needed it. The difference is
already in ``6_cts``, before any repair, power recovery or hold ECO. Given
the grade's constraints, the builder's timing-driven mode split two gated
branches once more below their gates (bank 1's shadow registers and the 14
registers behind ``u_ahb.u_ctrl_gate``) and then padded every other branch to
match them with buffers of fanout 1. Its log shows::

    release 1.1  [INFO CTS-0018]     Created 21 clock buffers.
                 [INFO CTS-0901]  Latency 118.9 - 125.9 ps, skew 7.0 ps
    grade        [INFO CTS-0018]     Created 42 clock buffers.
                 [INFO CTS-0901]  Latency 174.9 - 177.0 ps, skew 2.1 ps

Power recovery then swaps every ``hclk`` buffer to its RVT twin in both
layouts, as it is meant to. The grade's tree has more buffers in series, so
the swap adds 44 ps to it against 28 ps to release 1.1's, which makes the
68 ps of the hand-off tables.

.. list-table:: Latest ``hclk`` register arrival at SS, no derate (ps)
   :header-rows: 1

   * - Stage
     - Release 1.1
     - Grade
   * - ``6_cts``
     - 96.3 to 113.2
     - 147.7 to 165.2
   * - ``7_route``
     - 95.4 to 110.6
     - 147.9 to 163.0
   * - ``7_power`` to ``8_final``
     - 114.5 to 138.1
     - 182.2 to 206.6

The same tree command on the grade's own placement gives a three-level
``hclk`` tree of 17 to 19 buffers (latency 100 to 109 ps) at a ``clk`` period
of 780, 850, 900 or 941 ps, or with ``-no_timing``, and the deep tree only at
800 and 820 ps. Making the clocks asynchronous or cutting the paths between
them does not change it, and ``hclk`` keeps over 3,200 ps of setup slack. The
deep tree is therefore a fault of the flow: it takes whatever the builder's
timing mode gives, and nothing bounds the insertion delay.

The fix is the flow setting ``FLOW_CTS_OPTIONS``, which passes options to the
tree builder and is empty for release 1.1, the ECO and the grade as released.
With ``FLOW_CTS_OPTIONS=-no_timing`` the grade rebuilt in a scratch folder
through ``8_final`` put ``hclk`` at 93.6 to 124.0 ps at SS, with setup at
+43.0 ps and hold at +8.4 ps by the flow's timing, and 0 router violations.
That trial was not run through sign-off, the power and IR checks or the
equivalence proofs, and repair then chose other flavours for about 1,800
cells, so its power is not known. Release 1.4 kept the grade's DEF of release 1.3. Release 1.5 applies the
setting in ``g1250/settings.mk`` (section "Trees without the builder's timing
mode (release 1.5)" below).

The workload of ``so_g1250_rec`` ran at 0.800 ns, as its log shows::

    0.000 ns workload: seed 1, clk period 0.800 ns, hclk period 4.000 ns

Trees without the builder's timing mode (release 1.5)
------------------------------------------------------

Run ``g1250_d`` is ``make g1250-layout`` at 8 threads with the one line
``FLOW_CTS_OPTIONS := -no_timing`` added to ``g1250/settings.mk``, as the
derivative builds its trees. Settings, constraints and sources are otherwise
those of ``g1250_c``, and make rebuilt ``6_cts`` to ``8_final`` alone
(``runs/make_tracking.rst``). A build of the same commit in an empty build
folder gave the same final DEF, byte for byte (md5
``c569817cc82b27b530ef0e9aa911a6cc``, kept in ``runs/release15_def.md5``).

The change was judged at the clock tree first. The tree builder's log shows
both trees shallower, and ``hclk`` back to release 1.1's shape::

    release 1.1  hclk  Created 21 clock buffers.  Max level of the clock tree: 4.
                       Latency 118.9 - 125.9 ps, skew 7.0 ps
    g1250_c      hclk  Created 42 clock buffers.  Max level of the clock tree: 7.
                       Latency 174.9 - 177.0 ps, skew 2.1 ps
    g1250_d      hclk  Created 19 clock buffers.  Max level of the clock tree: 3.
                       Latency 100.1 - 109.1 ps, skew 8.9 ps
    g1250_d      clk   Created 142 clock buffers. Max level of the clock tree: 5.
                       Latency 168.7 - 184.0 ps, skew 15.3 ps

Setup at SS by stage after the tree and after routing stayed within a few ps
of ``g1250_c``'s, and global routing left 7 spots at their capacity against
10 (all with free tracks), so the run went on to GDS unchanged.

.. list-table:: Worst setup slack at SS by stage, ``g1250_c`` against ``g1250_d``, in ps
   :header-rows: 1

   * - Stage
     - clock tree
     - routed
     - final
   * - ``pre``
     - 76.7, 74.8
     - 80.4, 79.5
     - 43.2, 43.1
   * - ``pp``
     - 72.5, 74.0
     - 83.8, 70.3
     - 43.0, 43.1
   * - ``csa``
     - 62.9, 66.9
     - 68.6, 68.6
     - 43.0, 43.0
   * - ``cpa``
     - 76.8, 74.6
     - 79.1, 80.9
     - 43.1, 43.6
   * - ``rnd``
     - 104.8, 99.1
     - 107.1, 100.1
     - 45.0, 43.4
   * - ``out_*`` ports
     - 87.7, 93.1
     - 95.2, 96.6
     - 43.2, 50.7

The whole sign-off run ``so_g1250_d`` on ``g1250_d`` passed every goal and
failed only ``rebuilt`` (the committed Liberty views were still
``g1250_c``'s) and ``record``. With the new views committed, ``so_g1250_rec15``
with ``--record`` gave SIGNOFF PASS. ``make g1250-checks`` passed on the same
layout: own checks, the hand-off set and its read-back, both equivalence
proofs and the switch alignments.

.. list-table:: The grade before and after, at SS unless named
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``g1250_c`` (``so_g1250_rec``)
     - ``g1250_d`` (``so_g1250_rec15``)
     - Target
   * - ``hclk`` insertion, 188 registers
     - 182.2 to 206.6 ps
     - 93.6 to 124.0 ps
     - within 25 ps of release 1.1's 114.5 to 138.1 ps at each end
   * - ``hclk`` skew at the registers
     - 24.4 ps
     - 30.4 ps
     -
   * - ``hclk`` insertion at FF
     - 99.8 to 111.2 ps
     - 51.4 to 68.2 ps
     - (release 1.1: 63.4 to 75.0 ps)
   * - ``hclk`` insertion, 5 SRAMs, SS and FF
     - 178.7 to 209.1, 94.2 to 111.7 ps
     - 122.7 to 135.3, 61.9 to 72.3 ps
     - (release 1.1: 138.3 to 147.2, 70.9 to 77.5 ps)
   * - ``clk`` insertion, 3,255 registers
     - 171.3 to 205.0 ps
     - 133.0 to 174.7 ps
     - (release 1.1: 144.8 to 186.1 ps)
   * - ``clk`` skew at the registers
     - 33.7 ps
     - 41.7 ps
     - (release 1.1: 41.3 ps)
   * - ``clk`` insertion at FF
     - 101.4 to 123.0 ps
     - 81.5 to 103.8 ps
     - (release 1.1: 86.9 to 110.8 ps)
   * - clock tree buffers and levels
     - ``clk`` 179 on 7, ``hclk`` 42 on 7
     - ``clk`` 142 on 5, ``hclk`` 19 on 3
     - (release 1.1: 134 on 6, 21 on 4)
   * - setup
     - +46.2 ps
     - +47.1 ps
     - at least 40 ps
   * - stage table, worst row
     - 43.0 ps (``pp``, ``csa``)
     - 43.0 ps (``csa``)
     - every row at least 40 ps
   * - ``out_*`` ports in the stage table
     - 44.5 ps
     - 52.1 ps
     - at least 40 ps
   * - hold, worst over SS and FF, both modes
     - +10.5 ps (``func`` at FF)
     - +2.1 ps (``shift`` at SS)
     - at least 0
   * - hold buffers
     - 486, 204 before scan inputs
     - 516, 258 before scan inputs
     - at most 700 and 340
   * - standard cells' power
     - 9.95 mW
     - 9.67 mW
     - at most 11.0 mW
   * - flip-flops, logic, clock trees
     - 4.80, 3.01, 2.13 mW
     - 4.78, 3.03, 1.86 mW
     -
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.71%, 0.59%
     - 0.60%, 0.58%
     - at most 1%
   * - port registers from the mean clock arrival
     - 12.0 ps
     - 13.3 ps
     - within 30 ps
   * - SLVT share
     - 2.33% (577 of 24,766)
     - 1.72% (425 of 24,716)
     - at most 32%
   * - spares
     - 1.32% in 46 groups
     - 1.32% in 46 groups
     - 1% to 2%, release 1.1's groups
   * - abstract
     - release 1.1's, byte for byte
     - release 1.1's, byte for byte
     - release 1.1's, byte for byte

Insertion figures are the routed layout's register arrivals without derate,
from ``make g1250-handoff`` (``insertion_delay.rst``). Skew is the spread of
those arrivals. ``hclk`` now starts 20.9 ps before release 1.1's and ends
14.1 ps before it, with one tree level fewer. The shallower trees take
0.27 mW less, nearly the whole drop of the standard cells' power (0.28 mW).

Every target of the grade is kept, but the hold margin moved. The worst hold
path is now the removal check of ``rst_n`` at
``u_ahb.u_clk_reset_sync.sync_release_first`` in the ``shift`` mode at SS,
at +2.1 ps::

    0.1517   rst_n external delay, from the clk register arrival
    0.1849   data arrival time at RESETN
    0.1436   hclk at the synchronizer's CLK (0.2362 in g1250_c)
    0.1828   data required time (uncertainty 8.0 ps, removal 31.2 ps)
    0.0021   slack (MET)

In ``g1250_c`` the synchronizer's ``hclk`` leaf came 92.6 ps later, the
same path would have missed by about 50 ps without buffers, and the hold
repairs behind the tree put two hold buffers on ``rst_n`` (``hold2474`` and
``hold2475``), for +40.6 ps. In ``g1250_d`` those repairs, which work on
placement parasitics with margins of 10 ps and 5 ps, added none there, and
the routed wires left +3.9 ps at FF and +2.1 ps at SS. The repairs after routing, the hold ECO included, time the ``func`` mode
alone, so none acted on it. The path is a reset
release in scan shift, where the chip holds ``rst_n`` (see *Integration
notes*, section "Release 1.5: the grade's clock trees"), and the ``func``
mode keeps +9.0 ps at FF and +27.9 ps at SS. The derivative's exception on
the same path in the ``shift`` mode was not taken over, since the grade's
constraints are unchanged.

Not checked
-----------

The power and IR figures rest on the workload run and on the SRAMs' assumed
1.5 mW each, and timing at the SRAM pins on their typical-only view. DRC ran on
36 of the die's 88 windows, as in every run. ``g1250_a`` was judged by timing,
power and the floorplan check alone, not by a whole sign-off run. The
synthesis builds other than the one laid out were compared by report only.
The four-state reset simulation and the scan shift simulation run at their
own clocks (941 ps, and the 10 ns shift period), as for release 1.1, because
neither the RTL nor the netlist without delays depends on the period.
