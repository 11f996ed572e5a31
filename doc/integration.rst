Integration notes
=================

``bwl_fir`` is delivered as one flat hard macro in ASAP7. The chip contains four
instances of it, one per channel, each fed by its own ADC deskew block and
feeding acquisition memory and its own trigger block. All four instances use the
same views and are instantiated with no parameter override.

Status
------

The views have been built from the routed layout of the frozen RTL
(``make final`` at commit ``d44faad``), and none is signed off yet. ``make views``
builds every view below from a clean checkout, and the views are handed over
only from a routed database. Until one whole sign-off run passes, the README
says that the block is not signed off, and ``signoff/pending`` lists every open
item with its figure. Each figure in this document names the run that made it.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - full layout of the block, with the kit's cells and the SRAM merged in
   * - LEF
     - abstract: bounding box, signal pins, supply pins on M9, obstructions
       over the notched outline on M1 to M9
   * - netlist
     - final Verilog of the routed block, scan chains included, without
       supply connections
   * - Liberty
     - timing models of the routed block at SS (0.63 V, 100 C) and at FF, in
       functional mode
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC
     - the block's constraints in functional and shift mode, which state the
       budgets it was closed to

Each Liberty view is written in its own session with one corner, from the
functional constraints without the port driving cells. A driving cell named in
the constraints would otherwise be counted into every arc, so at the top you add
your own drivers and loads. The Liberty does not cover shift mode, which is
closed at block level with 3 ns port delays at 10 ns.

When you time the top with the Liberty views, the paths inside the block are
left out. For flat timing, read the block's netlist and its SPEF under the
instance path.

The SRAM (``fakeram7_64x28``) has only a typical timing view. Timing at its pins
at SS and FF is therefore an estimate, derated by 10% instead of 5%. It affects
``hclk`` paths only.

Outline and notch
-----------------

The block is a 1.5:1 rectangle with the northeast corner removed, 30% of the
width by 40% of the height. The notch is for the channel's trigger block, and
the block leaves it empty on every layer: no cells, wires, supply mesh or
obstructions. The LEF's size is the bounding box, so your placer must allow the
trigger block inside that box in the notch. The size was derived from the
synthesis at 20 taps for a start at 53% and is frozen with the RTL.

.. list-table:: Outline (run ``outline_53``)
   :header-rows: 1

   * - Figure
     - Value
   * - die width by height
     - 109.944 um by 73.170 um, 8,044.6 um²
   * - notch width by height
     - 32.994 um by 29.430 um
   * - notch position
     - x from 76.950 um to 109.944 um, y from 43.740 um to 73.170 um
   * - notched core
     - 7,073.6 um²

The views describe the block unrotated. A mirrored instance mirrors its pins and
its notch with it.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 20 50 12 18

   * - Edge
     - Pins
     - Count
     - Layers
   * - west
     - ``adc_data[39:0]``, ``adc_valid``, ``adc_marker``
     - 42
     - M4, M6
   * - east, below the notch
     - ``out_data[47:0]``, ``out_valid``, ``out_marker``
     - 50
     - M4, M6
   * - south
     - AHB-Lite (86), ``clk``, ``rst_n``, ``hclk``, ``hresetn``,
       ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 108
     - M5, M7

Signal routing inside the block uses M1 to M7, and M8 and M9 carry its supply
mesh. Route no signal over the block. The exact pin positions are in the LEF.
The ADC pins face the deskew block, and the outputs leave next to the trigger
block in the notch.

Supply and IR drop
------------------

The block's ``VDD`` and ``VSS`` pins are the straps of its M9 mesh. Connect
your grid to them on M9. The specification allows a static IR drop of 3% of the
supply on each rail, from the chip's supply to the cells. The drops of the two
levels add, so the 3% is shared:

* the block holds its own drop, fed at its M9 pins, to 1%,
* your grid must hold the drop down to the block's M9 pins to 2%.

The block's power comes from its workload simulation on the final netlist, with
1.5 mW added for each SRAM. Run ``ir_1`` (commit ``60a6638``) measured the
following, and the frozen layout keeps that run's netlist, grid and outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ir_1``
   * - power in the workload
     - 20.38 mW
   * - block's static drop, ``VDD``
     - 0.60% (4.19 mV)
   * - block's static drop, ``VSS``
     - 0.58% (4.07 mV)

The worst drop lies at the SRAMs' supply pins.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk``
     - 0.941 ns (1.0625 GHz) in functional mode, 10 ns in shift
   * - ``hclk``
     - 4.0 ns (250 MHz) in functional mode, 10 ns in shift, asynchronous to
       ``clk``
   * - ``rst_n``
     - asserted and released at any time, because it is synchronized inside
   * - ``hresetn``
     - synchronous to ``hclk``, timed like the other AHB inputs

The block was closed with 28 ps of setup and 8 ps of hold uncertainty and 5%
on-chip variation, to the following port budgets at SS.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``adc_*``
     - arrive at most 375 ps after the ``clk`` edge
   * - ``out_*``
     - 470 ps before the next ``clk`` edge are left to the receiver
   * - AHB-Lite, ``hresetn`` included
     - 1.8 ns for inputs and for outputs
   * - every port in shift mode
     - 3 ns for inputs and for outputs

The ``clk`` pin is on the south edge below the middle of the filter's array. The
block's clock insertion delay is in its Liberty views. Trigger alignment between
channels rests on the latency of 7 ``clk`` cycles, which is the same in every
instance, so the skew between the four instances' ``clk`` pins is part of your
own alignment budget.

At power-up, both resets must be low together, with both clocks running, until
at least the third ``hclk`` edge after ``rst_n`` falls. Any time that
``hresetn`` is low while the block's ``clk`` domain is in reset counts as a
power-up, which clears the selected response. If you reset one domain alone,
keep the other reset high. Software must then load coefficients and select a
response, as *Bandwidth-limit filter interface*, section "Selecting a response"
describes.

Scan
----

Each instance has eight chains, so the chip sees 32. Chains 0 to 6 are clocked
by ``clk`` and chain 7 by ``hclk``. In shift mode, set ``scan_en`` and
``test_mode`` to 1, hold ``rst_n`` and ``hresetn`` high, and run both clocks at
10 ns. ``scan_en`` is buffered inside the block.

.. list-table:: Chains (``make own-checks`` at commit ``d44faad``)
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
     - Inverting
   * - 0
     - ``clk``
     - 458
     - no
   * - 1
     - ``clk``
     - 459
     - yes
   * - 2
     - ``clk``
     - 459
     - yes
   * - 3
     - ``clk``
     - 458
     - no
   * - 4
     - ``clk``
     - 459
     - yes
   * - 5
     - ``clk``
     - 459
     - yes
   * - 6
     - ``clk``
     - 459
     - yes
   * - 7
     - ``hclk``
     - 174
     - no

Each scan flip-flop (``SDFH``) passes the chain on from its inverting output
``QN``, so a chain of an odd number of flip-flops inverts. An inverting chain
returns at ``scan_out`` the complement of what entered at ``scan_in``, and your
patterns must allow for it. All eight chains shift a pattern through in the
scan shift simulation of the routed netlist.

A scan test destroys the register state and can write the SRAMs. Follow it with
a power-up reset and a reload of the coefficients.

Four channels
-------------

Each instance needs its own ``hsel`` from your address decoder, which gives it a
4 KB window, and its own ``adc_*`` and ``out_*`` connections. ``clk``, ``hclk``,
the resets and the test pins may be shared or separate. The AHB ports of all
four instances can share one bus. Each instance holds its own 64 responses, so
software loads and selects them per channel.
