Power and area recovery, spare cells and release 1.1
====================================================

Release 1.0 (commit ``b6af7e5``, run ``so_release``) kept more than 200 ps of
setup slack in every stage at SS, spent 1,484 hold buffers, most of them on
scan shift paths, and had no spare cells. This record covers the layout that
gives that slack back as power down to the specification's margin of 47 ps,
takes the hold buffers off the shift paths and places spare cells. The RTL and
the synthesized netlist (22,097 cells) are unchanged. Run ``power_11`` is
``make final`` with the scripts of this release, and ``so_11`` the whole
sign-off run on it (``make signoff SIGNOFF_FLAGS=--record``), which gave
SIGNOFF PASS.

What was changed
----------------

* The scan swap takes the RVT scan flip-flop. Its clock pin costs less
  internal power, and its slower clock to output leaves each shift path more
  hold slack.
* After the clock trees are built, each scan chain keeps its flip-flops and is
  ordered again from the latest clock arrival at FF to the earliest, in 1 ps
  bands, so a shift path runs into a flip-flop clocked at most 1 ps later.
* Setup repair aims at 60 ps after the tree and at 50 ps after global routing,
  the margin that power recovery keeps.
* A new stage on the routed database (``flow/power_swap.tcl``) swaps each LVT
  or SLVT cell, clock tree buffers included, to a slower twin of the same
  footprint, from the most slack down, while every path through it keeps
  50 ps at SS, and takes back the few swaps that a changed input load pushes
  under that. No wire changes. The hold ECO then times the layout at FF.
* 46 groups of ten spare cells are placed after global placement by
  ``flow/spares.tcl``, which finds the phase rows, the output registers and
  the bus unit's registers by query.
* The sign-off configuration gains goals on the standard cells' power
  (at most 8.45 mW) and on the setup slack (at least 47 ps), and the stage
  table holds every row to 47 ps.

Attempts
--------

Each attempt is a ``make final`` in a folder of its own from the same
placement, unless it says otherwise. Hold buffers are counted by
``make hold-buffers``, the first figure in all and the second before scan
inputs. Power is the sign-off command's figure for the standard cells in the
workload, where a run of ``--only power,slack`` was made.

.. list-table::
   :header-rows: 1
   :widths: 16 38 22 24

   * - Run
     - Change
     - After routing
     - Result
   * - ``rvt_flops``
     - RVT scan flip-flops, nothing else
     - worst stage +63.1 ps, hold buffers 501 and 279
     - 8.567 mW, setup +73.0 ps (``so_rvt_flops``). Kept.
   * - ``clock_small``, ``clock_rvt``
     - clock buffers up to ``BUFx12f`` with a ``BUFx4`` root, or all RVT
     - 253 and 406 clock buffers against 150
     - Not kept: the trees grew, and RVT put the ``clk`` latency at 301 ps to
       308 ps against 168 ps to 183 ps.
   * - ``lvt_flops``
     - LVT flip-flops, and the layout tool's own power recovery free to change
       them
     - 6,452 cells resized, 2,028 of them up, 3,734 um² of cells, 1,362 hold
       buffers
     - Not kept: the recovery sized up rather than swapping flip-flops.
   * - ``recover_55``
     - the layout tool's power recovery after the tree, 55 ps margin
     - its sizing steps taken back
     - Not kept: no change of flavour came of it, so the routed stage below
       replaced it.
   * - ``vt_swap``
     - routed swap stage at 55 ps, spares placed
     - 12,841 cells swapped, worst stage +55.1 ps, hold buffers 680 and 353
     - The shift paths missed their target, which led to the chain order.
   * - ``root_6f``, ``root_8``
     - ``BUFx6f`` or ``BUFx8`` at the roots of the gated clock nets
     - 315 and 303 clock buffers against 151
     - Not kept: the tree made up the smaller roots with more buffers.
   * - ``order_4``
     - chains ordered by clock arrival in 4 ps bands
     - hold buffers 531 and 204
     - Kept, the band narrowed below.
   * - ``slvt_swap``
     - SLVT cells swapped as well, to RVT or LVT
     - worst stage +55.1 ps, hold buffers 422 and 195
     - 8.452 mW, setup +62.8 ps (``so_slvt_swap``). Kept.
   * - ``margin_60``
     - setup repair at 60 ps after the tree and 55 ps after global routing,
       because without it the 8-thread run left routing at +39.2 ps
     - worst stage +50.0 ps, hold buffers 452 and 199
     - 8.446 mW, setup +57.2 ps (``so_margin60``). The whole run failed
       ``structure`` and ``constrained`` on the spare flip-flops, whose clocks
       were tied low. They now take a gated clock.
   * - ``band_8``, ``band_4``, ``band_2``, ``band_1``, ``band_05``
     - chain order in bands of 8, 4, 2, 1 and 0.5 ps, spare flip-flops
       clocked
     - hold buffers 723 and 462, 565 and 288, 463 and 192, 410 and 125,
       374 and 106; wire 144.1, 144.0, 142.3, 144.0 and 147.2 mm
     - 1 ps kept. Half a picosecond saved 19 more buffers for 3.3 mm more
       wire on nets that switch in the workload.
   * - ``so_11a``
     - the whole sign-off run on ``band_4``
     - 8.453 mW, setup +48.9 ps
     - Failed the power goal by 0.003 mW, and the port read-back failed on
       ``hrdata[16]`` (design review RR-12).
   * - ``route_50``
     - setup repair after global routing at 50 ps, and clock tree buffers in
       the swap
     - worst stage +50.1 ps, hold buffers 409 and 126
     - Kept as ``power_11``: 8.422 mW, setup +51.9 ps (``so_11``).

The layout tool's own recovery, given a margin, either took its steps back or
sized cells up, because it prices area and slack and not the flavour. The
routed swap stage is written with OpenROAD commands (``replace_cell`` and the
timer's pin slacks), and it runs in under ten seconds.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``so_release``)
     - 1.1 (``power_11``, ``so_11``)
   * - standard cells' power in the workload
     - 8.90 mW
     - 8.42 mW (goal at most 8.45 mW)
   * - flip-flops, logic, clock trees
     - 4.58, 2.57, 1.74 mW
     - 4.33, 2.45, 1.64 mW
   * - internal, switching, leakage of the whole block
     - 8.71, 3.53, 0.67 mW
     - 8.35, 3.43, 0.65 mW
   * - standard-cell area (``cell_area_um2``)
     - 3,517.6 um²
     - 3,501.9 um², spares included
   * - placed cells
     - 24,670
     - 24,559
   * - flip-flops, clock gates, clock buffers
     - 3,397, 68, 178
     - 3,397, 68, 160
   * - hold buffers, other buffers and inverters
     - 1,484, 3,643
     - 409, 4,170
   * - logic gates and ties
     - 15,900
     - 15,895
   * - spare cells
     - none
     - 460 in 46 groups, 47.6 um² (1.4% of the cell area)
   * - cells by flavour (LVT, SLVT, RVT)
     - 24,582, 88, 0
     - 4,195, 37, 20,327
   * - hold buffers before scan inputs
     - 1,157 on 928 of 3,385 shift paths
     - 126 on 119 of 3,385 (target at most 340)
   * - hold buffers at SRAM inputs (bus ports, logic)
     - 131, 27
     - 183, 28
   * - hold buffers at sample registers, and the rest
     - 147, 22
     - 45, 27
   * - worst stage at SS (stage table)
     - +215.3 ps (``cpa``)
     - +50.1 ps (``pp``, ``csa``, ``rnd``), table below
   * - setup at SS, sign-off
     - +0.221 ns
     - +0.052 ns (goal at least 0.047 ns)
   * - hold at FF, sign-off
     - +0.009 ns
     - +0.009 ns
   * - port registers from the mean arrival
     - 8.3 ps
     - 19.5 ps (limit 30 ps)
   * - static IR drop, ``VDD``
     - 0.60%
     - 0.60%
   * - wire length
     - 141.4 mm
     - 144.2 mm
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0

The stage table of ``power_11`` (``make own-checks``) has every pipeline stage
at the margin and the rest well above it::

    pre registers        884        50.6
    pp registers         3604       50.1
    csa registers        612        50.1
    cpa registers        236        51.7
    rnd registers        100        50.1
    out registers        100        230.5
    out_* ports          50         187.3

Cause and effect
----------------

Flip-flops take half of the standard cells' power, almost all of it at the
clock pin, so the RVT flip-flop alone brought the standard cells from
8.90 mW to 8.57 mW (``rvt_flops``). Its longer clock to output and setup time
took most of the 200 ps of stage slack, and left the later swaps only the
slack above the margin. The swap stage moved 12,816 cells to RVT. The cells that stay LVT are
the exclusive-OR cells, whose RVT library at FF has other arcs, and the cells
of the paths at the margin.

The hold buffers on shift paths came from the order by place, in which a
chain runs into a flip-flop that the tree clocks later as often as earlier.
Ordering by arrival in 1 ps bands leaves 126, and the slower RVT clock to
output made the rest of the difference. The chain order and the spare cells'
ties add 2.8 mm of wire. RVT clock buffers lengthened the tree, so the port registers now
lie 19.5 ps from the mean arrival instead of 8.3 ps, within the 30 ps limit.

Not checked
-----------

The power figures rest on the workload run and on the SRAMs' assumed 1.5 mW
each, and the figures for attempts other than those named with a sign-off
run were not measured by sign-off. DRC ran on 36 of 88 windows, as in every
run. The spare cells have not been used in a change, so no metal-only ECO has
been tried on them.
