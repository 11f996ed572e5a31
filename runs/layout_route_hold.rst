Hold after routing
==================

This run followed a new synthesis of 17,788 cells, after the ``csa`` stage
came to register only its variable bits, and added two changes to the flow.

SRAM hold on the routed wires
-----------------------------

With the SRAM clock taken from its bank's shadow gate, the layout met hold
at the clock tree stage on the flow's estimates, but not once routed and
extracted::

    hwdata[0] -> g_bank[1].u_bank.u_sram.u_ram/wd_in[0]     -2.6 ps at FF
    g_bank_1__u_bank_u_sram_u_ram_clock_buffer/Y            34.5 ps

Banks 0 and 1 share one clock leaf, so bank 1's clock buffer still takes a
long input wire, and the estimates before routing put that edge 10 to 20 ps
early. The route stage now extracts the detailed wires, takes the fill out,
repairs hold with a 5 ps margin and routes the change. The first try found
no room for the hold cells, because the fill already took every free site.
With the fill out, 96 more hold buffers went in and the layout met hold by
10.9 ps at FF.

Stacked vias on M6
------------------

The deck, run on 36 of the die's 70 windows of 10 um, marked 231 shapes::

    rule/M6.W.2: 231 of 'Max. vertical width of M6 : 640nm' at (59.70, 28.90) ...

Each lies where an M5 strap crosses a 1.0 um M8 strap: the stacked via from
M5 to M8 took the M8 strap's height, so its M6 pad stood close to 1 um tall. The
stack now has six rows of cuts at most, and its M6 pad is 0.44 um tall.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS at SS, placed, ideal clocks
     - +0.109 ns (``csa``)
   * - setup WNS at SS, routed (flow / sign-off)
     - +0.208 ns / +0.216 ns (``csa`` to ``cpa`` of phase 2)
   * - hold WNS at FF, routed (flow)
     - +0.0109 ns
   * - global overflow, router violations
     - 0, 0
   * - sign-off placement, macros, grid, routing, clocks, electrical, LVS
     - pass
   * - sign-off DRC on 36 of 70 windows
     - pass, beside the markers that stock blocks also have
   * - cells without fill and taps, SLVT, hold buffers
     - 19,640, 82, 926

The worst stage slacks at SS once routed are ``cpa`` +0.208 ns, ``pp``
+0.216 ns, ``pre`` +0.220 ns, ``csa`` +0.223 ns, ``rnd`` +0.235 ns, ``in``
+0.356 ns and ``out`` +0.635 ns, and the output ports +0.227 ns.

Still open: removal in shift mode from ``rst_n`` to the reset synchronizer's
asynchronous clear (-0.027 ns at SS, -0.019 ns at FF), which the shift
constraints still time, and the DRC windows that this run did not draw. IR
drop and power need the workload run and were not judged.
