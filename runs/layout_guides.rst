Placement guides
================

These runs decided how the placement follows the data flow. They used a
scratch synthesis of the RTL at 16 taps, made before the project's synthesis
target existed, with the functional constraints plus input delays on
``rst_n`` and ``scan_in`` that the constraints did not yet give. Slacks are
from the placed design with ideal clocks at SS.

Fenced regions
--------------

The first placement held the registers of each band, phase row and tap
column in a region of their own. The placer treats any region that holds
cells as closed to every other cell, so the regions, which tile the array,
left the combinational logic no rows. Global placement stopped at once::

    Utilization 978.181 % exceeds 100% in region top-level.

The regions were dropped. Instead, the registers of each group are placed on
a grid over their band or column before global placement, which then starts
from these places and moves every cell freely. The result keeps the data
flow: the phase rows stack from south to north, the taps run west to east,
the ``in`` registers sit in the west band, ``out`` against the east edge, the
shadow registers over their SRAMs, and the active coefficients between the
rows.

Density
-------

With a target density of 0.62 the placer left the thin west band
under-filled, and the specification allows each band only 10 points from the
core's density:

.. list-table::
   :header-rows: 1

   * - Band
     - Target 0.62
     - Uniform target
   * - whole notched core
     - 58.0%
     - 58.2%
   * - west
     - 36.7%
     - 57.5%
   * - east
     - 52.6%
     - 56.3%
   * - south
     - 57.1%
     - 63.7%
   * - phase rows
     - 58.4% to 61.5%
     - 56.6% to 57.0%
   * - worst stage slack
     - +0.216 ns (``csa``)
     - +0.067 ns (``rnd``)

A uniform target spreads the cells evenly and costs about 0.15 ns on the
worst stage, which still leaves margin, so the flow places at a uniform
density.
