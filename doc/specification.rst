Bandwidth-limit filter specification
====================================

``bwl_fir`` is the bandwidth-limit filter of one channel of the oscilloscope
acquisition chip. It is a symmetric FIR filter that computes four phases in
parallel, so that at a sample clock of 1.0625 GHz it keeps up with a 4.25 GS/s
ADC. On every ``clk`` cycle it takes one ADC word of four 10-bit samples and
returns one word of four 12-bit filtered samples, seven cycles later. The
coefficients of 64 responses, brick-wall and linear-phase Gaussian-step
approximations of Bessel-Thomson, are kept in SRAM. You select a response
through an AHB-Lite register port, and the filter switches to it on a marked
block boundary without a change of latency. The filter is hardened once as one
flat ASAP7 block, and the chip contains four instances of it, one per channel.
A second speed grade of the same block runs ``clk`` at 1.25 GHz for a
5 GS/s ADC (section `Speed grade at 1.25 GHz`_).

What is seen at the ports and registers, cycle by cycle, is given in
*Bandwidth-limit filter interface*.

Function
--------

Samples and words
~~~~~~~~~~~~~~~~~

Sample n of the stream is x[n]. ADC word m carries x[4m+p] for phase p = 0 to 3
in bits 10p+9 to 10p of ``adc_data``, so phase 0 holds the oldest sample of the
word. Output word m carries y[4m+p] in bits 12p+11 to 12p of ``out_data``. Each
phase has its own adder tree and sees every sample of the window, which is the
polyphase split of *FPGA Polyphase Filter Bank Study & Implementation*, section
"Polyphase Filter Banks", applied to a single-rate filter.

Only words with ``adc_valid`` high belong to the stream. A word with
``adc_valid`` low does not enter the history, and its output slot has
``out_valid`` low. While ``out_valid`` is low, ``out_data`` and ``out_marker``
hold the values of the last valid word. ``adc_marker`` is read only with a valid
word, and ``out_marker`` is that marker delayed with its word.

The filter accepts a valid word on every ``clk`` edge and never stalls. Its
throughput is therefore four samples per cycle at every tap count and across a
response switch.

Arithmetic
~~~~~~~~~~

The response is symmetric (h[k] = h[TAPS-1-k]), so only K = TAPS/2 coefficients
c[0] to c[K-1] are unique, and each multiplies the sum of the two samples that
share it (see *FPGA Polyphase Filter Bank Study & Implementation*, section
"Symmetry - how is it useful?").

.. code-block:: text

   y[n] = sat12(round11(sum over j = 0 .. K-1 of c[j] * (x[n-j] + x[n-(TAPS-1-j)])))

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Format
   * - sample x
     - 10-bit two's complement
   * - pre-added sum
     - 11-bit two's complement
   * - coefficient c
     - 14-bit two's complement, -8192 to 8191, the whole range allowed
   * - product
     - 25 bits, kept whole
   * - sum of K products
     - SW = 25 + clog2(K) bits (28 at 14 and 16 taps, 29 at 18 and 20), exact
   * - round11
     - drop 11 LSBs, round to nearest, ties away from zero
   * - sat12
     - clamp to -2047 .. 2047 from release 1.2, and to -2048 .. 2047 in
       releases 1.0 and 1.1 (section "Symmetric clamp")

No product exceeds 2\ :sup:`23` in magnitude, so the sum cannot overflow SW
bits. round11 is defined on the exact sum s as

.. code-block:: text

   round11(s) = floor((s + 1024) / 2048)        for s >= 0
   round11(s) = -floor((1024 - s) / 2048)       for s < 0

which equals (s + 1024 - (s < 0 ? 1 : 0)) shifted right arithmetically by 11.
For example, 1023 gives 0, 1024 gives 1, 3072 gives 2, -1023 gives 0, -1024
gives -1, -1025 gives -1 and -3072 gives -2.

Every output sample must equal the reference model (``model/bwl_fir_model.py``)
bit for bit, for any samples and any coefficients in the 14-bit range.

A multiplier leaves its product as a carry-save pair, which is exact only modulo
2 to the power of its own width. A 25-bit pair must not be sign-extended into
the sum, because the result is wrong whenever both vectors have bit 24 set (all
samples -512 with c[0] = -3585 must give 1793, and a sign-extended pair gives
-2048). Each pair is therefore formed at SW bits, or with inverted sign bits and
one correction constant that is added once in each phase tree. Coefficients
below 2048 in magnitude never show this fault, so the testbench uses the whole
range, -8192 and 8191 included.

Structure
---------

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Contents
   * - ``bwl_fir``
     - top, valid and marker pipeline, ``out`` registers
   * - ``bwl_align``
     - ``in`` registers and the history of the last NH valid words
   * - ``bwl_preadd``
     - 4K symmetric pre-adders of 11 bits
   * - ``bwl_multiplier``
     - one 11 by 14 bit multiplier (4K instances), radix-4 Booth partial
       products selected by the coefficient's digits
   * - ``bwl_phase_sum``
     - one adder tree per phase, with rounding and saturation
   * - ``bwl_coef_bank``
     - one per bank: SRAM, shadow register, Booth encoder and active register
   * - ``bwl_switch``
     - arms a response switch and applies it on a marked word
   * - ``bwl_ahb``
     - AHB-Lite slave, register file and switch sequence
   * - ``bwl_sram``
     - wrapper of ``fakeram7_64x28``
   * - ``bwl_clock_gate``
     - wrapper of an ASAP7 integrated clock gate (``ICGx1_ASAP7_75t_L`` or larger)
   * - ``bwl_sync``, ``bwl_reset_sync``
     - two-flip-flop synchronizer, and reset synchronizer

Coefficient j is broadcast from one active register to the four multipliers of
tap j, one in each phase. The active register holds the coefficient already
recoded into seven radix-4 Booth digits, because it changes only at a switch.
The Booth encoder then sits between the shadow and active registers, off the
sample path.

Parameters
~~~~~~~~~~

The tap count ``TAPS`` is the only parameter. It is even, from 14 to 20, and
every module that needs it takes it from the top. Every value must simulate
correctly, and the pipeline is split so that every value can close timing. Only
the chosen value is hardened.

.. list-table::
   :header-rows: 1

   * - TAPS
     - K
     - Banks NB = ceil(TAPS/4)
     - Multipliers 4K
     - History words NH
     - Sum bits SW
   * - 14
     - 7
     - 4
     - 28
     - 4
     - 28
   * - 16
     - 8
     - 4
     - 32
     - 4
     - 28
   * - 18
     - 9
     - 5
     - 36
     - 5
     - 29
   * - 20
     - 10
     - 5
     - 40
     - 5
     - 29

NH is the number of earlier words that the oldest sample of phase 0 reaches
back to, (TAPS+2)/4 in integer division.

Pipeline
~~~~~~~~

The pipeline has seven register stages. Every register's instance name begins
with its stage name, so the stage table script finds each group by query. The
valid and marker bits of each stage sit in the top (``pre_valid``, ``pp_valid``
and so on).

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Stage
     - Registers
     - Logic in front of them
   * - ``in``
     - ``in_data``, ``in_valid``, ``in_marker``, ``in_history``
     - input buffers only
   * - ``pre``
     - ``pre_sum``, 4K sums of 11 bits
     - selection from the history window, pre-adders
   * - ``pp``
     - ``pp_sum`` and ``pp_carry`` for each multiplier
     - Booth partial products, 7 rows reduced to 2
   * - ``csa``
     - ``csa_sum`` and ``csa_carry`` for each phase
     - 2K rows (and the sign correction) reduced to 2
   * - ``cpa``
     - ``cpa_sum`` for each phase, SW bits
     - carry-propagate adder
   * - ``rnd``
     - ``rnd_result`` for each phase, 12 bits
     - rounding increment, saturation
   * - ``out``
     - ``out_data``, ``out_valid``, ``out_marker``
     - none (transport to the east edge)

When a valid word is sampled into ``in_data``, the history shifts by one word
(``in_history[0]`` takes the previous ``in_data``). While word m is in
``in_data``, ``in_history[i]`` holds valid word m-1-i. The pipeline follows the
longitudinal and transversal cuts of *Multichannel and Overclocking FIRs - The
Single Rate non-Symmetric Case*.

The ``csa`` stage takes six 3:2 levels at 14, 16 and 18 taps and would take seven
at 20 taps. At 20 taps the last 3:2 level is moved into ``cpa``, in front of the
carry-propagate adder, so that ``csa`` never holds more than six levels. The
stage budget in `Budgets`_ is the limit for every stage, and the stage table
shows whether it is met.

Latency
~~~~~~~

Latency L is counted in rising edges of ``clk``. A word that the filter samples
on ``adc_*`` at edge E is loaded into the ``out`` registers at edge E+6 and
sampled by the receiver at edge E+7, so L = 7. L is the same for every word,
every response and across a switch, which keeps the trigger alignment between
channels. The requirement allows 10, and the three spare cycles are held for the
floorplan. If placed timing needs one, it is spent once, and this document, the
reference model and the testbench change with it.

Coefficient banks and switching
-------------------------------

Banks
~~~~~

Bank b holds c[2b] in bits 13:0 and c[2b+1] in bits 27:14 of SRAM word r for
response r. Where 2b+1 is not below K (the upper half of the last bank at 14 and
18 taps), the coefficient is unused and reads as zero to the datapath, although
the SRAM still stores what software writes there. The SRAMs are clocked by
``hclk`` and are written and read only from the AHB side.

In functional mode an SRAM's chip enable is high only at the ``hclk`` edges in
the table below, and low at every other edge. A is the edge that ends the
transfer's address phase. An idle bus therefore reads no SRAM, and no macro
draws read power between accesses.

.. list-table:: SRAM accesses
   :header-rows: 1
   :widths: 30 10 22 38

   * - Transfer
     - Edge
     - SRAMs enabled
     - Access
   * - CTRL write of r, accepted
     - A+1
     - every bank
     - read of word r, taken from ``hwdata[5:0]``
   * - COEF[b][r] write
     - A+1
     - bank b
     - write of word r
   * - COEF[b][r] read
     - A+1
     - bank b
     - read of word r

No SRAM is enabled at an edge at which ``hresetn`` is sampled low, so a
transfer whose data phase is abandoned at A+1 accesses none. A refused CTRL
write, a transfer with an ERROR response, and IDLE and BUSY transfers enable no
SRAM.

The active register of a coefficient holds seven radix-4 Booth digits. Digit i
is formed from c[2i+1], c[2i] and c[2i-1] (with c[-1] = 0) and has a value from
-2 to 2. It is stored in three bits {neg, two, one}, where one is set for a
digit of plus or minus 1, two for plus or minus 2, and neg for a negative digit
(never for zero).

Switch sequence
~~~~~~~~~~~~~~~

The ``hclk`` edges are named from the CTRL write whose address phase ends at
edge A.

1. Software writes the coefficient words of response r through the coefficient
   window.
2. Software writes r to CTRL. PENDING is set at A. The SRAMs of all banks read
   word r at A+1, because r arrives on ``hwdata`` only in the data phase. The
   shadow registers load at A+2, and ``hreadyout`` is low in the first cycle of
   the data phase so that no other access meets the read.
3. The switch request rises at A+3, once the shadow registers hold the whole
   response. It is synchronized into the ``clk`` domain, where it arms the
   switch.
4. Every active register copies its shadow register at the edge on which the
   first valid marked word after arming enters ``pre``. All four phases of that
   word, and every later word, use the new response.
5. The ``clk`` side raises the acknowledge. The ``hclk`` side then drops the
   request, and the ``clk`` side drops the acknowledge. PENDING clears, ACTIVE
   shows r and LOADED is set only once the synchronized acknowledge has returned
   to zero, so that a new CTRL write can never meet the old acknowledge.

A CTRL write while PENDING or CLK_RESET is set is refused with an ERROR
response and has no other effect.

If the request rises at ``hclk`` edge R, let D1 be the first ``clk`` edge after R
and D2 the next one. The first word that uses the new response is the first word
with ``adc_valid`` and ``adc_marker`` high that is sampled at D2 or later. This
holds exactly in RTL simulation. In silicon the synchronizer can take one
``clk`` edge more. On the ``clk`` side, a word switches when the synchronized
request is high, the acknowledge is low, and the word in ``in`` is valid and
marked. The acknowledge is set at that edge and cleared once the synchronized
request is low. The ``clk`` domain's reset clears the acknowledge and the active
registers, and takes priority over a switch at the same edge.

Restore after a sample clock reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of the ``clk`` domain alone clears the active registers but not the
shadows. The AHB side restores the response, so that the filter never runs on
zero coefficients while STATUS reports a response with PENDING clear, except in
a read whose address phase ends at the first ``hclk`` edge after ``rst_n``
falls.

At every ``hclk`` edge at which CLK_RESET is 1, the AHB side marks a restore
if LOADED is 1 or a switch is under way from its data phase on (response taken,
shadows loading, request high, or the acknowledge not yet returned to zero).
PENDING reads 1 from the edge at which CLK_RESET rises, because while LOADED is
1 the port shows PENDING as soon as CLK_RESET is set, one edge before the
restore is marked. The request is raised again for the response in the shadow
registers at the fifth ``hclk`` edge at which ``rst_n`` is high or, if a switch
is under way then, at the ``hclk`` edge after the one at which that switch
completes (the edge at which ACTIVE and LOADED change). The handshake then
runs as in step 5, and PENDING clears only when that restore completes. A
handshake that completes during the reset (the acknowledge was cleared by the
reset rather than dropped) updates ACTIVE and LOADED but leaves PENDING set.

The words between the end of the reset and the first switch after it are
filtered with zero coefficients and give zero output. A switch that was in flight ends with its own
response active, whichever way it had gone when the reset came.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain contents
   * - ``clk``
     - 0.941 ns (1.0625 GHz)
     - datapath, active registers, switch control
   * - ``hclk``
     - 4.0 ns (250 MHz)
     - AHB slave, register file, SRAMs, shadow registers

The two clocks are asynchronous to each other.

``rst_n`` resets the ``clk`` domain. It is asserted asynchronously and passes
through ``bwl_reset_sync``: two flip-flops cleared asynchronously by ``rst_n``,
followed by two plain flip-flops. The plain pair makes the assertion synchronous
as well, so every register sees the reset on the same edge. The internal reset
is active from the second ``clk`` edge after ``rst_n`` falls, so registers clear
at the third, and it is released at the fourth ``clk`` edge at which ``rst_n`` is
high. Every other flip-flop of the domain uses it synchronously.

The ``clk`` domain's reset state reaches ``hclk`` as STATUS.CLK_RESET through the
same structure clocked by ``hclk``: two flip-flops set asynchronously by
``rst_n`` and never cleared by ``hresetn``, then two plain flip-flops. CLK_RESET
rises at the second ``hclk`` edge after ``rst_n`` falls and falls at the fourth
``hclk`` edge at which ``rst_n`` is high. Because four ``hclk`` cycles are longer
than four ``clk`` cycles, the ``clk`` domain has always left reset when CLK_RESET
falls.

``hresetn`` resets the ``hclk`` domain. It follows the AMBA convention, is
released synchronously to ``hclk``, and is timed like any AHB input. The
registers that it clears use it synchronously.

A power-up reset is both resets together. The ``hclk`` domain takes it at every
edge at which ``hresetn`` is sampled low while CLK_RESET is 1. The combinations
of the two resets that the block supports are those of *Bandwidth-limit filter
interface*, section "Resets at the ports".

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Event
     - Effect
   * - power-up (both resets)
     - All that either reset clears, and in addition PENDING, the restore mark,
       the switch request, CTRL, ACTIVE and LOADED, which clear only here. No
       response is active. The acknowledge synchronizer has no reset: the
       ``clk`` domain's reset clears the acknowledge at the third ``clk`` edge
       after ``rst_n`` falls, and the synchronizer gives 0 from the third
       ``hclk`` edge after that fall, within the overlap that a power-up
       requires. The shadow registers and SRAMs have no reset and hold no
       response.
   * - ``rst_n`` alone
     - History, ``in`` registers, every valid and marker bit, the ``out``
       registers, the acknowledge and the active registers clear to zero.
       Pipeline data registers from ``pre`` to ``rnd`` have no reset. Words are
       discarded until the internal reset is released. CTRL writes are refused
       while CLK_RESET is 1. The response is restored as described above.
   * - ``hresetn`` alone
     - Only the bus state clears (data phase, wait state, error response and
       read data). A CTRL write whose data phase is cut by ``hresetn`` before
       A+1 is cancelled and its PENDING clears. From A+1 on, the SRAM read,
       shadow load and request go ahead. The shadow registers are never loaded
       by ``hresetn``, and their clock gate never opens for it. The filter keeps
       running.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
     - Delay bound
   * - switch request
     - ``hclk``
     - ``clk``
     - two-flip-flop synchronizer
     - 0.941 ns
   * - shadow registers through the Booth encoder
     - ``hclk``
     - ``clk`` active registers
     - qualified by the synchronized request
     - 4.0 ns
   * - switch acknowledge
     - ``clk``
     - ``hclk``
     - two-flip-flop synchronizer
     - 0.941 ns
   * - ``rst_n``
     - port
     - ``clk`` and ``hclk``
     - reset synchronizers described above
     - 0.941 ns

The shadow registers are stable from A+2, and the earliest ``clk`` edge that can
copy them comes two ``clk`` cycles after the request rises at A+3. The 4.0 ns
bound therefore leaves at least 1.88 ns of margin. ACTIVE is written in the
``hclk`` domain from CTRL and does not cross.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``hclk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 0.941 ns
     - 4.0 ns
     - 0
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1
     - 1

``test_mode`` bypasses both reset synchronizers, so that the ``clk`` domain's
reset and CLK_RESET follow ``rst_n`` directly. ``rst_n`` and ``hresetn`` are held
high during shift.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flip-flop except those of the synchronizers becomes a mux-D scan
flip-flop. The RTL has plain flip-flops. The flow swaps them after the
floorplan and stitches them by location after global placement into eight
chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the ``clk``
flip-flops in seven strips of equal count from west to east, and are of equal
length within one flip-flop. Chain 7 holds the ``hclk`` flip-flops. In the RTL,
``scan_out`` is tied to zero.

A shift path has only the clock-to-output delay of its flip-flop against the
hold check, so it misses hold wherever it runs into a flip-flop that the tree
clocks later. Once the clock trees are built, each chain keeps its flip-flops
and is ordered again from the latest clock arrival at FF to the earliest, in
bands of 1 ps, keeping the order by place within a band. A shift path then
runs into a flip-flop clocked no more than 1 ps later than its own.

Clock gates are placed for the ``in`` and history registers (``adc_valid`` or
reset), each pipeline stage (the valid in front of it, and reset where the stage
has reset registers), each multiplier (``pre_valid``), the shadow registers
(their load only), the active registers (switch or reset) and the AHB registers
(their write enables). A gated register sees a synchronous reset only on a clock
edge, so every gate in front of a reset register includes its domain's reset in
the enable (power-up for the registers that clear only at power-up, never
``hresetn`` alone). ``scan_en`` is the test enable of every gate.

A scan test destroys the register state and can write the SRAMs, so it is
followed by a power-up reset and a reload of the coefficients.

Floorplan
---------

Outline
~~~~~~~

The outline is a 1.5:1 rectangle with the northeast corner removed, 30% of the
width by 40% of the height, for the channel's trigger block. The notch is 12% of
the bounding box. Utilization counts cells, tap cells and macros. It is
measured after the scan swap and tap insertion, and must be 53% of the
notched core. The floorplan check allows a quarter of a point either way
(52.75% to 53.25%), which covers the rounding of the outline to whole sites and
rows.

The size is derived from the synthesis at the chosen TAPS and frozen at RTL
freeze:

1. S is the standard-cell area of the synthesized netlist, with every
   flip-flop counted at the area of the scan flip-flop that replaces it.
2. M is the SRAM area, NB times 87.78 um² (each ``fakeram7_64x28`` is
   14.63 um by 6.00 um).
3. The notched core area is A = (S + M) / (0.53 - t), where t = 0.0065 is the
   share of the rows that the tap cells and end caps take. The start then lands
   at 53%.
4. The core's bounding box is A / 0.88, with width W = sqrt(1.5 A / 0.88) and
   height H = W / 1.5. The notch is 0.3 W by 0.4 H.
5. W is rounded to whole sites and H to whole rows. The die is the core, with
   no margin.

The frozen outline then joins the specification's limits.

.. list-table:: Frozen outline (run ``outline_53``)
   :header-rows: 1

   * - Figure
     - Value
   * - TAPS
     - 20 (five banks)
   * - S, standard cells with scan flip-flops
     - 3,273.2 um² (netlist of 22,097 cells)
   * - M, SRAMs
     - 438.9 um²
   * - A, notched core, target
     - 7,090.6 um²
   * - core W by H
     - 109.944 um by 73.170 um (1.503:1), bounding box 8,044.6 um²
   * - notch
     - 32.994 um by 29.430 um, x from 76.950 um to 109.944 um and y from
       43.740 um to 73.170 um (30.0% of W by 40.2% of H)
   * - notched core
     - 7,073.6 um²
   * - die
     - the core, 109.944 um by 73.170 um
   * - utilization after the scan swap and taps
     - 53.0% (52.99%)

Placement
~~~~~~~~~

The data flows from west to east.

* West band: ``in`` and the history registers, centred on the ADC pins.
* Array: four phase rows, one above the other, each with its pre-adders and
  multipliers in tap order. The active register of tap j is placed in column j
  between the middle two rows, so its broadcast to the four phases is short.
  Rows that lie below the notch continue east under it, so the array fills the
  notched core at an even density. At placement, the density of each region
  must lie within 10 percentage points of the whole core's.
* East column, below the notch: ``cpa``, ``rnd`` and the ``out`` registers
  against the east edge. The trees of the upper rows run south-east to reach it.
* South band: the AHB slave, the shadow registers and the SRAMs. The SRAMs are
  placed against the south edge. Their pins lie on M4 along one 6.00 um edge,
  and that edge faces the logic.

Spare cells
~~~~~~~~~~~

Spare cells let a later logic change be made in the metal layers alone. They
are placed after global placement in groups of ten RVT cells. In each group one
tie cell holds every data input low, and every output is left open. The spare
gates and ties are under ``dont_touch``, so no repair sizes or removes them.
Each spare flip-flop takes its clock from the nearest clock gate whose enable
is rarely on: a bank's active-coefficient gate (open on a switch or a reset),
or in the bus unit the gate of the CTRL register. It is therefore a timed
register that costs almost no clock power, and a change that uses it can keep
that clock or move the pin to another one.

.. list-table:: Cells of one spare group
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``NAND2x1``
     - 1
     - two-input NAND
   * - ``NOR2x1``
     - 1
     - two-input NOR
   * - ``INVx2``
     - 2
     - inverters, one of them for a multiplexer's select
   * - ``AOI22xp5``
     - 1
     - AND-OR-invert
   * - ``OAI22xp5``
     - 1
     - OR-AND-invert
   * - ``AO22x1``
     - 1
     - two-input multiplexer, with an inverter on its select
   * - ``BUFx4``
     - 1
     - buffer for a longer new wire
   * - ``DFFHQNx1``
     - 1
     - flip-flop
   * - ``TIELOx1``
     - 1
     - tie for the group's inputs

The kit has no multiplexer cell, so a multiplexer is made of ``AO22x1`` and an
inverter. The placement script finds the regions by query. Six groups lie
along the middle of each phase row and of each part of a row beside the notch,
eight lie in the east column at the height of the ``rnd`` and ``out``
registers, and eight over the box of the AHB slave's registers, so the output
stage and the bus unit, where later changes are most likely, have more spares
for their area than the array.

.. list-table:: Spare groups by region
   :header-rows: 1

   * - Region
     - Groups
     - Cells
   * - phase rows of the array
     - 30
     - 300
   * - output stage, east column
     - 8
     - 80
   * - bus unit, south band
     - 8
     - 80
   * - total
     - 46
     - 460

The spares take 1% to 2% of the standard-cell area, and the floorplan check
counts them by kind and region, as used and free. A spare is used once its
output drives a net or its input leaves the tie. The check fails on a group
that is not complete, on a used spare outside the regions that a change is
allowed to use (none in release 1.1, the output stage in release 1.2), and
unless the output stage and the bus unit hold more groups for their area than
the array.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
   * - west
     - ``adc_data``, ``adc_valid``, ``adc_marker``
     - M4, M6
   * - east, below the notch
     - ``out_data``, ``out_valid``, ``out_marker``
     - M4, M6
   * - south
     - AHB-Lite, ``clk``, ``rst_n``, ``hclk``, ``hresetn``, scan and test
     - M5, M7

Signals are routed on M1 to M7. No signal or clock net uses M8 or M9.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails, straps on M5 and M6, and a mesh on M8 and M9. The
core's straps stop at each SRAM's halo. Over the SRAM its own M5 straps, 0.312 um
wide at a 2.16 um pitch for each net, cross all of its M4 supply pins and are
stacked to the M8 strap above it. The block's supply pins (``VDD`` and ``VSS``)
are on M9. The static IR drop must stay within 3% of the supply on each rail,
with 1.5 mW counted for each SRAM. The chip's grid and the block's drops add, so
the 3% is shared. The block's own drop, fed at its M9 pins, is held to 1% in the
project's sign-off configuration, and 2% is left to the chip's grid down to those
pins.

The whole sign-off run ``so_11`` measured the block's static drop at 0.60% on
``VDD``, at the SRAMs' supply pins. The grid is
the one that run ``ir_1`` first brought under 1% (see *IR drop at the SRAMs*,
section "Result").

Clocking
--------

The ``clk`` tree is rooted at the ``clk`` pin on the south edge below the middle
of the array, with its trunk on M5 to M7. The clock must reach every ``in`` and
``out`` register within 30 ps of the mean arrival at those registers, and every
clock pin with a slew of at most 60 ps at the typical corner. Clock gates sit at the
leaves, next to the registers that they drive.

The ``hclk`` tree is rooted at the ``hclk`` pin on the south edge next to the AHB
slave, and it drives the AHB registers, the shadow registers and the SRAM clock
pins. In shift mode both trees run at 10 ns.

Budgets
-------

All budgets hold at SS, 0.63 V, 100 C with 5% on-chip variation, early and late,
on cells and nets. Setup uncertainty is 28 ps and hold uncertainty 8 ps. Port
delays are counted from the mean clock arrival at the port registers.

A path's budget is its period less the uncertainty and the delay outside the
block. The 5% late derate stretches the path's own delay, so the path (clock to
output or input buffer, logic, wire and setup) must fit into the budget divided
by 1.05. The offset of a port register from the mean arrival (at most 30 ps)
and the derate of the clock tree come off the remainder, and are measured once
the tree is built.

.. list-table::
   :header-rows: 1

   * - Path
     - Period (ps)
     - Outside delay (ps)
     - Budget (ps)
     - Path delay at 5% derate (ps)
   * - ``adc_*`` to ``in`` registers
     - 941
     - 375
     - 538
     - 512
   * - ``out`` registers to ``out_*``
     - 941
     - 470
     - 443
     - 421
   * - register to register, each stage
     - 941
     - none
     - 913
     - 869
   * - AHB inputs to ``hclk`` registers
     - 4000
     - 1800
     - 2172
     - 2068
   * - ``hclk`` registers to AHB outputs
     - 4000
     - 1800
     - 2172
     - 2068
   * - every port in shift mode
     - 10000
     - 3000
     - 6972
     - 6640

The minimum outside delay is zero at every port, so hold is met by the paths
inside the block with 8 ps of uncertainty. Hold is checked at SS and FF.

Every path must also keep a setup margin of 47 ps at SS, 5% of the 941 ps
period, which the block holds back for the chip. It covers what the block's own
sign-off does not see: crosstalk on the long stage paths, the difference
between the block's extraction and the chip's once wires pass over it, and the
SRAM's typical-only timing. The margin applies to every row of the stage table
and to the setup slack of the sign-off run, where a goal in the project's
sign-off configuration holds it. The layout aims setup repair at 60 ps after
the clock tree and 50 ps after global routing, and power recovery gives back
only the slack above 50 ps.

SLVT cells may be at most 32% of all cells, and LVT is the base flavour of
synthesis. The scan flip-flops are RVT, and after routing every LVT or SLVT
logic cell whose paths keep the margin is swapped to its RVT twin (an SLVT
cell to LVT where RVT is too slow), and so is every clock tree buffer. The
swap keeps the footprint, so no wire changes. The hold ECO then times the
layout at FF with the slower clock tree. RVT exclusive-OR, exclusive-NOR and half-adder cells are never used,
because the kit's RVT library at FF is of a later release whose timing arcs
for these cells differ from those at SS, and a timer that links the SS cell
drops the arcs that FF lacks. The SRAM's only timing view is typical, so SS and
FF timing at its pins is an estimate, and the sign-off command derates it by
10%.

Tap count
---------

Tap count moves the size most. The estimate is 50,000 cells as placed, and 16
taps were planned. TAPS is set to the value whose placed cell count (fill,
decap and tap cells excluded) lies nearest 50,000, the smaller value on a tie.
It is set once, before the outline is frozen.

The first synthesis was run at every even TAPS from 14 to 20 on commit
``a4e48ae`` (``make synth TAPS=N``, see *Trial synthesis over the tap count*).
Only 20 taps was placed, rather than every tap count as first planned. Every
synthesized count lies far below 50,000 and the count rises with the tap count,
so placement cannot change the order. The placed count at 20 taps is still
under half the estimate. TAPS is therefore 20, with five banks and 40
multipliers. No tap count was padded.

.. list-table:: Tap count selection
   :header-rows: 1

   * - TAPS
     - Synthesized cells
     - Synthesized area (um²)
     - Placed cells
     - Run
   * - 14
     - 15,610
     - 2,451.1
     - not placed
     - ``make synth TAPS=14`` at ``a4e48ae``
   * - 16
     - 17,795
     - 2,735.4
     - not placed
     - ``make synth TAPS=16`` at ``a4e48ae``
   * - 18
     - 19,631
     - 3,086.9
     - not placed
     - ``make synth TAPS=18`` at ``a4e48ae``
   * - 20
     - 21,865
     - 3,408.5
     - 24,675
     - ``make synth TAPS=20`` at ``a4e48ae``, placed in run ``outline_53``

Synthesized cells are standard cells without the SRAMs. The synthesized area
includes the SRAMs at their library area of 75.2 um² each. The placed count
comes from the netlist of the frozen RTL, which synthesizes to 22,097 cells at
20 taps.

The released block has 20 taps, and only that count is laid out, closed and
signed off. The RTL and the testbench also take 14, 16 and 18 taps, and
``make bench-taps`` runs every testbench run on the RTL at each of them (all
33 runs pass in run ``bench_taps`` on the frozen RTL). Those counts are
simulated only. They are not closed: in the fan-out timing of the trial
synthesis the ``cpa`` stage missed setup at SS by 37 ps at 14 taps and by
33 ps at 16 taps, and had 84 ps and 190 ps to spare at 18 and 20 taps. A block
built at another count needs its own synthesis, layout and sign-off. Release
1.4 builds 16 taps that way, as a derivative of its own whose layout closes
every stage with at least 50.1 ps (see `Derivative with 16 taps`_).

RTL freeze
----------

The RTL is frozen at commit ``d44faad``. Its last change is commit ``77620d4``,
which builds the test-mode reset bypass from two kept terms (see *First whole
sign-off run*, section "Reset into the bus clock domain"). A later change to
the RTL needs a reason from a report, a review or a failing test.

The outline is frozen with the RTL. The flow's ``FLOW_DIE_WIDTH`` holds the
width of 109.944 um, and the floorplan derives the height of 73.170 um and the
notch of 32.994 um by 29.430 um at the northeast corner from it. The bounding
box, 8,044.6 um², is the die area that the sign-off command reports
(``die_area_um2``). The specification's limits hold it to 8,020 um² to
8,097 um², the range in which the frozen netlist starts at 53% within a
quarter of a point. The other figures of the outline are in `Outline`_.

The first frozen outline, 110.484 um by 73.710 um (8,143.8 um²), was sized for
52.5% and started at 52.4%. It was replaced by the present one, sized for 53%,
once the outline joined the limits.

Symmetric clamp
---------------

Release 1.2 clamps every result to -2047 .. 2047. The chip's trigger block
takes a sample's magnitude by negating it in 12 bits, and -2048 has no
positive twin there, so a negative full-scale peak would wrap and a magnitude
trigger would miss it. Every result that release 1.1 gives as -2048 (12'h800),
whether saturation or rounding reaches it, is given as -2047 (12'h801) in
release 1.2. No other value changes, and the latency of 7 cycles, the
throughput, ``out_valid``, ``out_marker``, the hold of ``out_data`` while
``out_valid`` is low, the register map and response switching are those of
release 1.1.

Release 1.2 is commit ``d37a648``, signed off in run ``so_release12``. The
change is made in metal alone on release 1.1's routed database, so the masks
below M1 are kept. ``rtl/``, ``tb/``, ``tests/cases/`` and
``design.json`` stay those of release 1.1, and ``eco/`` holds the RTL and
testbench changes as patches, which ``make eco-copy`` applies to a copy in
``build/eco1/``.

Logic
~~~~~

Bit 0 of each phase's ``out`` register takes

.. code-block:: text

   out_next[12p] = r[0] | (r[11] & ~|r[10:1])

where r is that phase's ``rnd`` result. The term is 1 only for 12'h800, which
it turns into 12'h801, and every other value passes unchanged. The ``out``
register keeps its synchronous clear.

In the layout the ``out`` register's D comes from a two-input NOR of the
reset and the complement of r[0], which the ``rnd`` flip-flop's QN gives. The
ECO builds the complement of the new bit 0 from the QN outputs of bits 0 to 11
and puts it on that NOR's input in place of the complement of r[0].

.. list-table:: Clamp logic of one phase, from the ``rnd`` flip-flops' QN outputs
   :header-rows: 1

   * - Level
     - Cells
     - Function
   * - 1
     - 2 ``NAND2x1``, 2 ``OAI22xp5`` and 1 ``AOI22xp5``
     - OR of five pairs of bits 1 to 10, as NAND of their complements
   * - 2
     - 2 ``NOR2x1``, 1 ``AO22x1``
     - zero flag of each group's two pairs, and the fifth pair's OR with the
       complement of bit 11
   * - 3
     - 1 ``AO22x1``, 2 ``INVx2``
     - zero flag of eight bits, bit 11 set with the fifth pair clear, and r[0]
   * - 4
     - 1 ``AOI22xp5``
     - complement of the new bit 0, into the reset NOR

The spare groups' ties hold inputs low. An ``AOI22`` or ``OAI22`` with one
input of each pair on the tie works as a NAND2, an ``AO22`` with both inputs
of one pair on the tie as an AND2, and an ``AO22`` whose pairs each have both
inputs on one net as an OR2. The last ``AOI22`` takes r[0] on both inputs of
its second pair. Bits 1 to 10 are alike in the zero flag, so the ECO gives the
four whose flip-flops lie nearest the east group of the row to that group's
gates.

Place in the pipeline and budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The logic sits on the path from the ``rnd`` flip-flops to the ``out``
flip-flops, which are both clocked by ``clk``, so the latency does not change.
No other stage is touched. The budget of the change is 183 ps on that path,
derate included: the ``out`` registers' 230.5 ps of setup slack in release
1.1 less the 47 ps margin. That slack belongs to the path from the reset
synchronizer, which ends at the same flip-flops. The path from ``rnd`` had
692 to 729 ps of slack, so the budget is the smaller and safer figure. The
change may take at most five levels of gates on this path.

A scan chain that hops from one phase to another puts up to 44 um of wire on
an ``rnd`` flip-flop's QN, which would slow the first level. The ECO therefore
moves each load on these outputs that lies more than 20 um away behind a spare
``BUFx4`` of the phase's row (two loads in all, both scan inputs). This adds a
buffer on two shift paths and changes no function.

Spare cells taken
~~~~~~~~~~~~~~~~~

Each phase uses the two spare groups of the output-stage row at its height,
west and east. The groups are found by name and sorted by height, and the
rows are given to the phases in the order of their ``out`` registers' height.

.. list-table:: Spare cells used by the clamp
   :header-rows: 1

   * - Cell
     - Each phase
     - All phases
     - Left in the output stage
   * - ``NAND2x1``
     - 2
     - 8
     - 0
   * - ``NOR2x1``
     - 2
     - 8
     - 0
   * - ``OAI22xp5``
     - 2
     - 8
     - 0
   * - ``AOI22xp5``
     - 2
     - 8
     - 0
   * - ``AO22x1``
     - 2
     - 8
     - 0
   * - ``INVx2``
     - 2
     - 8
     - 8
   * - ``BUFx4``
     - as needed
     - 2 (phases 0 and 2)
     - 6
   * - ``DFFHQNx1``
     - 0
     - 0
     - 8

The used spares, their tie cells and tie nets carry ``dont_touch`` again
after the change, and the spares of the array and of the bus unit are not
touched. A later change near the outputs has the output stage's inverters,
buffers and flip-flops, and otherwise the array's 30 groups.

Speed grade at 1.25 GHz
-----------------------

Release 1.3 is a second speed grade of the block for a 5 GS/s ADC, with
``clk`` at 800 ps (1.25 GHz). It has release 1.2's function, the clamp to
-2047 .. 2047 included, the same 7-cycle latency and 4 samples a cycle, and
release 1.1's outline, pins, pin layers and order, supply pins and M8/M9 grid,
so that the chip's floorplan takes either grade unchanged. Release 1.3 is
commit ``b936b94``, signed off in run ``so_release13``, and its figures were
recorded in run ``so_g1250_rec``. Release 1.5 builds the grade's clock trees
without the tree builder's timing mode and releases the grade again as commit
``05a3199``, signed off in run ``so_release15``, with the figures recorded in
run ``so_g1250_rec15``.

Sources
~~~~~~~

The grade has a copy of its own in ``build/g1250/``. ``make g1250-copy``
takes release 1.1's ``rtl/``, ``tb/``, ``model/``, ``tests/cases/`` and
``design.json``, applies the patches of ``eco/`` and then those of
``g1250/``, and lets the patched model write the cases again. The grade's
patches set ``clk`` to 0.800 ns in the copy's JSON, name the copy's files,
give the bench runs their seeds, and set the clock and the bounds of one
sample period to 800 ps in the copy's constraints. The RTL of the grade is
release 1.2's, and no RTL change was needed. An RTL change of the grade would
go into ``g1250/`` alone, keep the 7-cycle latency, and need a routed report
that shows the path cannot close in layout. Neither release 1.1 nor the ECO
reads the grade's copy, and ``make release-def release12-def`` shows that
their final DEFs stay those of runs ``so_release11`` and ``so_release12``
byte for byte.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``hclk``
     - Uncertainty (setup, hold)
   * - ``func``
     - 0.800 ns
     - 4.0 ns
     - 28 ps, 8 ps
   * - ``shift``
     - 10 ns
     - 10 ns
     - 28 ps, 8 ps

The deskew block, the memory controller and the wires to them do not change,
so the grade keeps the absolute delays outside the block of the 1.0625 GHz
grade. Of the 800 ps, 425 ps are left in the block for the ADC path and
330 ps for the output path. The wires of ``rst_n``, of the switch request and
of the acknowledge, each bounded to one sample period, are bounded to 800 ps.
The shadow registers keep their 4.0 ns bound, which leaves at least 1.6 ns,
two ``clk`` cycles, of margin. Every other exception is release 1.1's, with
the same reason.

.. list-table:: Budgets of the 1.25 GHz grade at SS
   :header-rows: 1

   * - Path
     - Period (ps)
     - Outside delay (ps)
     - Budget (ps)
     - Path delay at 5% derate (ps)
   * - ``adc_*`` to ``in`` registers
     - 800
     - 375
     - 397
     - 378
   * - ``out`` registers to ``out_*``
     - 800
     - 470
     - 302
     - 288
   * - register to register, each stage
     - 800
     - none
     - 772
     - 735
   * - AHB inputs and outputs
     - 4000
     - 1800
     - 2172
     - 2068
   * - every port in shift mode
     - 10000
     - 3000
     - 6972
     - 6640

Every path keeps a setup margin of 40 ps at SS, 5% of the 800 ps period, for
the same reasons as the 47 ps of the 1.0625 GHz grade. It applies to every row
of the stage table and to the sign-off run's setup slack. The layout aims
setup repair at 60 ps after the clock tree and at 43 ps after global routing,
and power recovery gives back only the slack above 43 ps (the margin and 3 ps
for the hold ECO's buffers).

Release 1.1's output registers are RVT, which would leave the ``out_*`` ports
about 46 ps at 800 ps. The grade's output registers therefore take the LVT
scan twin, and every other scan flip-flop stays RVT. The stage paths start
from LVT, as synthesis gives them, and power recovery swaps to RVT only the
cells whose paths keep 43 ps. SLVT cells may be at most 32% of all cells.

The clock trees are built without the tree builder's timing mode
(``FLOW_CTS_OPTIONS = -no_timing`` in ``g1250/settings.mk``). The grade
stands in for release 1.1 in the chip's clock plan, so its ``hclk`` insertion
at SS must lie within 25 ps of release 1.1's 114.5 to 138.1 ps at each end
of its range. The timing mode gave ``hclk`` 42 buffers on 7 levels and 182.2
to 206.6 ps in release 1.3, although no path needs the deeper tree.

Power
~~~~~

Release 1.0's standard cells took 8.90 mW at 4.25 GS/s, which is 2.094 pJ a
sample, or 10.47 mW at 5 GS/s. The grade keeps fewer of release 1.1's RVT
swaps in the logic, which costs about 0.56 mW at 1.25 GHz, and synthesis at
800 ps, SLVT cells and the clamp add to that, so the bound on the standard cells' power in
the workload is 11.0 mW, 10.47 mW with 5% for the faster cells. The run record
reports the figure against 10.47 mW as well. The static IR drop of the block
stays at most 1%, because the SRAMs' assumed power does not change and the
standard cells' part scales from 0.60% to about 0.7%.

Testbench at 800 ps
~~~~~~~~~~~~~~~~~~~

The grade's bench runs are release 1.2's twelve runs at 0.800 ns. At 800 ps
and 4 ns the testbench's clocks are exactly 5:1, so within one run every
``hclk`` edge falls at the same point of the ``clk`` cycle. The testbench
raises ``clk`` first at 1.0 ns and ``hclk`` at
1.0005 + ((seed x 377) mod 3900) / 1000 ns, so the ``hclk`` phase of a run,
from a rising ``clk`` edge to the next rising ``hclk`` edge, is
((seed x 377) mod 3900) mod 800 + 0.5 ps. The grade's runs take seeds that put
that phase at twelve points, at least one in every 100 ps of the cycle. The
testbench's bus events fall 100, 200, 300 and 400 ps into the ``clk`` cycle,
so their order against the stream changes every 100 ps of phase.

.. list-table:: Seeds and ``hclk`` phase of the grade's runs
   :header-rows: 1

   * - Run
     - Plusargs
     - ``hclk`` phase (ps)
   * - 1
     - ``+test=workload``
     - 377.5
   * - 2
     - ``+test=responses +seed=25``
     - 25.5
   * - 3
     - ``+test=directed +seed=36``
     - 272.5
   * - 4
     - ``+test=collisions +seed=24``
     - 448.5
   * - 5
     - ``+test=clk_reset +seed=209``
     - 793.5
   * - 6
     - ``+test=reset_edges +seed=10``
     - 570.5
   * - 7
     - ``+test=bus_reset +seed=37``
     - 649.5
   * - 8
     - ``+test=power_up +seed=15``
     - 155.5
   * - 9
     - ``+test=random +seed=4``
     - 708.5
   * - 10
     - ``+test=random +seed=47``
     - 519.5
   * - 11
     - ``+test=random +seed=79``
     - 83.5
   * - 12
     - ``+test=clamp +seed=73``
     - 221.5

The workload run keeps no seed, so its stream, and the power taken from its
activity, are those of release 1.2 at the faster clock. A new seed also draws
new stream data, bus values and test steps, and the directed run still checks
against its expected file.

A switch is armed at the ``clk`` edge at which the synchronized request rises,
or at which a sample clock reset ends while it is high. It takes effect at the
edge at which the first valid marked word after arming enters ``pre``.

.. list-table:: Alignments of a switch request with a marked block
   :header-rows: 1
   :widths: 16 44 40

   * - Alignment
     - Case
     - Runs that reach it
   * - at arming
     - a valid marked word enters ``pre`` at the arming edge and keeps the
       old response
     - 2, 4 to 11
   * - next edge
     - the switch takes effect one edge after arming, the earliest it can
     - 2, 4 to 7, 9 to 12
   * - second edge
     - the switch takes effect two edges after arming
     - 2, 5 to 11
   * - later
     - the switch waits three edges or more, over unmarked or invalid words
     - 1 to 12
   * - invalid marker
     - a marked word with ``adc_valid`` low is passed over while armed
     - 2 to 5, 9 to 11
   * - during acknowledge
     - a valid marked word arrives while the acknowledge and the request are
       both high, and must not switch again
     - 2 to 12
   * - acknowledge at the last edge
     - the switch takes effect on the last ``clk`` edge before a rising
       ``hclk`` edge, so the acknowledge has only the phase to cross
     - 2, 3, 5 to 12
   * - after reset
     - a sample clock reset ends while the request is high, and the restore
       takes a marked word
     - 5
   * - withdrawn
     - a sample clock reset ends an armed request before any marked word
     - 8

``make g1250-alignments`` runs every bench run of the grade's JSON in the
simulator at 0.800 ns with a monitor bound to the testbench, which reads the
switch unit and drives nothing. It writes the table of switches by run and
alignment to ``build/g1250/alignments/`` and fails if a run fails, a log line
cannot be read, the runs that switch put ``hclk`` at fewer than three phases
or leave a third of the cycle without one, or an alignment is reached by no
run. With one seed in every run it fails, as ``make g1250-alignments-bad``
shows. The table above comes from that target on the grade's copy (283
switches in all).

Every alignment is reached, but two of them by one run alone. After reset is
reached only by ``clk_reset``, and withdrawn only by ``power_up`` at phases
from about 110 to 180 ps, so a change of either seed can lose it and the
check then fails. The RTL synchronizer takes a request at the first ``clk``
edge after it changes, at every phase. In silicon a request that changes just
ahead of a ``clk`` edge (6.5 ps in run 5) can be taken one edge later, which
moves a switch to the next alignment, and no simulation shows that. The
sign-off command runs the bench in another simulator, whose random runs take
other paths (29, 20 and 21 switches in runs 9 to 11, against 25, 21 and 18).

Checks of the grade
~~~~~~~~~~~~~~~~~~~

The grade's targets and the checks that measure them are those of release
1.1, with the grade's limits. The figures come from the grade's recorded
sign-off run ``so_g1250_rec15`` and from ``make g1250-own-checks`` and ``make
g1250-handoff`` on the same layout (run ``g1250_d``,
``runs/layout_g1250.rst``), and release run ``so_release15`` repeated them on
the same final DEF. Release 1.3's figures (``g1250_c``,
``so_g1250_rec``) are in the same run record.

.. list-table::
   :header-rows: 1
   :widths: 20 24 30 26

   * - Target
     - Limit
     - Checked by
     - Result
   * - setup at SS
     - at least 40 ps
     - sign-off goal
     - +47.1 ps
   * - hold at SS and FF, both modes
     - at least 0
     - sign-off ``slack``
     - +2.1 ps (``shift`` at SS, ``rst_n`` removal), +9.0 ps in ``func``
   * - stage table
     - every row at least 40 ps at SS
     - the stage table script on the routed database
     - worst 43.0 ps (``csa``), ``out_*`` ports 52.1 ps
   * - standard cells' power in the workload
     - at most 11.0 mW
     - sign-off goal
     - 9.67 mW, 0.80 mW under 10.47 mW
   * - static IR drop
     - at most 1%
     - sign-off goal
     - 0.60% on ``VDD``
   * - ``hclk`` insertion at SS
     - within 25 ps of release 1.1's at each end
     - the hand-off insertion table
     - 93.6 to 124.0 ps against 114.5 to 138.1 ps
   * - outline and pins
     - release 1.1's
     - sign-off ``die_area_um2`` goal, and the abstract against release
       1.1's (``make g1250-lef-compare``)
     - 8,044.6 um²; 202 pins, 221 shapes and the pin order on three sides
       equal
   * - SLVT share
     - at most 32% of cells
     - the SLVT script on the final DEF
     - 1.72% (425 of 24,716)
   * - hold buffers
     - at most 700, 340 before scan inputs
     - the hold buffer count on the final database
     - 516, 258 before scan inputs
   * - port registers from the mean clock arrival
     - within 30 ps
     - sign-off ``clocks`` (port skew at SS, FF and TT)
     - 13.3 ps
   * - floorplan
     - release 1.1's rules, spares 1% to 2% of the cell area
     - the floorplan check
     - passes, spares 1.32% in 46 groups
   * - scan and reset
     - every chain shifts, no control output unknown after reset
     - the scan shift and four-state reset simulations
     - all eight chains shift, reset passes
   * - latency and throughput
     - 7 cycles, 4 samples a cycle
     - every testbench run at 0.800 ns
     - 7 cycles in all twelve runs, 4.0

``make g1250-checks-bad`` shows each of the grade's own checks failing on a
broken input: a stage table with one row at 39.9 ps, a hold-buffer list with
341 buffers before scan inputs, broken copies of the abstract (a pin moved by
one track or to another layer, two pins swapped, another size or notch, a
supply shape removed, a truncated, empty or doubled file), and one seed in
every bench run.

Derivative with 16 taps
-----------------------

Release 1.4 adds a smaller channel filter for a lower-cost product that needs
only the 16-tap responses. It is the block as first planned: 16 taps, eight
coefficient pairs, 32 multipliers of 11 by 14 bits, four banks with one
``fakeram7_64x28`` each, a 28-bit phase sum, at the 1.0625 GHz sample clock
(``clk`` 941 ps, ``hclk`` 4 ns) and with release 1.2's function, the clamp
included. Latency stays 7 cycles and throughput 4 samples a cycle. The
derivative has an outline of its own, sized for 53% at the start. Its level
and sign-off configuration are ``bwl_fir_t16``, and its hand-off views name
the cell ``bwl_fir_t16``, so that a chip library can hold it beside release
1.1's ``bwl_fir``. Release 1.1, its ECO and the 1.25 GHz grade stay as they
are. Release 1.4 is commit ``4673971``, run through the whole sign-off in run
``so_release14``, and its figures were recorded in run ``so_t16_rec``. It
meets every target but the power goal, which stands open (see `Power of the
derivative`_), so the derivative is not signed off.

.. list-table:: Derivative against release 1.1
   :header-rows: 1

   * - Item
     - Release 1.1
     - Derivative
   * - TAPS, coefficient pairs, multipliers
     - 20, 10, 40
     - 16, 8, 32
   * - banks and SRAMs (NB)
     - 5
     - 4
   * - ID
     - 0x4257_0114
     - 0x4257_0110
   * - coefficient addresses
     - 0x800 to 0xCFC
     - 0x800 to 0xBFC, and ERROR from 0xC00 to 0xFFF
   * - phase sum width
     - 29 bits
     - 28 bits
   * - synthesized cells, flip-flops
     - 22,097, 3,397
     - 17,802, 2,747
   * - outline
     - 109.944 um by 73.170 um
     - 98.550 um by 65.610 um
   * - notch
     - 32.994 um by 29.430 um
     - 29.592 um by 26.460 um

Sources
~~~~~~~

The derivative has a copy of its own in ``build/t16/``. ``make t16-copy``
takes release 1.1's ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``,
``constraints/`` and ``design.json``, applies the patches of ``eco/`` and then
those of ``t16/``, and lets the patched model write the cases again. The
derivative's patches set TAPS to 16 in the top module, since the testbench
may not override parameters, name the copy's files in its JSON and
testbench, and add one exception to the shift-mode constraints (see
`Constraints of the derivative`_). They leave the JSON's clocks at 0.941 ns
and 4 ns and its twelve runs as release 1.2 has them. No RTL change was
needed. An RTL change of the derivative would go into ``t16/`` alone, keep
the 7-cycle latency, and need a routed report that shows the path cannot
close in layout. Release 1.1, the ECO and the grade do not read the
derivative's copy, and ``make release-def release12-def release13-def`` shows
that their final DEFs stay those of runs ``so_release11``, ``so_release12``
and ``so_release13`` byte for byte.

The testbench learns the tap count from ID after power-up and takes the
16-tap cases (``responses_t16.hex``, ``registers_t16.hex`` and the directed
sets) from it. A run fails if ID reads another base or a tap count outside
14, 16, 18 and 20. The workload runs at 0.941 ns.

Constraints of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's constraints are release 1.1's, with every budget of
`Budgets`_ and every exception and reason. No constraint names a tap, a bank
or a phase by number, so every object is found by pattern at any tap count.
In shift mode release 1.1 times removal from ``rst_n`` to the reset
synchronizers, which the functional mode excepts because the second
flip-flop of each synchronizer retimes the release. Release 1.1 keeps 62.6 ps
there at TT, but the derivative's first layout missed it by 0.9 ps. The
derivative's shift-mode constraints therefore carry the functional mode's
exception with the same reason. Release 1.1's constraints stay as they are,
because its layout reads them.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows the rule of `Outline`_ from the derivative's synthesis at
941 ps. It was derived once, and ``t16/settings.mk`` freezes the width as
``FLOW_DIE_WIDTH``, so a later netlist cannot move the outline or a pin. The
derivative's abstract is committed in ``views/t16/`` and compared with every
rebuild under ``[[rebuilt]]``.

.. list-table:: Frozen outline of the derivative (run ``t16_e``)
   :header-rows: 1

   * - Figure
     - Value
   * - S, standard cells with scan flip-flops
     - 2,631.1 um² (netlist of 17,802 cells)
   * - M, SRAMs
     - 351.1 um² (4 x 87.78 um²)
   * - A, notched core, target
     - 5,696.5 um²
   * - core W by H
     - 98.550 um by 65.610 um (1.502:1), bounding box 6,465.9 um²
   * - notch
     - 29.592 um by 26.460 um, x from 68.958 um to 98.550 um and y from
       39.150 um to 65.610 um (30.0% of W by 40.3% of H)
   * - notched core
     - 5,682.9 um²
   * - utilization after the scan swap and taps
     - 52.98%

The derivative's limits hold the die area to 6,440 um² to 6,505 um².

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The derivative has release 1.1's 202 pins, on the same sides and layers and
in the same order along each side. The ADC word is spread over the west edge
above the south band (42 pins from y = 12.252 um to 64.976 um), and the
filtered word over the east edge below the notch (50 pins from y = 11.868 um
to 38.864 um). The 108 south pins keep release 1.1's order. Release 1.1
spreads the scan pins over the width and the bus pins at a fixed pitch about
the clock pin, so on a narrower edge the two would change places. The
floorplan therefore lays the south pins out as on the 109.944 um outline,
scales their distances from the clock pin by 0.8964, and gives each pin the
first track of its layer past the pin before it. They run from x = 6.780 um
to 92.076 um, with ``clk`` at 47.248 um, under the middle of the array. The
M8 and M9 grid and the M9 supply pins keep release 1.1's pitch of 10.8 um per
supply and width of 1.6 um.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan is release 1.1's at 16 taps, and the scripts find every region
from the tap count and the outline: the west band, four phase rows with eight
tap columns, the east column below the notch, and the south band with the
four SRAMs flush with the south edge, banks 0 and 1 mirrored so that every
pin edge faces the bus unit between them. Spare cells are placed in release
1.1's 46 groups and regions, 47.6 um² or 1.65% of the cell area. Placement
keeps release 1.1's even density: every band lies within 10 points of the
core's 55.3% after placement. The clock trees are built without the tree
builder's timing mode, which gave the sample clock 145 buffers on the same
placement where 108 serve, and saves 0.06 mW.

Power of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

The bound on the standard cells' power in the workload is 7.0 mW. Release
1.1's measured power is scaled by group: its flip-flops (4.33 mW) and clock
trees (1.64 mW) by the flip-flop count (2,747 of 3,397, 0.809), and its logic
(2.45 mW) by the logic-cell count (17,789 of 22,084, 0.806). That gives
6.80 mW, and 0.2 mW is added for the clock trunk and the output stage, which
do not shrink with the tap count. A derivative without release 1.1's RVT scan
flip-flops would take about 7.09 mW, so the derivative keeps them.

The derivative misses the bound. Its layout takes 7.44 mW, because in the
workload its nets toggle more often than release 1.1's: 8% more in the
``pp`` registers, 9% in ``csa``, 7% in ``cpa`` and 5% in the input history.
The scaling by cell counts leaves that out. A placement packed to 70% took
7.32 mW, but it emptied the west band and breaks the rule of even density in
`Placement`_. The goal stands open in ``signoff/pending``, with the attempts
in ``runs/layout_t16.rst``. The static IR drop stays at most 1%, since the
SRAMs' assumed 6.0 mW and the standard cells' 7.4 mW sit in 80% of release
1.1's area.

Hold buffers of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scaled by the same counts, release 1.1's 409 hold buffers become about 330.
The ceilings are release 1.1's 700 in all and 340 before scan inputs, scaled
by 0.8: at most 560, and 270 before scan inputs.

Checks of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's targets and the checks that measure them are release 1.1's,
with the derivative's limits. The figures come from the derivative's recorded
sign-off run ``so_t16_rec`` and from ``make t16-own-checks`` on the same
layout (run ``t16_e``, ``runs/layout_t16.rst``).

.. list-table::
   :header-rows: 1
   :widths: 20 24 30 26

   * - Target
     - Limit
     - Checked by
     - Result
   * - setup at SS
     - at least 47 ps
     - sign-off goal
     - +58.6 ps
   * - hold at SS and FF, both modes
     - at least 0
     - sign-off ``slack``
     - +4.7 ps at FF
   * - stage table
     - every row at least 47 ps at SS
     - the stage table script on the routed database
     - worst 50.1 ps (``pp``), ``out_*`` ports 152.1 ps
   * - standard cells' power in the workload
     - at most 7.0 mW
     - sign-off goal
     - 7.44 mW, missed and pending
   * - static IR drop
     - at most 1%
     - sign-off goal
     - 0.60% on ``VDD``
   * - die area
     - 6,440 um² to 6,505 um²
     - sign-off goal
     - 6,465.9 um²
   * - pins
     - release 1.1's sides, layers, order and supply pitch
     - the abstract against release 1.1's (``make t16-pin-compare``)
     - 202 pins, order equal on three sides, supply pitch equal
   * - SLVT share
     - at most 32% of cells
     - the SLVT script on the final DEF
     - 0.30% (60 of 19,774)
   * - hold buffers
     - at most 560, 270 before scan inputs
     - the hold buffer count on the final database
     - 290, 93 before scan inputs
   * - port registers from the mean clock arrival
     - within 30 ps
     - sign-off ``clocks`` (port skew at SS, FF and TT)
     - 18.3 ps
   * - floorplan
     - release 1.1's rules with four SRAMs, spares 1% to 2% of the cell area
     - the floorplan check with ``--srams 4``
     - passes, spares 1.65% in 46 groups
   * - density at placement
     - every band within 10 points of the core
     - the utilization script on the placed database
     - core 55.3%, bands 53.2% to 62.1%
   * - scan and reset
     - every chain shifts, no control output unknown after reset
     - the scan shift and four-state reset simulations
     - all eight chains shift, reset passes
   * - latency and throughput
     - 7 cycles, 4 samples a cycle
     - every testbench run at 0.941 ns
     - 7 cycles in all twelve runs, 4.0

``make t16-checks-bad`` shows each of the derivative's new checks failing on
a broken input: broken copies of its abstract (a pin on another layer, two
pins swapped, a supply stripe removed, a truncated, empty or doubled file),
hold-buffer lists over each ceiling, the floorplan check asked for five
SRAMs, and the port comparison asked for release 1.1's exception at
``hrdata[8]``, which the derivative's models do not show.

Checks
------

The sign-off command judges simulation, equivalence, crossings, timing in both
modes at SS and FF, layout, power grid, IR drop, DRC and LVS. The targets that it
does not measure are covered as follows. The results come from the layout of
release 1.1 (run ``power_11``, ``make final`` and ``make own-checks``), apart
from latency and throughput, which come from the testbench runs of the whole
sign-off run ``so_11`` on that layout.

.. list-table::
   :header-rows: 1
   :widths: 14 22 34 30

   * - Target
     - Limit
     - Checked by
     - Result
   * - latency
     - 7 cycles on every word, at most 10
     - every testbench run (figures ``bench_min_latency_cycles`` and
       ``bench_max_latency_cycles``)
     - 7 cycles in all eleven runs, spread 0 (``so_11``)
   * - throughput
     - 4 samples per cycle
     - the sustained workload run (figure ``bench_samples_per_cycle``)
     - 4 (``so_11``)
   * - stage table
     - every stage keeps 47 ps at SS
     - the project's stage table script on the routed database
     - worst +50.1 ps at ``pp``, ``csa`` and ``rnd``, table below
   * - SLVT share
     - at most 32% of cells
     - the project's script on the final netlist
     - 0.15% (37 of 24,559 cells)
   * - utilization
     - 53% of the notched core (52.75% to 53.25%)
     - the project's floorplan check
     - 53.0% after the scan swap and taps (``power_11``)
   * - spare cells
     - 1% to 2% of the cell area, more near the outputs and the bus unit
     - the project's floorplan check
     - 46 groups, 1.4% (``power_11``)
   * - scan
     - eight chains that shift
     - the project's scan shift simulation
     - all eight shift (lengths in *Integration notes*, section "Scan")
   * - reset
     - no control output unknown after reset
     - the project's four-state simulation
     - passes, 636 ``clk`` and 149 ``hclk`` cycles checked

The stage table gives, for each of the seven stages, the worst setup slack at
SS over the paths that end at that stage's registers, and one more row for the
paths from the ``out`` registers to ``out_*``. The script also reports the
other register groups and the bus ports.

.. list-table:: Stage table at SS (run ``power_11``, ``make own-checks``)
   :header-rows: 1

   * - Stage or path
     - Endpoints
     - Worst setup slack (ps)
   * - ``in`` registers
     - 464
     - 295.9
   * - ``pre`` registers
     - 884
     - 50.6
   * - ``pp`` registers
     - 3,604
     - 50.1
   * - ``csa`` registers
     - 612
     - 50.1
   * - ``cpa`` registers
     - 236
     - 51.7
   * - ``rnd`` registers
     - 100
     - 50.1
   * - ``out`` registers
     - 100
     - 230.5
   * - ``out`` registers to ``out_*``
     - 50
     - 187.3
   * - active coefficients
     - 420
     - 254.5
   * - shadow registers
     - 280
     - 3,600.2
   * - AHB registers
     - 78
     - 805.6
   * - SRAM inputs
     - 180
     - 1,549.0
   * - AHB outputs
     - 31
     - 1,356.7

Power recovery swaps cells to RVT down to 50 ps, so the five stages from
``pre`` to ``rnd`` all end within 2 ps of that. The SRAM's timing view is
typical only, so the slacks of the shadow registers, SRAM inputs and AHB
outputs, whose worst paths start or end at an SRAM pin, are estimates.

The same checks run on the ECO's layout of release 1.2 (``make
eco-own-checks``, run ``eco_12``), with the floorplan check counting the spares
as used and free. Every row of its stage table keeps the margin, the worst
being ``rnd`` at 47.9 ps, because the new wires' coupling slowed a path beside
them by 2.2 ps. The ECO's sign-off run ``so_eco1_rec`` gave the same setup
(+51.9 ps) and hold (+9.4 ps) slack as release 1.1. ``runs/layout_eco1.rst``
has the table of both releases.

Every testbench run prints ``FIGURE latency_cycles`` with the latency that it
measured, and fails if any word differs from 7. The workload run also prints
``FIGURE samples_per_cycle``. The sign-off command takes the minimum and maximum
over the runs, and the specification's goals bound the maximum to 10, the
spread to 0 and the throughput to at least 4.
