Integration notes
=================

``bwl_fir`` is delivered as one flat hard macro in ASAP7. The chip contains four
instances of it, one per channel, each fed by its own ADC deskew block and
feeding acquisition memory and its own trigger block. All four instances use the
same views and are instantiated with no parameter override.

Status
------

No view has been built yet, and none is signed off. ``make views`` builds every
view below from a clean checkout, and the views are handed over only from a
routed database. Until one whole sign-off run passes, the README says that the
block is not signed off, and ``signoff/pending`` lists every open item with its
figure. The figures that this document leaves open are measured from the first
layout and will be entered here with the run that made them.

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
trigger block inside that box in the notch. The size is derived from the first
synthesis and frozen at RTL freeze, and will be given here then.

.. list-table:: Outline (to be measured)
   :header-rows: 1

   * - Figure
     - Value
   * - die width by height
     - to be measured
   * - notch width by height
     - to be measured
   * - run
     - to be named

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
1.5 mW added for each SRAM. Both the power and the block's drop are to be
measured.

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
10 ns. ``scan_en`` is buffered inside the block. The chain lengths are set when
the chains are stitched.

.. list-table:: Chain lengths (to be measured)
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0 to 6
     - ``clk``
     - to be measured
   * - 7
     - ``hclk``
     - to be measured

A scan test destroys the register state and can write the SRAMs. Follow it with
a power-up reset and a reload of the coefficients.

Four channels
-------------

Each instance needs its own ``hsel`` from your address decoder, which gives it a
4 KB window, and its own ``adc_*`` and ``out_*`` connections. ``clk``, ``hclk``,
the resets and the test pins may be shared or separate. The AHB ports of all
four instances can share one bus. Each instance holds its own 64 responses, so
software loads and selects them per channel.
