Twenty taps
===========

This run took the synthesis at 20 taps (21,711 cells, five banks) through
the whole flow, with the hold repair against the shift constraints added
between the clock trees and routing.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - standard cells with scan flip-flops, S
     - 3,252.1 um²
   * - SRAMs, M (five)
     - 438.9 um²
   * - notched core target
     - 7,118.4 um²
   * - outline (die and core)
     - 110.160 um by 73.440 um
   * - notch
     - 33.048 um by 29.430 um
   * - utilization after the scan swap and taps
     - 52.4%
   * - utilization placed, band densities
     - 53.9%, 51.8% to 61.6%

The five SRAMs sit flush south under the five fifths of the array; the two
west of the middle are mirrored to face east. The chains hold 458 or 459
flip-flops (0 to 6) and 174 (7), and scan_en reaches 3,453 pins through 148
leaf and 18 branch buffers.

Shift hold
----------

Sign-off had found removal in shift mode missing at the reset
synchronizers::

    removal/shift/SS: -0.033079 ns, rst_n to u_reset_sync.sync_release_first$_DFF_PN0_/RESETN

The new stage repairs hold against the shift constraints. It found 13
endpoints (worst -38.4 ps at that pin) and met them with 90 hold buffers.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
   * - setup WNS at SS, placed with ideal clocks
     - +0.104 ns (``csa``)
     -
   * - setup WNS at SS, routed
     - +0.173 ns
     - +0.193 ns
   * - hold WNS, routed
     - +0.011 ns at FF
     - +0.010 ns
   * - port registers from the mean arrival, clk and hclk
     - 6.9 ps, 4.8 ps at SS
     - clocks pass
   * - global overflow, router violations
     - 0, 0
     -
   * - placement, macros, grid, routing, electrical, LVS
     -
     - pass
   * - DRC, two draws of 36 of 96 windows
     -
     - pass, beside the markers that stock blocks also have
   * - cells without fill and taps, SLVT, hold buffers
     - 24,211, 122, 1,371
     -

The placed, stitched netlist is equal to the RTL (equivalence check with
scan_en held at 0). The worst routed paths run from the ``pp`` registers of
phase 2 into its ``csa`` tree (+0.173 ns). By stage, the routed slacks at SS
are ``csa`` +0.173 ns, ``cpa`` +0.189 ns, ``pp`` +0.202 ns, ``pre``
+0.210 ns, ``rnd`` +0.219 ns, ``in`` +0.319 ns and ``out`` +0.578 ns.

Not run here: power and IR drop, which need the workload, and the windows of
the deck that neither draw reached. An estimate of the flow's own at SS, with
every input toggling a fifth of the cycles (43 mW at 16 taps), put the
worst static drop near 1.6%, above the 1% that the sign-off configuration
allows the block; the worst spot lies in a phase's adder tree, and denser M5
straps halved the mean drop there but moved the worst by 1 mV only.
