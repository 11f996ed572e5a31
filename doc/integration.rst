Integration notes
=================

``bwl_fir`` is the bandwidth-limit filter of one oscilloscope channel, delivered
as a flat hard macro in ASAP7. It is a four-phase symmetric FIR of 20 taps with
five ``fakeram7_64x28`` SRAMs for its coefficients and an AHB-Lite register
port. The chip contains four instances, one per channel. Each is fed by the
channel's ADC deskew block and feeds acquisition memory and the channel's
trigger block. All four instances use the same views, with no parameter
override.

Status
------

The views are those of release 1.0, commit ``b6af7e5`` (tag ``v1.0``).
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of that commit
(run ``so_release``) built them and gave SIGNOFF PASS under the release bars,
with every goal of the specification's limits met, the project's own checks
passing and every view read back. ``signoff/pending`` is empty. The README names
the same commit and run, and both documents change together. The figures below
name the run that made them. Runs ``outline_53`` and ``so_outline53`` are the
same layout, built and signed off from the same scripts before the release, and
``so_release`` repeated their figures exactly. Figures that rest on the SRAMs'
typical-only timing view or on their assumed 1.5 mW are estimates.

Views
-----

``make handoff`` writes the set into ``build/handoff/`` and reads each view back
once. It also writes the insertion delay and port timing tables that this
document quotes (``insertion_delay.rst`` and ``port_timing.rst``, with a CSV of
each) and the log of the read-back (``read_back.log``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``bwl_fir.gds``
     - full layout, with the kit's cells and the SRAM merged in
   * - ``bwl_fir.lef``
     - abstract with the notched outline, signal pins, supply pins on M9 and
       obstructions over the L-shaped footprint
   * - ``bwl_fir.v``
     - routed netlist with the scan chains, without supply connections and
       without fill, decap and tap cells
   * - ``bwl_fir.spef``
     - parasitics of the routed layout, one extraction for both corners,
       because the kit has one set of RC rules
   * - ``bwl_fir_func_ss.sdc``, ``bwl_fir_func_ff.sdc``,
       ``bwl_fir_shift_ss.sdc``, ``bwl_fir_shift_ff.sdc``
     - the block's constraints in functional and shift mode for each corner,
       which give the budgets it was closed to and read without any other file
   * - ``bwl_fir_func_ss.lib``, ``bwl_fir_func_ff.lib``
     - timing models in functional mode at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C)
   * - ``bwl_fir_shift_ss.lib``, ``bwl_fir_shift_ff.lib``
     - timing models in shift mode at the same corners

Each model was written from the routed database and its SPEF, one corner per
session, from its mode's SDC without the ``set_driving_cell`` lines. Its arcs
are tables of the slew at the input and the load at the output, so you time the
instance with your drivers and loads. The read-back found the 200 signal pins
of the abstract in all four models.

The block's own constraints count the port budgets from the register nearest
the mean clock arrival, which procedures of the sign-off command
(``/opt/signoff/sdc.tcl``) find on the routed clock tree when the SDC is read.
The hand-off SDCs need no such file.
Each is written from the block's SDC with that register's clock pin filled in
as the ``-reference_pin`` of the budgets, as the block's SDC resolves it with
that corner alone loaded. Read the SDC of the mode and corner that you time,
one corner per session. The pins are named as in ``bwl_fir.v``, so put the
instance path in front of them where you time the block inside the chip. The
reference pins are the same in both modes.

.. list-table:: Reference pins of the port budgets (run ``handoff_11a``)
   :header-rows: 1

   * - Clock
     - Corner
     - Reference pin
     - Mean arrival (ps)
   * - ``clk``
     - SS
     - ``u_preadd.pre_sum[392]$_DFF_P_/CLK``
     - 173.11
   * - ``clk``
     - FF
     - ``g_phase[2].g_tap[9].u_multiplier.pp_sum_q[16]$_DFF_P_/CLK``
     - 101.21
   * - ``hclk``
     - SS
     - ``u_ahb.u_clk_reset_sync.sync_reset_first$_DFF_P_/CLK``
     - 114.86
   * - ``hclk``
     - FF
     - ``g_bank[1].u_bank.coef_shadow[11]$_DFF_P_/CLK``
     - 66.73

Many registers lie within a fraction of a picosecond of the mean, so the
choice is sensitive to the extraction. The sign-off command, which extracts
the layout afresh, chose other registers for ``clk`` at both corners and for
``hclk`` at FF (run ``so_slack``). On the hand-off SPEF their arrivals lie
within 0.45 ps of those of the pins above.

The read-back timed the routed netlist with its SPEF twice at each corner,
once under the block's own SDC and once under the hand-off SDC in a session
that refused every ``source``. Both gave the same worst slacks to 0.01 ps,
overall and on the paths from the inputs and to the outputs, and the read-back
fails on a difference over 0.5 ps. The same session stops at line 27 of the
block's own ``bwl_fir_func.sdc``, which sources that file. The functional
figures are these (run ``handoff_11a``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack (ps)
     - Hold slack (ps)
     - Setup slack at the ports (ps)
     - Hold slack at the ports (ps)
   * - SS
     - +215.35
     - +28.75
     - +232.98
     - +33.18
   * - FF
     - +338.72
     - +9.29
     - +338.72
     - +9.29

A model leaves the paths inside the block out of your timing. For flat timing,
read ``bwl_fir.v`` and ``bwl_fir.spef`` under the instance path. The SRAM has a
typical timing view only, so the figures at its pins are estimates. The block
derates the SRAM by 10% instead of 5%, and this affects ``hclk`` paths only.
The models carry that derate on the arcs through the SRAMs, as described under
`Port timing`_.

Outline and notch
-----------------

The block is a 1.5:1 rectangle with its northeast corner removed. The notch
holds the channel's trigger block. The figures below are those of
``bwl_fir.lef`` (run ``outline_53``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - bounding box (LEF ``SIZE``)
     - 109.944 um by 73.170 um, 8,044.6 um²
   * - notch
     - 32.994 um by 29.430 um, x from 76.950 um and y from 43.740 um to the
       northeast corner
   * - footprint (the L)
     - 7,073.6 um²
   * - ``OVERLAP`` polygon
     - (0, 0), (109.944, 0), (109.944, 43.740), (76.950, 43.740),
       (76.950, 73.170), (0, 73.170)

The abstract describes the outline by an ``OVERLAP`` obstruction over the L.
Its obstructions on M1 to M9, Pad and the threshold-voltage layers cover the L
as two rectangles, and no pin, obstruction or supply shape lies in the notch.
The read-back confirmed that the notch is free on every layer and that the
overlap shapes form the L. The same check fails, as it must, on the layout
tool's abstract, which is the bounding box.

The kit's technology LEF has its ``OVERLAP`` layer commented out. Your
technology LEF must define a layer of ``TYPE OVERLAP``, because otherwise the
reader drops the shape as an undefined layer and a cell in the notch reads as an
overlap. With the layer defined, the placement check accepts a cell in the notch
and flags one in the L. In a trial, the layout tool's detailed placement still
legalized against the bounding box and moved a test cell out of the notch, while
OpenROAD's ``detailed_placement`` left it in place. Place the trigger block and
fix it before you legalize, or legalize with OpenROAD's ``detailed_placement``.

In the GDS the boundary layer 235/0 holds the L as one polygon, with the same
six corners as the ``OVERLAP`` polygon of the LEF. No drawn layer reaches into
the notch, and each of the 202 pins (signal and supply) has its label. The
layout database's die area is a rectangle, so the GDS merge replaces that box
with the L of the outline. The read-back holds the boundary to the L and fails
on the bounding box, and the sign-off command's ``drc`` and ``lvs`` checks
passed on the GDS with the L (run ``so_gds``). The GDS extends to
109.944 um by 73.239 um (run ``handoff_11a``), because shapes at the row edges
overhang the outline by up to 0.046 um at the south edge and 0.023 um at the
north edge.

Pins
----

.. list-table:: Pins of ``bwl_fir.lef`` (run ``outline_53``)
   :header-rows: 1
   :widths: 18 42 8 12 20

   * - Edge
     - Pins
     - Count
     - Layers
     - Span along the edge
   * - west
     - ``adc_data[39:0]``, ``adc_valid``, ``adc_marker``
     - 42
     - M4, M6
     - y from 12.336 um to 72.448 um
   * - east, below the notch
     - ``out_data[47:0]``, ``out_valid``, ``out_marker``
     - 50
     - M4, M6
     - y from 11.904 um to 43.392 um
   * - south
     - AHB-Lite (86), ``clk``, ``rst_n``, ``hclk``, ``hresetn``,
       ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 108
     - M5, M7
     - x from 7.536 um to 102.768 um

The bus pins lie in the middle of the south edge, between x = 30.816 um
(``hwdata``) and 68.160 um (``hrdata``), with ``hclk`` at 51.552 um and ``clk``
at 52.736 um. The pins of scan chains 0 to 6 are spread along the south edge
at a pitch of about 15.7 um. Signals inside the block are routed on M1 to M7,
and M8 and M9 carry its supply mesh. Route no signal over the block. The exact
pin positions are in the LEF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk``
     - 0.941 ns (1.0625 GHz) in functional mode, 10 ns in shift
   * - ``hclk``
     - 4.0 ns (250 MHz) in functional mode, 10 ns in shift, asynchronous to
       ``clk``

The block was closed with 28 ps of setup and 8 ps of hold uncertainty and 5%
on-chip variation, to the following port budgets at SS. The budgets count from
the mean clock arrival at the block's port registers, not from its clock pins.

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

The models give the clock insertion delay as minimum and maximum clock tree
paths. Let your clock tree builder take them as the pin's insertion delay, so
that the deskew block and the receivers are clocked in line with the registers
inside. The models carry no on-chip variation, and the routed database gives
the same figures without derate. The table gives the rising edge at a clock pin
with zero slew. The model's tables grow with the slew at the pin.

.. list-table:: Clock insertion delay in ps (run ``outline_53``)
   :header-rows: 1

   * - Clock
     - Corner
     - Model, earliest
     - Model, latest
     - Routed, earliest
     - Routed, latest
     - Routed with 5% OCV, earliest
     - Routed with 5% OCV, latest
   * - ``clk``
     - SS
     - 143.0
     - 169.0
     - 143.0
     - 169.0
     - 135.8
     - 177.5
   * - ``clk``
     - FF
     - 85.1
     - 102.5
     - 85.1
     - 102.5
     - 80.8
     - 107.7
   * - ``hclk``
     - SS
     - 95.4
     - 114.5
     - 95.4
     - 114.5
     - 90.6
     - 120.2
   * - ``hclk``
     - FF
     - 55.8
     - 64.9
     - 55.8
     - 64.9
     - 53.0
     - 68.2

``clk`` reaches 3,217 registers. ``hclk`` reaches 180 registers and the five
SRAM clock pins, which lie at 106.2 ps to 114.5 ps at SS and 60.0 ps to 64.8 ps
at FF without derate. The shift models give the same insertion delays as the
functional ones.

Trigger alignment between channels rests on the latency of 7 ``clk`` cycles,
which is the same in every instance. The skew between the four instances'
``clk`` pins is therefore part of your alignment budget.

The whole sign-off run ``so_outline53`` measured the block's timing as
follows.

.. list-table:: Block timing (run ``so_outline53``)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - func
     - SS
     - +221.0
     - +28.6
   * - func
     - FF
     - +352.4
     - +8.8
   * - shift
     - SS
     - +805.5
     - +28.6
   * - shift
     - FF
     - +873.8
     - +8.8

The port registers lie within 8.3 ps of the mean clock arrival (specification
limit 30 ps, run ``so_outline53``).

Port timing
-----------

The models carry no on-chip variation in their clock-to-output arcs or clock
tree paths. Apply 5% on-chip variation to each instance
(``set_timing_derate -early 0.95`` and ``-late 1.05`` on cell delays), as to
any other cell. The block derates its typical-only SRAMs by 10%, so the models
were written with the SRAMs' delays scaled by 1.10/1.05, and the arcs through
an SRAM give the block's late figure once your 1.05 is applied. No earliest
output arc runs through an SRAM, because a bus register sets the earliest
``hrdata`` arrival, so that scaling does not make any hold figure optimistic.
Add nothing by hand for the SRAMs.

The table compares the functional models, with that 5% applied, with the routed
block under its own derates, both at the pins. Setup is the time before the
clock edge at the block's clock pin by which an input must be stable, and hold
the time after that edge for which it must stay. A negative value lies on the
other side of the edge. Clock to output runs from the clock edge at the clock
pin to the output pin, with the 10 fF load of the block's SDC. Each figure is
the worst of its group. The last column gives the largest difference, model
less block, of any port of the group at either corner. The read-back fails on
any difference over 2 ps but the listed paths below.

.. list-table:: Port timing in ps, model beside routed block (run ``handoff_11a``)
   :header-rows: 1
   :widths: 20 8 18 10 10 10 10 14

   * - Ports
     - Clock
     - Figure
     - SS, model
     - SS, block
     - FF, model
     - FF, block
     - Largest difference
   * - ``adc_*`` (42)
     - ``clk``
     - setup
     - 41.6
     - 41.6
     - 16.9
     - 16.9
     - 0.0
   * - ``adc_*``
     - ``clk``
     - hold
     - 96.3
     - 96.3
     - 65.8
     - 65.8
     - 0.0
   * - ``out_*`` (50)
     - ``clk``
     - clock to output, max
     - 356.0
     - 355.7
     - 192.3
     - 192.2
     - +0.2
   * - ``out_*``
     - ``clk``
     - clock to output, min
     - 251.3
     - 251.3
     - 142.1
     - 142.2
     - -0.2
   * - bus inputs (47)
     - ``hclk``
     - setup
     - 296.9
     - 296.9
     - 177.4
     - 177.4
     - +0.5
   * - bus inputs
     - ``hclk``
     - hold
     - 58.7
     - 58.7
     - 40.1
     - 40.1
     - 0.0
   * - ``hresetn``
     - ``hclk``
     - setup
     - 384.9
     - 384.9
     - 216.7
     - 216.7
     - 0.0
   * - ``hresetn``
     - ``hclk``
     - hold
     - -28.4
     - -28.4
     - 14.3
     - 14.3
     - 0.0
   * - bus outputs (31)
     - ``hclk``
     - clock to output, max
     - 715.7
     - 714.8
     - 501.6
     - 501.1
     - +0.9
   * - bus outputs
     - ``hclk``
     - clock to output, min
     - 216.7
     - 216.8
     - 120.5
     - 120.5
     - -0.3 (``hrdata[8]`` aside)
   * - ``scan_in[6:0]``
     - ``clk``
     - setup
     - -7.8
     - -7.8
     - -14.3
     - -14.3
     - 0.0
   * - ``scan_in[6:0]``
     - ``clk``
     - hold
     - 98.2
     - 98.2
     - 63.5
     - 63.5
     - 0.0
   * - ``scan_in[7]``
     - ``hclk``
     - setup
     - -1.8
     - -1.8
     - -5.6
     - -5.6
     - 0.0
   * - ``scan_in[7]``
     - ``hclk``
     - hold
     - 50.8
     - 50.8
     - 34.9
     - 34.9
     - 0.0
   * - ``scan_out[6:0]``
     - ``clk``
     - clock to output, max
     - 430.1
     - 429.8
     - 225.0
     - 224.8
     - +0.3
   * - ``scan_out[6:0]``
     - ``clk``
     - clock to output, min
     - 275.2
     - 275.3
     - 152.2
     - 152.2
     - -0.2
   * - ``scan_out[7]``
     - ``hclk``
     - clock to output, max
     - 354.9
     - 354.7
     - 183.7
     - 183.5
     - +0.2
   * - ``scan_out[7]``
     - ``hclk``
     - clock to output, min
     - 289.1
     - 289.2
     - 157.4
     - 157.4
     - -0.1

The bus inputs are ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
``hwdata`` and ``hready``. The bus outputs are ``hreadyout``, ``hresp`` and
``hrdata`` but for ``hrdata[31]``, ``hrdata[29]`` and ``hrdata[28]``, which are
always 0 and have no arcs.

The model differs from the routed block by more than 2 ps on these paths, which
the read-back lists by name.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Path
     - Model less block
     - Cause and what you do
   * - ``hrdata[8]``, clock to output, min
     - -6.4 ps at SS, -2.8 ps at FF
     - The model writer treats the inputs of this bit's read multiplexer that
       carry one signal as switching together, which makes the earliest
       arrival earlier than the routed block's. The error is on the safe side
       for hold at your receiver, so no action is needed.
   * - ``rst_n`` into both synchronizers
     - no common figure
     - The model has setup and hold arcs where the block has an exception, as
       described below.

The model writer drops the SDC's maximum delay and hold false path on
``rst_n``, and writes setup and hold arcs against both clocks instead (at SS,
setup -45.3 ps and hold 99.0 ps against ``clk``, setup -30.6 ps and hold
66.4 ps against ``hclk``). Those arcs do not describe the pin. ``rst_n`` is
asserted asynchronously and clears the two reset synchronizers, so
``bwl_fir_func.sdc`` bounds its path to them by 941 ps with
``-ignore_clock_latency`` and checks no hold. Give ``rst_n`` the same exception
at the top in place of the model's arcs. The block takes the following share of
the 941 ps after its pin (run ``outline_53``), which leaves at most 844 ps from
your reset source to the pin.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - SS (ps)
     - FF (ps)
   * - ``clk`` domain
     - 96.7
     - 52.8
   * - ``hclk`` domain (CLK_RESET)
     - 66.3
     - 36.7

In the shift models, ``test_mode`` routes ``rst_n`` straight into the ``clk``
domain's reset and CLK_RESET, so they also carry combinational arcs from
``rst_n`` to ``hrdata[8]`` and ``hrdata[10]``. ``rst_n`` is held high during
shift.

Resets and power-up
-------------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``rst_n``
     - ``clk`` domain reset, asserted and released at any time, because it is
       synchronized inside
   * - ``hresetn``
     - ``hclk`` domain reset, synchronous to ``hclk``, timed like the other AHB
       inputs

At power-up, both resets must be low together, with both clocks running, until
at least the third ``hclk`` edge after ``rst_n`` falls. Any time that
``hresetn`` is low while the block's ``clk`` domain is in reset counts as a
power-up, which clears the selected response. If you reset one domain alone,
keep the other reset high. After a power-up, software must load the
coefficients and select a response, as *Bandwidth-limit filter interface*,
section "Selecting a response", describes.

Supply, power and IR drop
-------------------------

The block's ``VDD`` and ``VSS`` pins are the straps of its M9 mesh, 1.6 um wide
at a pitch of 10.8 um for each net. Ten ``VSS`` straps start at x = 1.2 um and
ten ``VDD`` straps at x = 6.6 um. The seven straps of each net west of the notch
run the full height, and the three from x = 76.8 um eastward stop below the
notch. Connect your grid to them on M9.

The specification allows a static IR drop of 3% of the supply on each rail,
from the chip's supply to the cells. The drops of the two levels add, so the 3%
is shared:

* the block holds its own drop, fed at its M9 pins, to 1%,
* your grid must hold the drop down to the block's M9 pins to 2%.

The power comes from the workload simulation of the routed netlist at the
typical corner (5,072.5 ns of traffic), with 1.5 mW added for each SRAM as the
specification assumes. The SRAM figures rest on that assumption and on the
SRAM's typical-only view, so the SRAM share, the total and the IR drop are
estimates.

.. list-table:: Power in the workload (run ``so_outline53``)
   :header-rows: 1

   * - Part
     - mW
   * - standard cells, internal
     - 5.34
   * - standard cells, switching
     - 3.53
   * - standard cells, leakage
     - 0.03
   * - SRAMs, from their Liberty view (five at 0.80 mW)
     - 4.01
   * - SRAMs, assumed (five at 1.5 mW)
     - 7.50
   * - total
     - 20.41

By group, the clock tree and clock gates take 1.74 mW, the flip-flops 4.58 mW,
the combinational logic 2.57 mW and the SRAMs 11.51 mW.

.. list-table:: Static IR drop at 0.7 V, fed at the M9 pins (run ``so_outline53``)
   :header-rows: 1

   * - Net
     - Worst drop
     - Where
   * - ``VDD``
     - 4.19 mV (0.60%)
     - supply pin of the SRAM of bank 1
   * - ``VSS``
     - 4.06 mV (0.58%)
     - supply pin of the SRAM of bank 3

Scan
----

Each instance has eight chains, so the chip sees 32. Chains 0 to 6 are clocked
by ``clk`` and chain 7 by ``hclk``. In shift mode, set ``scan_en`` and
``test_mode`` to 1, hold ``rst_n`` and ``hresetn`` high, and run both clocks at
10 ns. ``scan_en`` is buffered inside the block. The flip-flops of the
synchronizers are not scan flip-flops and belong to no chain.

.. list-table:: Chains (``make scan-shift`` on the routed netlist, run ``outline_53``)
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
patterns must allow for it. In the scan shift simulation of the routed netlist,
all eight chains shifted a pattern of 128 bits through, each after as many
shifts as it has flip-flops.

A scan test destroys the register state and can write the SRAMs. Follow it with
a power-up reset and a reload of the coefficients.

Four channels
-------------

Each instance needs its own ``hsel`` from your address decoder, which gives it a
4 KB window, and its own ``adc_*`` and ``out_*`` connections. ``clk``, ``hclk``,
the resets and the test pins may be shared or separate. The AHB ports of all
four instances can share one bus. Each instance holds its own 64 responses, so
software loads and selects them per channel.

Two orientations keep the ADC pins on the west edge and the outputs on the east
edge.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Orientation
     - Result
   * - R0 (DEF ``N``)
     - as the views describe the block, with the notch at the northeast corner
       and the bus, clock and scan pins on the south edge
   * - MX (DEF ``FS``)
     - the notch moves to the southeast corner and the south-edge pins to the
       north edge, and the order of the pins along the west and east edges is
       reversed
   * - R180, MY
     - not usable, because they put the ADC pins on the east edge

A mirrored instance mirrors its pins, its notch, its ``OVERLAP`` shape and its
supply straps with it. Its timing views and insertion delays do not change. The
block's rows are 0.270 um high and it is 271 rows tall (the first and the last
in orientation N), so an MX instance stays on the row grid. Because the count is
odd, the south edge of an MX instance carries the ``VDD`` rail, where that of an
R0 instance carries ``VSS``. Place an R0 origin on a row boundary of ``VSS`` and
an MX origin on one of ``VDD``. Keep the origin of each instance on your M9
strap grid and your placement grid.
