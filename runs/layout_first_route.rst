First routed layouts
====================

These runs took the project's synthesized netlist at 16 taps through the
whole flow: floorplan, grid, scan swap, placement with stitching, clock
trees, routing, final database, GDS and views. Each stage takes seconds, and
the flow from the netlist to the views about two minutes on 8 threads. The
first used the netlist of 17,857 cells, the later ones a new synthesis of
17,795 cells after RTL changes. Between layouts the sign-off command ran with
``--only slack,electrical,clocks,placement,macros,grid,routing,antenna``.

Ports and scan_en
-----------------

In ``route_1`` the layout met timing (+0.219 ns setup at SS, +0.0086 ns
hold at FF, no global overflow, no router violation), and placement, grid,
macros, routing and clocks passed. Electrical failed on two counts::

    port_buffers: 82 ports meet logic with no buffer or pad between
    slew/func/SS: 48 pins over; worst scan_enable_leaf_115/A 0.3774 ns (at most 0.32)

Synthesis buffers some outputs only, so the placement stage now buffers
every input and output port. Ports under case analysis and the scan inputs
get a buffer of their own. The scan_en tree had a single root driving 117
leaf buffers spread over the block, so it now has a middle level of branch
buffers over 30 um patches (16 of them).

SRAM clock and hold buffers
---------------------------

In ``route_2`` both faults were gone, but the SRAMs, whose clock pins were
hung through a buffer on the nearest bus-clock register leaf, missed hold
after routing::

    hwdata[2] -> g_bank[1].u_bank.u_sram.u_ram/wd_in[2]   -26.1 ps at FF
    g_bank_1__u_bank_u_sram_u_ram_clock_buffer/Y           33.5 ps

Three of the four SRAMs took the same leaf, so their buffers' input wire ran
along the south band, and the slow edge at the buffer clocked the SRAM late
against its 50 ps of hold. The SRAM's clock buffer now takes the net of its own bank's shadow
gate, which lies over the SRAM and which the tree clocks ahead of the
registers. Sign-off also found seven hold buffers driving long wires over
the slew limit at SS, so slew is repaired after each hold repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_1``
     - ``route_2``
     - ``route_3``
   * - setup WNS at SS (flow)
     - +0.219 ns
     - +0.173 ns
     - +0.165 ns
   * - hold WNS at FF (flow)
     - +0.0086 ns
     - -0.026 ns
     - +0.0078 ns
   * - setup slack (sign-off)
     - +0.228 ns
     -
     - +0.172 ns
   * - electrical (sign-off)
     - 2 items fail
     - not run
     - pass
   * - port registers from the mean, clk and hclk at SS
     - 2.6 ps, 7.6 ps
     - 8.0 ps, 12.1 ps
     - 8.0 ps, 7.8 ps

In ``route_3`` the worst setup paths at SS end at the ``cpa`` registers
(+0.165 ns from ``csa_rows[0][0]`` to ``cpa_sum[26]`` of phase 2). The
placed design had +0.120 ns with ideal clocks, on the ``csa`` stage's six
full-adder levels. The layout holds 19,618 cells without fill and taps, 69
of them SLVT and 928 of them hold buffers.

Open
----

Sign-off still fails removal in shift mode at every corner, by up to
0.032 ns, from ``rst_n`` to the asynchronous clear of the first reset
synchronizer flip-flops. The functional constraints exempt these pins from
hold, but the shift constraints do not, so the layout's repair, which works
on the functional constraints, never sees the check. DRC, LVS, IR drop and
power were not run on these layouts.
