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

The views are those of release 1.2, commit ``d37a648``. Release 1.2 is
release 1.1 with one metal-only change: every output sample is clamped to
-2047 .. 2047 (section `Release 1.2`_). ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of that commit (run ``so_release12``) rebuilt release
1.1, made the ECO on its routed database and wrote the views of both into
``build/handoff/`` and ``build/eco1/handoff/``, and gave SIGNOFF PASS for both
under the release bars, with every goal met, the project's own checks passing
and every view read back. ``signoff/pending`` is empty. *Release notes*,
section "Release 1.2", names the same commit and run, and both documents
change together.

The views of the 1.25 GHz grade are those of release 1.5 (sections `Release
1.3: the 1.25 GHz grade`_ and `Release 1.5: the grade's clock trees`_). The
grade's clock trees are now built without the tree builder's timing mode, so
its layout, insertion delays, port arcs and power differ from release 1.3's,
while its function, pins, outline and abstract do not. Release 1.5 is commit
``05a3199``. ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
that commit (run ``so_release15``, ``runs/signoff_release15.rst``) rebuilt
all four levels, wrote the grade's views into ``build/g1250/handoff/``, read
every view back, passed every own check and gave SIGNOFF PASS for the grade
under the release bars, with every goal met. The grade's figures come from its
recorded sign-off run ``so_g1250_rec15``, which ``so_release15`` repeated, and
its final DEF is that of run ``g1250_d``. Replace the views of release 1.3
(commit ``b936b94``, run ``so_release13``) with these, and balance the chip's
registers that talk to the grade again.

The views of the 16-tap derivative ``bwl_fir_t16`` are those of release 1.4,
commit ``4673971`` (section `Release 1.4: the 16-tap derivative`_). Run
``so_release15`` rebuilt them from commit ``05a3199`` with the final DEF of
release 1.4's run ``so_release14`` byte for byte, and showed that the final
DEFs of release 1.1 and the ECO are still those of their release runs.
Release 1.1, the ECO and the grade gave SIGNOFF PASS. The derivative is not
signed off: its standard cells take 7.44 mW against the 7.0 mW goal, which
stands open in ``signoff/pending``, and under the release bars its run fails
on that goal alone. Its figures come from its recorded sign-off run
``so_t16_rec``, which ``so_release14`` and ``so_release15`` repeated.

The sections below describe the views of release 1.1, commit ``6ee9b15``,
built by ``make handoff`` and signed off in run ``so_release11``, and they hold
for release 1.2 as well, apart from the differences listed under `Release
1.2`_. Run ``so_11`` is the whole sign-off run on release 1.1's layout before
its release, and ``so_release11`` repeated its figures exactly. The figures
below name the run that made them. Run ``power_11`` is ``make final`` with the
scripts of release 1.1, and the tables that ``make handoff`` wrote from its
layout carry the same name. Figures that rest on the SRAMs' typical-only
timing view or on their assumed 1.5 mW are estimates.

Release 1.0 was commit ``b6af7e5`` (run ``so_release``), and its views differ
from those of release 1.1. The RTL, the outline and the pins are the same. The
layout of release 1.1 uses RVT scan flip-flops, orders the scan chains by clock
arrival, changes LVT and SLVT cells and clock tree buffers with setup slack to
spare to RVT, and carries spare cells. The timing figures, the insertion delays
and the power have all changed, so do not mix the views of the releases.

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
     - routed netlist with the scan chains and the spare cells, without supply
       connections and without fill, decap and tap cells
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
session, from its mode's SDC without the ``set_driving_cell`` lines. It is
merged from two versions that differ in their SRAM delays, as described under
`Port timing`_. Its arcs are tables of the slew at the input and the load at
the output, so you time the instance with your drivers and loads. The
read-back found the 200 signal pins of the abstract in all four models.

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

.. list-table:: Reference pins of the port budgets (run ``power_11``)
   :header-rows: 1

   * - Clock
     - Corner
     - Reference pin
     - Mean arrival (ps)
   * - ``clk``
     - SS
     - ``u_preadd.pre_sum[31]$_DFF_P_/CLK``
     - 173.89
   * - ``clk``
     - FF
     - ``u_preadd.pre_sum[416]$_DFF_P_/CLK``
     - 102.69
   * - ``hclk``
     - SS
     - ``g_bank[0].u_bank.coef_shadow[6]$_DFF_P_/CLK``
     - 142.66
   * - ``hclk``
     - FF
     - ``g_bank[3].u_bank.coef_shadow[27]$_DFF_P_/CLK``
     - 77.36

Many registers lie within a fraction of a picosecond of the mean, so the
choice is sensitive to the extraction. The sign-off command, which extracts
the layout afresh, chose other registers for both clocks at both corners (run
``so_11``). The mean arrivals that it measured lie within 0.6 ps of those
above.

The read-back timed the routed netlist with its SPEF twice at each corner,
once under the block's own SDC and once under the hand-off SDC in a session
that refused every ``source``. Both gave the same worst slacks to 0.01 ps,
overall and on the paths from the inputs and to the outputs, and the read-back
fails on a difference over 0.5 ps. The same session stops at line 27 of the
block's own ``bwl_fir_func.sdc``, which sources that file. The functional
figures are these (run ``power_11``).

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup slack (ps)
     - Hold slack (ps)
     - Setup slack at the ports (ps)
     - Hold slack at the ports (ps)
   * - SS
     - +50.05
     - +30.26
     - +187.31
     - +35.21
   * - FF
     - +321.66
     - +10.25
     - +321.66
     - +12.11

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
``bwl_fir.lef`` (run ``power_11``), which are those of release 1.0.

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
passed on the GDS with the L (run ``so_11``). The GDS extends to
109.944 um by 73.216 um (run ``power_11``), because shapes at the row edges
overhang the outline by 0.023 um at the south edge and at the north edge.

Pins
----

.. list-table:: Pins of ``bwl_fir.lef`` (run ``power_11``)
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

.. list-table:: Clock insertion delay in ps (run ``power_11``)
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
     - 144.8
     - 186.1
     - 144.8
     - 186.1
     - 137.6
     - 195.4
   * - ``clk``
     - FF
     - 86.9
     - 110.8
     - 86.9
     - 110.8
     - 82.5
     - 116.3
   * - ``hclk``
     - SS
     - 114.5
     - 147.2
     - 114.5
     - 147.2
     - 108.7
     - 154.6
   * - ``hclk``
     - FF
     - 63.4
     - 77.5
     - 63.4
     - 77.5
     - 60.2
     - 81.4

``clk`` reaches 3,255 registers and ``hclk`` 188 registers, the spare
flip-flops included. ``hclk`` also reaches the five SRAM clock pins, which lie
at 138.3 ps to 147.2 ps at SS and 70.9 ps to 77.5 ps at FF without derate. They
are later than every ``hclk`` register (138.1 ps at SS and 75.0 ps at FF), so
they set the latest ``hclk`` figure. The shift models give the same insertion
delays as the functional ones.

Trigger alignment between channels rests on the latency of 7 ``clk`` cycles,
which is the same in every instance. The skew between the four instances'
``clk`` pins is therefore part of your alignment budget.

The whole sign-off run ``so_11`` measured the block's timing as follows.

.. list-table:: Block timing (run ``so_11``)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - func
     - SS
     - +51.9
     - +29.9
   * - func
     - FF
     - +336.4
     - +9.4
   * - shift
     - SS
     - +773.7
     - +29.9
   * - shift
     - FF
     - +863.9
     - +9.4

The port registers lie within 19.5 ps of the mean clock arrival (specification
limit 30 ps, run ``so_11``).

Port timing
-----------

The models carry no on-chip variation in their clock-to-output arcs or clock
tree paths. Apply 5% on-chip variation to each instance
(``set_timing_derate -early 0.95`` and ``-late 1.05`` on cell delays), as to
any other cell. The block derates its typical-only SRAMs by 10%, so each model
was written twice, once with the SRAMs' delays scaled by the ratio of the late
derates (1.10/1.05) and once by that of the early ones (0.90/0.95). The
earliest arc of each output is taken from the early version and every other
arc from the late one. Once your 5% is applied, an arc through an SRAM gives
the block's own late or early figure, so the earliest ``hrdata`` arrival is not
optimistic where it runs through an SRAM. The SRAMs' setup and hold tables are
not scaled, because a cell delay derate leaves them alone. Add nothing by hand
for the SRAMs.

The table compares the functional models, with that 5% applied, with the routed
block under its own derates, both at the pins. Setup is the time before the
clock edge at the block's clock pin by which an input must be stable, and hold
the time after that edge for which it must stay. A negative value lies on the
other side of the edge. Clock to output runs from the clock edge at the clock
pin to the output pin, with the 10 fF load of the block's SDC. Each figure is
the worst of its group. The last column gives the largest difference, model
less block, of any port of the group at either corner. The read-back fails on
any difference over 2 ps but the listed paths below.

.. list-table:: Port timing in ps, model beside routed block (run ``power_11``)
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
     - 81.3
     - 81.3
     - 32.0
     - 32.0
     - 0.0
   * - ``adc_*``
     - ``clk``
     - hold
     - 84.7
     - 84.7
     - 61.6
     - 61.6
     - 0.0
   * - ``out_*`` (50)
     - ``clk``
     - clock to output, max
     - 403.2
     - 403.2
     - 211.0
     - 211.0
     - +0.3
   * - ``out_*``
     - ``clk``
     - clock to output, min
     - 296.8
     - 296.9
     - 161.8
     - 161.9
     - -0.3
   * - bus inputs (47)
     - ``hclk``
     - setup
     - 457.4
     - 457.4
     - 196.4
     - 196.4
     - +0.9
   * - bus inputs
     - ``hclk``
     - hold
     - 74.6
     - 74.6
     - 45.9
     - 45.9
     - 0.0
   * - ``hresetn``
     - ``hclk``
     - setup
     - 473.3
     - 473.3
     - 233.3
     - 233.3
     - 0.0
   * - ``hresetn``
     - ``hclk``
     - hold
     - 70.8
     - 70.8
     - 40.9
     - 40.9
     - 0.0
   * - bus outputs (31)
     - ``hclk``
     - clock to output, max
     - 939.8
     - 939.6
     - 583.0
     - 582.8
     - +0.9
   * - bus outputs
     - ``hclk``
     - clock to output, min
     - 280.0
     - 280.1
     - 141.7
     - 141.7
     - -0.4 (``hrdata[8]`` aside)
   * - ``scan_in[6:0]``
     - ``clk``
     - setup
     - 71.6
     - 71.6
     - 3.3
     - 3.3
     - 0.0
   * - ``scan_in[6:0]``
     - ``clk``
     - hold
     - 67.6
     - 67.6
     - 59.1
     - 59.1
     - 0.0
   * - ``scan_in[7]``
     - ``hclk``
     - setup
     - -2.2
     - -2.2
     - -10.0
     - -10.0
     - 0.0
   * - ``scan_in[7]``
     - ``hclk``
     - hold
     - 63.1
     - 63.1
     - 44.2
     - 44.2
     - 0.0
   * - ``scan_out[6:0]``
     - ``clk``
     - clock to output, max
     - 493.7
     - 493.6
     - 242.9
     - 242.7
     - +0.4
   * - ``scan_out[6:0]``
     - ``clk``
     - clock to output, min
     - 356.5
     - 356.6
     - 185.6
     - 185.7
     - -0.2
   * - ``scan_out[7]``
     - ``hclk``
     - clock to output, max
     - 447.6
     - 447.3
     - 212.2
     - 212.2
     - +0.2
   * - ``scan_out[7]``
     - ``hclk``
     - clock to output, min
     - 364.9
     - 365.0
     - 180.0
     - 180.1
     - -0.2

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
     - -8.9 ps at SS, -3.7 ps at FF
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
setup -28.4 ps and hold 89.6 ps against ``clk``, setup +4.3 ps and hold
46.9 ps against ``hclk``). Those arcs do not describe the pin. ``rst_n`` is
asserted asynchronously and clears the two reset synchronizers, so
``bwl_fir_func.sdc`` bounds its path to them by 941 ps with
``-ignore_clock_latency`` and checks no hold. Give ``rst_n`` the same exception
at the top in place of the model's arcs. The block takes the following share of
the 941 ps after its pin (run ``power_11``), which leaves at most 813 ps from
your reset source to the pin.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - SS (ps)
     - FF (ps)
   * - ``clk`` domain
     - 124.6
     - 58.8
   * - ``hclk`` domain (CLK_RESET)
     - 127.2
     - 60.1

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

Use the two resets only in the combinations that *Bandwidth-limit filter
interface*, section "Resets at the ports", supports: a power-up, or a reset of
one domain alone. Other combinations can leave the filter running a response
that STATUS does not show. After a power-up, software must load the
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

.. list-table:: Power in the workload (run ``so_11``)
   :header-rows: 1

   * - Part
     - mW
   * - standard cells, internal
     - 4.98
   * - standard cells, switching
     - 3.43
   * - standard cells, leakage
     - 0.01
   * - SRAMs, from their Liberty view (five at 0.80 mW)
     - 4.01
   * - SRAMs, assumed (five at 1.5 mW)
     - 7.50
   * - total
     - 19.93

By group, the clock tree and clock gates take 1.64 mW, the flip-flops 4.33 mW,
the combinational logic 2.45 mW and the SRAMs 11.51 mW. The standard cells
take 8.42 mW in all.

.. list-table:: Static IR drop at 0.7 V, fed at the M9 pins (run ``so_11``)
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
synchronizers and the spare flip-flops are not scan flip-flops and belong to no
chain.

Each chain keeps the flip-flops and ports that scan insertion gave it, but
after the clock tree is built its flip-flops are ordered again by clock arrival
at FF, in bands of 1 ps. The flip-flop next to ``scan_in`` has the latest
arrival and the one next to ``scan_out`` the earliest, so a flip-flop shifts
into one that is clocked at most 1 ps later. The order follows neither
placement nor hierarchy and differs from that of release 1.0. Take it from
``bwl_fir.v`` when you generate patterns.

.. list-table:: Chains (``make scan-shift`` on the routed netlist, run ``power_11``)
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

Spare cells
-----------

The block carries 46 groups of ten RVT spare cells (``_ASAP7_75t_R``) for a
logic fix in metal alone. They take 47.6 um², 1.4% of the standard-cell area.
Every group has one tie cell, and every input of the group but the flip-flop's
clock is tied to it on the net ``spare_<region>_<nn>_low``. The outputs are
open. The gates and ties are
under ``dont_touch`` in the block's database, so no repair step removed or
resized them. The instances are named ``spare_<region>_<nn>_<kind>``
(for example ``spare_phase2_1_03_nand2``) and appear in ``bwl_fir.v`` as
ordinary cells.

.. list-table:: Cells of each group
   :header-rows: 1
   :widths: 16 16 10 10 12 36

   * - Kind
     - Cell
     - Per group
     - In all
     - Area (um²)
     - Note
   * - ``tie``
     - ``TIELOx1``
     - 1
     - 46
     - 2.01
     - holds the group's inputs low
   * - ``nand2``
     - ``NAND2x1``
     - 1
     - 46
     - 4.02
     -
   * - ``nor2``
     - ``NOR2x1``
     - 1
     - 46
     - 4.02
     -
   * - ``inv_a``, ``inv_b``
     - ``INVx2``
     - 2
     - 92
     - 5.37
     -
   * - ``aoi22``
     - ``AOI22xp5``
     - 1
     - 46
     - 4.02
     -
   * - ``oai22``
     - ``OAI22xp5``
     - 1
     - 46
     - 4.02
     -
   * - ``mux``
     - ``AO22x1``
     - 1
     - 46
     - 6.04
     - a two-input multiplexer with one of the group's inverters on its select
   * - ``buf``
     - ``BUFx4``
     - 1
     - 46
     - 4.70
     -
   * - ``flop``
     - ``DFFHQNx1``
     - 1
     - 46
     - 13.41
     - D tied low, clocked as described below
   * - all
     -
     - 10
     - 460
     - 47.62
     -

Each spare flip-flop takes its ``CLK`` from the nearest clock gate whose enable
is rarely on, so it is timed as a register and costs almost no clock power. In
the phase rows and the output column that is a bank's active-coefficient gate
(``g_bank[i].u_bank.u_active_gate.u_icg``, on ``clk``), and in the bus unit
the gate of the CTRL register (``u_ahb.u_ctrl_gate.u_icg``, on ``hclk``). The
38 spare flip-flops on ``clk`` and the 8 on ``hclk`` are counted among the
registers under `Clocks`_.

The groups are spread where later changes are most likely. Thirty lie along
the phase rows of the array, eight in the east column at the height of the
``rnd`` and ``out`` registers, and eight over the AHB registers in the south
band. Within a region the groups are numbered from west to east and then from
south to north. The centres below are taken from the routed layout and given
in the block's own coordinates (orientation R0).

.. list-table:: Groups by region (run ``power_11``)
   :header-rows: 1
   :widths: 14 8 30 48

   * - Region
     - Groups
     - Place
     - Group centres (um)
   * - ``phase0_0``
     - 6
     - row of phase 0
     - x = 14.4, 29.7, 45.1, 60.4, 75.8 and 91.3 at y = 18.6 to 18.8
   * - ``phase1_0``
     - 6
     - row of phase 1
     - x = 14.2, 29.7, 45.1, 60.4, 75.8 and 91.1 at y = 32.3
   * - ``phase2_0``
     - 6
     - row of phase 2, below the notch
     - x = 14.2, 29.6, 45.1, 60.5, 75.8 and 91.2 at y = 41.3 to 41.6
   * - ``phase2_1``
     - 6
     - row of phase 2, west of the notch
     - x = 12.6, 24.2, 35.9, 47.7, 59.2 and 70.8 at y = 49.6 to 49.7
   * - ``phase3_0``
     - 6
     - row of phase 3, west of the notch
     - x = 12.5, 24.2, 35.9, 47.7, 59.4 and 71.4 at y = 64.3 to 64.4
   * - ``output``
     - 8
     - east column below the notch
     - x = 101.6 to 101.8 and 107.1 to 107.2 at y = 6.9, 16.9, 26.9 and
       36.7 to 36.9
   * - ``bus``
     - 8
     - south band, over the AHB registers
     - x = 37.7, 45.2 to 45.5, 52.8 and 60.0 to 60.4 at y = 7.4 to 7.6 and
       9.3 to 9.5

A metal-only fix is drawn in the block's own layout. The cells that it needs
are taken from the nearest group, their inputs are cut from the tie net and
wired in metal, and a spare flip-flop that must run on another clock has its
``CLK`` wired again as well. No cell moves and no base layer changes. The block
then goes through sign-off again, and you receive a new GDS and a new set of
views with the same outline and pins. Because the block's base layers stay as
they are, such a fix changes only the chip's metal and via masks. Replace the
block's views at the top and repeat your timing, DRC and LVS with them.
Release 1.2 is the first such fix (section `Release 1.2`_).

Release 1.2
-----------

Release 1.2 clamps every sample on ``out_data`` to -2047 .. 2047, so that the
trigger block can negate any sample in 12 bits. A result that release 1.1
gives as -2048 (12'h800) is given as -2047 (12'h801), and nothing else
changes at the ports: the names, widths, sides and shapes of the pins, the
latency of 7 cycles, ``out_valid``, ``out_marker`` and the register map are
those of release 1.1. *Bandwidth-limit filter interface*, section "Output
range", gives the values. If the trigger block clamps -2048 itself, you can
leave that in, and it will never see the code.

The change was made in metal on release 1.1's routed database (run
``eco_12``, ``make eco``). No cell was added, removed, moved or resized, and
the clock tree, the pins, the outline, M8, M9, V7 and V8 are those of release
1.1, as the ECO's sign-off run ``so_eco1_rec`` checked against release 1.1's
DEF. It rerouted 107 of the block's 28,327 signal nets.

Masks
~~~~~

The project's mask comparison (``make eco-masks``) compared the two GDS files
layer by layer, flattened to the block's top cell. A changed shape is one that
is drawn on a layer in one file and not in the other with the same outline.
Only these layers differ, so only the chip's masks for them change:

.. list-table:: Layers that differ between releases 1.1 and 1.2 (run ``eco_12``)
   :header-rows: 1

   * - Layer
     - GDS layer
     - Changed shapes
   * - M1
     - 19/0
     - 296
   * - V1
     - 21/0
     - 296
   * - M2
     - 20/0
     - 1,202
   * - V2
     - 25/0
     - 393
   * - M3
     - 30/0
     - 922
   * - V3
     - 35/0
     - 179
   * - M4
     - 40/0
     - 388
   * - V4
     - 45/0
     - 68
   * - M5
     - 50/0
     - 135
   * - V5
     - 55/0
     - 12
   * - M6
     - 60/0
     - 21
   * - V6
     - 65/0
     - 2
   * - M7
     - 70/0
     - 3

Every layer below M1 (wells, fins, gate, active, implants, threshold
voltage layers, local interconnect and V0), V7, M8, V8, M9, every pin and
label layer and the boundary 235/0 are the same, and so are the master,
orientation and place of all 56,390 instances of the top cell.

Spare cells used and left
~~~~~~~~~~~~~~~~~~~~~~~~~

Each phase takes its clamp from the two output groups at its height (groups
00 and 01 for phase 0, 02 and 03 for phase 1, 04 and 05 for phase 2, 06 and
07 for phase 3). The eight output groups gave 48 gates to the clamp and two
buffers to scan inputs whose wires left the ``rnd`` flip-flops of phases 0
and 2 for another phase.

.. list-table:: Spare cells after release 1.2 (run ``eco_12``, floorplan check)
   :header-rows: 1

   * - Region
     - Used
     - Free
   * - output stage
     - 8 each of ``NAND2x1``, ``NOR2x1``, ``AOI22xp5``, ``OAI22xp5``,
       ``AO22x1`` and ``INVx2``, and 2 ``BUFx4``
     - 8 ``INVx2``, 6 ``BUFx4``, 8 ``DFFHQNx1``
   * - phase rows of the array
     - none
     - 30 groups of nine cells
   * - bus unit
     - none
     - 8 groups of nine cells

The used spares, their ties and tie nets are under ``dont_touch`` again. A
later change at the outputs has few gates left there and will draw on the
array's groups, 8 to 15 um west of the output column.

Views that differ
~~~~~~~~~~~~~~~~~

``make eco-handoff`` writes the views of release 1.2 into
``build/eco1/handoff/`` and reads each back as for release 1.1, and the
abstract and the four models are committed under ``views/eco1/``.

.. list-table:: Views of release 1.2 against release 1.1
   :header-rows: 1

   * - View
     - Change
   * - ``bwl_fir.lef``
     - the same, byte for byte
   * - ``bwl_fir.gds``
     - M1 to M7 and V1 to V6 differ, as above
   * - ``bwl_fir.v``
     - the spare cells' connections and 50 new nets (``eco_clamp_*``)
   * - ``bwl_fir.spef``
     - the rerouted nets, and coupling on their neighbours
   * - SDC of each mode and corner
     - the same constraints; the mean clock arrival moved by 0.01 ps, so the
       reference register of the sample clock is another one
   * - Liberty of both modes at SS and FF
     - clock to output of ``out_data`` within 1.6 ps of release 1.1 (the most
       on ``out_data[2]``), ``scan_in[6]`` setup within 1.2 ps, the latest
       ``clk`` insertion 0.2 ps later, every other arc within 0.1 ps

Use the views of one release together, and do not mix them with those of
release 1.1. Because the LEF, the outline and the pins are the same, the
chip's floorplan and routing to the block stay as they are.

Release 1.3: the 1.25 GHz grade
-------------------------------

Release 1.3 is a second grade of the block for a 5 GS/s ADC, with ``clk`` at
800 ps and ``hclk`` at 4 ns. Its function is release 1.2's, the clamp to
-2047 .. 2047 included, and its latency, throughput, register map, pins and
outline are those of release 1.1, so the chip's floorplan, pin access, grid
and routing to the block take either grade unchanged. Use the views of one
grade for all four channels. The grade was laid out anew from the same
scripts, so its cells, wires and timing differ from release 1.1's everywhere
inside the outline (``runs/layout_g1250.rst``). The figures below are those
of release 1.5's layout ``g1250_d`` and its recorded sign-off run
``so_g1250_rec15``. *Release notes*, section "Release 1.3", keeps release
1.3's.

Views of the grade
~~~~~~~~~~~~~~~~~~

``make g1250-handoff`` writes the grade's set into ``build/g1250/handoff/``
and reads each view back as for release 1.1. The files carry the grade's name
(``bwl_fir_1250.gds``, ``bwl_fir_1250.lef``, ``bwl_fir_1250_func_ss.lib`` and
so on), while the cell in every view is ``bwl_fir``, so that the chip's
netlist does not change with the grade. The Liberty libraries keep release
1.1's library names, so do not load both grades' models in one session. The
abstract and the four models are committed under ``views/g1250/``.

.. list-table:: Views of the 1.25 GHz grade against release 1.1
   :header-rows: 1

   * - View
     - Against release 1.1
   * - ``bwl_fir_1250.lef``
     - the same, byte for byte: outline, notch, pins, pin layers and order,
       supply pins on M9 and obstructions (``make g1250-lef-compare`` also
       compares outline and pins shape by shape)
   * - ``bwl_fir_1250.gds``
     - the same boundary, pins, labels, M8/M9 grid and SRAM places; every
       cell and wire inside is the grade's own
   * - ``bwl_fir_1250.v``, ``bwl_fir_1250.spef``
     - the grade's netlist (24,721 instances) and its parasitics
   * - SDC of each mode and corner
     - ``clk`` at 800 ps, and the bounds of ``rst_n``, the switch request and
       the acknowledge at 800 ps; every other constraint as release 1.1's
   * - Liberty of both modes at SS and FF
     - the grade's arcs, below

Port timing of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The models give the arcs below, worst over each group (``make
g1250-handoff``, run ``g1250_d``). The block's own timing of the same ports
agrees within 2 ps but for the exceptions of release 1.1 (``rst_n``, and the
earliest clock to output of ``hrdata[8]``).

.. list-table:: Port arcs of the models at SS, in ps
   :header-rows: 1

   * - Ports
     - Arc
     - Release 1.1
     - Grade
   * - ``adc_*``
     - setup
     - 81.3
     - 70.8
   * - ``adc_*``
     - hold
     - 84.7
     - 102.1
   * - ``out_*``
     - clock to output, max
     - 403.2
     - 390.0
   * - ``out_*``
     - clock to output, min
     - 296.8
     - 268.7
   * - bus inputs
     - setup
     - 457.4
     - 504.4
   * - bus outputs
     - clock to output, max
     - 939.8
     - 936.9

At 800 ps the ADC word may arrive up to 375 ps after the mean clock arrival
and the output is due 470 ps before the next edge, as at 941 ps. At SS the
block keeps 152.9 ps on its worst input path, the ADC words included, and
52.1 ps on its worst output path, both above the 40 ps margin (read-back of
the hand-off netlist). The port registers lie within 13.3 ps of the
mean clock arrival (sign-off run ``so_g1250_rec15``).

Clock insertion of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Insertion delay of the routed grade, earliest to latest, in ps
   :header-rows: 1

   * - Clock
     - Sinks
     - SS, release 1.1
     - SS, grade
     - FF, release 1.1
     - FF, grade
   * - ``clk``
     - 3,255 registers
     - 144.8 to 186.1
     - 133.0 to 174.7
     - 86.9 to 110.8
     - 81.5 to 103.8
   * - ``hclk``
     - 188 registers
     - 114.5 to 138.1
     - 93.6 to 124.0
     - 63.4 to 75.0
     - 51.4 to 68.2
   * - ``hclk``
     - 5 SRAMs
     - 138.3 to 147.2
     - 122.7 to 135.3
     - 70.9 to 77.5
     - 61.9 to 72.3

The grade's trees now lie a little earlier than release 1.1's: ``clk`` by
about 12 ps and ``hclk`` by 14 to 21 ps at SS (release 1.3's ``hclk`` came
about 70 ps later). Balance the four instances and the chip's registers that
talk to them with the grade's figures, from the models' clock tree paths.

Power and IR drop of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the workload at 1.25 GHz the grade takes 21.18 mW (run ``so_g1250_rec15``):
the SRAMs' assumed 11.51 mW, as in release 1.1, and 9.67 mW in standard cells,
of which 4.78 mW are flip-flops, 3.03 mW logic and 1.86 mW the clock trees.
That is 1.93 pJ a sample, against 1.98 pJ in release 1.1 and 2.09 pJ in
release 1.0. The block's static drop is 0.60% on ``VDD`` and 0.58% on
``VSS``, fed at its M9 pins, so the chip's grid keeps 2% of the 3% budget as
for release 1.1. Each instance takes 1.3 mW more than release 1.1's 19.9 mW
at 1.0625 GHz.

Release 1.5: the grade's clock trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 builds the grade's trees without the tree builder's timing mode,
which had given ``hclk`` 42 buffers on 7 levels where release 1.1 has 21 on 4.
The trees now have 142 buffers on 5 levels (``clk``) and 19 on 3 (``hclk``),
and ``hclk`` reaches its registers within 25 ps of release 1.1's at SS, so the
grade takes release 1.1's place in the chip's clock plan with little change.
Sign-off figures moved as follows (run ``so_g1250_rec15`` against
``so_g1250_rec``): setup +47.1 ps for +46.2, hold +2.1 ps for +10.5, 516 hold
buffers for 486, 9.67 mW for 9.95, IR drop 0.60% for 0.71%. The abstract is
release 1.1's byte for byte, as before.

The worst hold figure, +2.1 ps, is the removal check of ``rst_n`` at the
``hclk`` reset synchronizer in the ``shift`` mode at SS. In scan shift the
chip holds ``rst_n`` high (section `Scan`_), so that edge does not occur
there. In the ``func`` mode hold keeps +9.0 ps at FF and +27.9 ps at SS.

Release 1.4: the 16-tap derivative
----------------------------------

Release 1.4 adds ``bwl_fir_t16``, a smaller channel filter for a lower-cost
product that needs only the 16-tap responses. It has 16 taps, 32 multipliers
and four ``fakeram7_64x28`` SRAMs, runs at the same 1.0625 GHz sample clock
and 250 MHz bus clock, and has release 1.2's function, the clamp included,
with the same 7-cycle latency and 4 samples a cycle. ID reads 0x4257_0110,
NB is 4, and every access from 0xC00 to 0xFFF gets ERROR (*Interface*,
section "Register map"). The derivative has an outline of its own, smaller
than release 1.1's, with release 1.1's 202 pins on the same sides and layers
and in the same order. It was laid out by release 1.1's scripts with settings
of its own (``runs/layout_t16.rst``).

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make t16-handoff`` writes the derivative's set into ``build/t16/handoff/``
and reads each view back as for release 1.1. The files are named
``bwl_fir_t16.gds``, ``bwl_fir_t16.lef``, ``bwl_fir_t16.v``,
``bwl_fir_t16.spef``, ``bwl_fir_t16_MODE_CORNER.sdc`` and
``bwl_fir_t16_MODE_CORNER.lib``. Unlike the grade's, the cell in every view is
``bwl_fir_t16``: the LEF macro, the GDS top cell, the Liberty cell and
libraries (``bwl_fir_t16_func_ss`` and so on), the netlist module and the
SPEF design. A chip library can therefore hold the derivative beside release
1.1's ``bwl_fir``, and the read-back loads and reports each view under that
name. The abstract and the four models are committed under ``views/t16/``.

Outline and notch of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Outline of the derivative against release 1.1, in um
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Derivative
   * - bounding box
     - 109.944 by 73.170
     - 98.550 by 65.610
   * - notch, width by height
     - 32.994 by 29.430
     - 29.592 by 26.460
   * - notch corner (x, y)
     - 76.950, 43.740
     - 68.958, 39.150
   * - east edge below the notch
     - 43.740
     - 39.150

The notch is 3.402 um narrower and 2.970 um lower than release 1.1's, so check
that the channel's trigger block fits it before you choose the derivative.
The abstract, the ``OVERLAP`` shape and the GDS boundary are the L of this
outline, as for release 1.1.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The pins keep release 1.1's sides, layers and order, spread over the
derivative's edges. ``make t16-pin-compare`` holds the abstract to release
1.1's on every side.

.. list-table:: Pin spans of the derivative against release 1.1, in um
   :header-rows: 1

   * - Edge
     - Pins
     - Release 1.1
     - Derivative
   * - west, ``adc_*``
     - 42 on M4 and M6
     - y from 12.348 to 72.464
     - y from 12.252 to 64.976
   * - east, ``out_*``
     - 50 on M4 and M6
     - y from 11.916 to 43.408
     - y from 11.868 to 38.864
   * - south, bus, clocks, resets and scan
     - 108 on M5 and M7
     - x from 7.548 to 102.780
     - x from 6.780 to 92.076
   * - south, ``clk``
     - 1 on M7
     - x = 52.752
     - x = 47.248

The supply pins are the M9 straps of release 1.1's grid, 1.6 um wide at the
same pitch, with the same offset from the west edge.

Port timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are release 1.1's, and the port registers lie within
18.3 ps of the mean clock arrival (run ``so_t16_rec``). At SS the block keeps
273.0 ps on its worst input path and 152.1 ps on its worst output path
(read-back of the hand-off netlist). The models match the routed block within
2 ps on every port but ``rst_n``, for release 1.1's reason.

.. list-table:: Port timing at SS of the routed block, worst of each group, in ps
   :header-rows: 1

   * - Ports
     - Figure
     - Release 1.1
     - Derivative
   * - ``adc_*``
     - setup
     - 81.3
     - 97.5
   * - ``adc_*``
     - hold
     - 84.7
     - 110.7
   * - ``out_*``
     - clock to output, max
     - 403.2
     - 433.3
   * - ``out_*``
     - clock to output, min
     - 335.0
     - 348.7
   * - bus inputs
     - setup
     - 457.4
     - 437.5
   * - bus outputs
     - clock to output, max
     - 939.6
     - 802.1

Clock insertion of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Insertion delay of the routed derivative, earliest to latest, in ps
   :header-rows: 1

   * - Clock
     - Sinks in the derivative
     - SS, release 1.1
     - SS, derivative
     - FF, release 1.1
     - FF, derivative
   * - ``clk``
     - 2,633 registers
     - 144.8 to 186.1
     - 127.7 to 169.6
     - 86.9 to 110.8
     - 75.5 to 99.6
   * - ``hclk``
     - 160 registers
     - 114.5 to 138.1
     - 115.1 to 136.4
     - 63.4 to 75.0
     - 62.7 to 72.7
   * - ``hclk``
     - 4 SRAMs
     - 138.3 to 147.2
     - 133.7 to 140.9
     - 70.9 to 77.5
     - 68.0 to 72.8

The ``clk`` tree arrives about 17 ps earlier than release 1.1's and the
``hclk`` tree as in release 1.1. Balance the chip with the derivative's
figures, from the models' clock tree paths.

Power and IR drop of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the workload the derivative takes 16.64 mW (run ``so_t16_rec``): the four
SRAMs' assumed 9.21 mW and 7.44 mW in standard cells, of which 3.79 mW are
flip-flops, 2.29 mW logic and 1.36 mW the clock trees. The standard cells miss
the derivative's bound of 7.0 mW, which stands open (*Specification*,
section "Power of the derivative"). The block's static drop is 0.60% on
``VDD`` and 0.57% on ``VSS``, fed at its M9 pins, so the chip's grid keeps 2%
of the 3% budget as for release 1.1. Each instance takes 3.3 mW less than
release 1.1's 19.9 mW.
