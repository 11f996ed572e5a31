Bandwidth-limit filter interface
================================

The filter takes a stream of ADC words from the deskew block on ``clk`` and
returns filtered words to acquisition memory and the trigger block on the same
clock. Software loads coefficients and selects a response through an AHB-Lite
slave on ``hclk``. The two clocks are asynchronous. Every figure below counts
rising clock edges, and holds exactly in RTL simulation as long as no input
changes on an edge of the clock that samples it.

Ports
-----

Ports are listed in the order of the module header.

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 10 12 44

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Reset value
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     -
     - sample clock, 0.941 ns (0.800 ns in the 1.25 GHz grade)
   * - ``rst_n``
     - in
     - 1
     -
     - south
     -
     - ``clk`` domain reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     -
     - south
     -
     - AHB clock, 4.0 ns
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - south
     -
     - AHB reset, active low, synchronous to ``hclk``
   * - ``adc_data``
     - in
     - 40
     - ``clk``
     - west
     -
     - sample p in bits 10p+9:10p, two's complement
   * - ``adc_valid``
     - in
     - 1
     - ``clk``
     - west
     -
     - the word belongs to the stream
   * - ``adc_marker``
     - in
     - 1
     - ``clk``
     - west
     -
     - block marker, read only with ``adc_valid``
   * - ``out_data``
     - out
     - 48
     - ``clk``
     - east
     - 0
     - y[4m+p] in bits 12p+11:12p, two's complement, -2047 to 2047
       (release 1.1: -2048 to 2047, section "Output range")
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - east
     - 0
     - the word is a filtered valid input word
   * - ``out_marker``
     - out
     - 1
     - ``clk``
     - east
     - 0
     - ``adc_marker`` of that word
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - south
     -
     - slave select
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - south
     -
     - byte address
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - south
     -
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - south
     -
     - write when high
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - south
     -
     - only 3'b010 (word) is supported
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - south
     -
     - write data
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - south
     -
     - bus ready from the multiplexor
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - south
     - 0
     - read data
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - south
     - 1
     - transfer done
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - south
     - 0
     - 0 OKAY, 1 ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - south
     -
     - scan shift enable, test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - south
     -
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - see `Test ports`_
     - south
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - see `Test ports`_
     - south
     - 0
     - chain outputs, tied to 0 in the RTL

The reset values of ``out_*`` apply from the third ``clk`` edge after ``rst_n``
falls. Those of ``hrdata``, ``hreadyout`` and ``hresp`` apply from the first
``hclk`` edge at which ``hresetn`` is sampled low.

Sample stream
-------------

The filter samples ``adc_*`` on every rising edge of ``clk``. There is no
backpressure, so you can present a valid word on every cycle. A word with
``adc_valid`` low is ignored, and the history skips it.

A valid word sampled at edge E appears on ``out_*`` after edge E+6, and the
receiver samples it at edge E+7. ``out_valid`` is high for one cycle per valid
input word. While it is low, ``out_data`` and ``out_marker`` keep the values of
the last valid word (zero after a reset). After a reset the history is zero, so
the first words are filtered as if they were preceded by zero samples.

Output range
~~~~~~~~~~~~

From release 1.2 every sample on ``out_data`` lies in -2047 .. 2047, so its
negation fits in 12 bits. A result that release 1.1 gives as -2048 (12'h800),
by saturation or by rounding, is given as -2047 (12'h801) in release 1.2.
Every other sample value, the latency, ``out_valid``, ``out_marker`` and the
hold of ``out_data`` while ``out_valid`` is low are the same in both releases.
The reference model of release 1.2 (``model/bwl_fir_model.py`` as patched by
``eco/2_bench.patch``) gives the clamped values.

.. list-table:: Results near the negative limit
   :header-rows: 1

   * - Rounded sum
     - Release 1.1
     - Release 1.2
   * - -2049 or less
     - 12'h800 (-2048)
     - 12'h801 (-2047)
   * - -2048
     - 12'h800 (-2048)
     - 12'h801 (-2047)
   * - -2047
     - 12'h801 (-2047)
     - 12'h801 (-2047)
   * - -2046
     - 12'h802 (-2046)
     - 12'h802 (-2046)

Words around ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~

Let C1 be the first ``clk`` edge after ``rst_n`` falls, and R1 the first ``clk``
edge at which ``rst_n`` is high again. The reset synchronizer (two flip-flops
cleared asynchronously, then two plain flip-flops) gives the following.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``clk`` edge
     - Outcome
   * - C1-5 (five edges before C1) and earlier
     - Words sampled here are delivered normally. The word of C1-5 is the last,
       received at C3.
   * - C1-4 to C2
     - Words sampled here are lost.
   * - C3
     - The ``in`` and history registers, every valid and marker bit, ``out_*``
       and the active coefficients clear. The receiver sees zeros on ``out_*``
       from C4.
   * - from C3 to R4
     - Words are discarded. The internal reset is released after R4.
   * - R5
     - The word sampled here is the first accepted. It is received at R12.

If ``rst_n`` is released before C3, the clear at C3 still happens and R5 is
counted as above. A marked word sampled from R5 on is also the first that can
apply a switch.

Register port
-------------

The slave samples a transfer at the ``hclk`` edge that ends its address phase
when ``hresetn``, ``hsel``, ``hready`` and ``htrans[1]`` are high (NONSEQ or
SEQ). A SEQ transfer is served like a NONSEQ one, so bursts work as single
transfers. IDLE and BUSY transfers get a zero-wait OKAY and have no effect.
Only word transfers (``hsize`` 3'b010, ``haddr[1:0]`` 0) are supported.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 12 8 62

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - R
     - 0x4257_01TT, where TT is TAPS (0x4257_0110 at 16 taps)
   * - 0x004
     - CTRL
     - R/W
     - [5:0] RESPONSE. A write starts a switch. A read returns the last
       accepted RESPONSE.
   * - 0x008
     - STATUS
     - R
     - [5:0] ACTIVE, [8] PENDING, [9] LOADED, [10] CLK_RESET
   * - 0x800 + 0x100 b + 4 r
     - COEF[b][r]
     - R/W
     - bank b < NB, response r from 0 to 63: [13:0] c[2b], [27:14] c[2b+1]

Bits that the table does not name read as zero and are ignored on a write.
NB is 4 at 14 and 16 taps and 5 at 18 and 20 taps.

.. list-table:: Fields
   :header-rows: 1
   :widths: 20 12 22 46

   * - Field
     - Reset
     - Cleared by
     - Meaning
   * - CTRL.RESPONSE
     - 0
     - power-up only
     - taken from ``hwdata[5:0]`` at A+1 of an accepted CTRL write
   * - STATUS.ACTIVE
     - 0
     - power-up only
     - response of the last completed switch. It is the filter's response
       while LOADED is 1 and PENDING and CLK_RESET are 0, except in a read
       whose address phase ends at the first ``hclk`` edge after ``rst_n``
       falls.
   * - STATUS.PENDING
     - 0
     - power-up only
     - a switch or a restore is under way. CTRL writes are refused.
   * - STATUS.LOADED
     - 0
     - power-up only
     - a switch has completed since power-up. With LOADED and PENDING both
       0, the coefficients are zero and the filter output is zero, provided
       the resets are used only as `Supported combinations of the resets`_
       allows.
   * - STATUS.CLK_RESET
     - 1 while ``rst_n`` is low
     - follows ``rst_n``
     - the ``clk`` domain is in reset. Set at the second ``hclk`` edge after
       ``rst_n`` falls, cleared at the fourth ``hclk`` edge at which ``rst_n``
       is high.
   * - COEF[b][r]
     - unknown
     - never
     - SRAM word. Contents are undefined after power-up until written.

A register read returns the value that the register holds after the edge that
ends the address phase. ``hrdata`` is zero except in the last cycle of an OKAY
read.

Wait states and responses
~~~~~~~~~~~~~~~~~~~~~~~~~

A is the edge that ends the transfer's address phase.

.. list-table::
   :header-rows: 1
   :widths: 24 14 18 44

   * - Transfer
     - Wait states
     - Response
     - Effect
   * - IDLE or BUSY, or ``hsel`` low
     - 0
     - OKAY
     - none
   * - read of ID, CTRL or STATUS
     - 0
     - OKAY
     - ``hrdata`` valid in the data phase
   * - COEF write
     - 0
     - OKAY
     - the SRAM is written at A+1
   * - COEF read
     - 1
     - OKAY
     - the SRAM is read at A+1, ``hrdata`` valid from A+1 to A+2
   * - CTRL write, accepted
     - 1
     - OKAY
     - PENDING at A, RESPONSE and SRAM read at A+1, shadows at A+2, request at A+3
   * - any error below
     - 1
     - ERROR
     - none

An ERROR response takes two cycles: ``hreadyout`` low with ``hresp`` high, then
both high. These transfers get ERROR:

* any ``hsize`` other than 3'b010, and any ``haddr[1:0]`` other than 0,
* an address that the map does not name (0x00C to 0x7FF, and banks from NB up
  to 0xFFF),
* a write to ID or STATUS,
* a CTRL write while PENDING or CLK_RESET is 1 at A.

Selecting a response
--------------------

1. Write COEF[b][r] for every bank b of response r.
2. Read STATUS until PENDING and CLK_RESET are both 0.
3. Write r to CTRL. OKAY means that the switch has started. ERROR means that it
   was refused and nothing changed.
4. Read STATUS until PENDING is 0. ACTIVE then reads r and LOADED reads 1.

The switch completes only after a valid marked word has arrived, so PENDING
stays 1 for as long as ``adc_marker`` stays low. If the request rises at
``hclk`` edge R (A+3 of the CTRL write), let D1 be the first ``clk`` edge after
R and D2 the next. The first word filtered with response r is the first word
with ``adc_valid`` and ``adc_marker`` high that is sampled at D2 or later. Every
word before it uses the old response. In silicon, D2 can come one ``clk`` edge
later because of the synchronizer.

PENDING clears at the sixth ``hclk`` edge after the ``clk`` edge that follows
the first word filtered with response r: a STATUS read whose address phase
ends at that edge is the first to show PENDING 0, ACTIVE r and LOADED 1. A
restore's handshake takes the same time, counted from the first word filtered
with the restored response. In silicon each synchronizer can add an edge.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - two CTRL writes back to back
     - The first is accepted. Its wait state holds the second's address phase
       to A+2, where PENDING is 1, so the second gets ERROR and has no effect.
   * - CTRL write while PENDING is 1
     - ERROR, no effect. This includes a restore after a ``clk`` domain reset.
   * - CTRL write while CLK_RESET is 1
     - ERROR, no effect.
   * - CTRL write whose address phase ends at the first or second ``hclk``
       edge after ``rst_n`` falls
     - CLK_RESET is still 0, so the write is accepted with OKAY. Its sequence
       and request go on through the reset, the switch applies on the first
       valid marked word after the reset, and a restore of the same response
       follows.
   * - COEF access right after a CTRL write
     - The CTRL write's wait state holds the access's address phase to A+2, so
       its SRAM access comes at A+3 or later, after the shadow registers have
       loaded. A COEF access can never meet the shadow read.
   * - COEF write to a response that is active or being switched
     - The SRAM changes, the shadow and active registers do not. The new word
       is used from the next CTRL write of that response.
   * - COEF write just before a CTRL write of the same response
     - The write takes place at A, the shadow read at A+1, so the switch uses
       the new word.
   * - read after write of one SRAM word, back to back
     - The write takes place at the end of its data phase, one edge before the
       read samples the SRAM, so the read returns the new value.
   * - write after read of one SRAM word, back to back
     - The read returns the old value. The read's wait state holds the write
       back, so it reaches the SRAM two edges after the read.
   * - STATUS or CTRL read during a switch
     - STATUS shows PENDING 1 with the previous ACTIVE and LOADED. CTRL shows
       the new response from A+1 on.
   * - marked words without a switch armed, or after it has applied
     - no effect on the response
   * - ``rst_n`` during a switch
     - The switch ends with its response active, by a restore if needed.
       PENDING stays 1 until then.
   * - ``hresetn`` during a switch
     - From A+1 on, the switch goes on and is reported in STATUS as usual.
   * - ``hresetn`` and ``rst_n`` overlapping
     - Supported only as given in `Supported combinations of the resets`_.

Resets at the ports
-------------------

Reset of one domain
~~~~~~~~~~~~~~~~~~~

While ``hresetn`` is sampled low, the slave samples no transfer, and
``hreadyout`` is 1, ``hresp`` is OKAY and ``hrdata`` is 0. A transfer whose data
phase ends at an edge where ``hresetn`` is low is abandoned. A COEF write is
then not written, a read returns nothing, and a wait state or ERROR cycle ends.
A CTRL write abandoned this way at A+1 takes no response and clears its PENDING.
From A+1 on, the sequence goes ahead. The filter, CTRL, STATUS, the SRAMs and
the shadow registers are unaffected by ``hresetn`` alone.

While the ``clk`` domain is in reset, every transfer but a CTRL write is served
as usual, and a CTRL write gets ERROR once CLK_RESET is 1. ADC words are
discarded as given in `Words around rst_n`_.

First transfer after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - First transfer or word served
   * - ``hresetn``
     - The transfer whose address phase ends at the first ``hclk`` edge at
       which ``hresetn`` is sampled high.
   * - ``rst_n``
     - Transfers other than CTRL writes are served as usual. If no restore is
       marked, a CTRL write is accepted from the fifth ``hclk`` edge at which
       ``rst_n`` is high. If a restore is marked, its request rises at the
       fifth ``hclk`` edge at which ``rst_n`` is high or, if a switch is under
       way then, at the ``hclk`` edge after the one at which that switch
       completes (the edge at which ACTIVE and LOADED change). PENDING stays 1
       and CTRL writes are refused until the restore completes. The first ADC
       word accepted is the one sampled at R5.
   * - power-up
     - Both of the above. LOADED is 0, so no restore follows, and the output is
       zero until the first switch completes.

Supported combinations of the resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block takes a power-up at every ``hclk`` edge at which ``hresetn`` is
sampled low while CLK_RESET is 1. A power-up clears CTRL, ACTIVE, LOADED and
PENDING, and the coefficients must then be selected again. Both clocks must
run during reset. The block supports three uses of the two resets:

* Power-up: hold both resets low together until at least the third ``hclk``
  edge after ``rst_n`` falls.
* Reset of the ``clk`` domain alone: keep ``hresetn`` high from the fall of
  ``rst_n`` until CLK_RESET clears, at the fourth ``hclk`` edge at which
  ``rst_n`` is high.
* Reset of the ``hclk`` domain alone: keep ``rst_n`` high while ``hresetn`` is
  low.

Other combinations are not supported, because the filter can be left running a
response that STATUS does not show. The switch request's synchronizer in the
``clk`` domain has no reset, so a request that is still high when the ``clk``
domain leaves reset applies at R5, while CLK_RESET is still 1. If the first
``hclk`` edge at which ``hresetn`` is sampled low while CLK_RESET is 1 comes
after R5, because ``hresetn`` fell late or because ``rst_n`` rose before the
third ``hclk`` edge after its fall, that power-up clears CTRL and STATUS but
not the active registers. STATUS and CTRL then read 0 while ``out_data``
carries the switched response, until software selects a response again. An
``hresetn`` sampled low only at the first or second ``hclk`` edge after
``rst_n`` falls takes no power-up, since CLK_RESET is still 0 there: CTRL,
ACTIVE and LOADED are kept and a restore follows.

Test ports
----------

In functional mode ``scan_en`` and ``test_mode`` are 0. For scan shift, set both
to 1, hold ``rst_n`` and ``hresetn`` high, and run both clocks at 10 ns.
``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i. Chains 0 to 6 are
clocked by ``clk`` and chain 7 by ``hclk``. The chain lengths and polarities of
the released layout are given in *Integration notes*, section
"Scan". A scan test destroys the register state and can write the SRAMs, so a
power-up reset and a reload of the coefficients must follow it.

Speed grade at 1.25 GHz
-----------------------

Release 1.3 is a second grade of the block with ``clk`` at 800 ps. Its ports,
pins, register map and function are those of release 1.2, the clamp included,
and every figure in this document holds for it in ``clk`` and ``hclk`` edges.
Only the time per ``clk`` edge changes. The deskew block and acquisition
memory keep the absolute delays outside the block, so at 800 ps the ADC word
must arrive at most 375 ps after the block's mean clock arrival, as at
941 ps, and the filtered word leaves the block in time for the receiver's
470 ps. ``hclk`` stays at 4 ns, so a switch request reaches the ``clk``
domain in the same two ``clk`` edges, now 1.6 ns.

Derivative with 16 taps
-----------------------

Release 1.4 adds ``bwl_fir_t16``, the filter at TAPS = 16 with four banks and
four SRAMs, ``clk`` at 941 ps and ``hclk`` at 4 ns. Its ports, port timing,
pins and function are those of release 1.2, the clamp included, with the
latency of 7 ``clk`` edges and 4 samples a cycle. Every rule of this document
holds with the tap count of 16: ID reads 0x4257_0110, NB is 4, the banks
occupy 0x800 to 0xBFC, and every transfer from 0xC00 to 0xFFF gets ERROR. The
responses are 16-tap responses of eight coefficient pairs, c[0] to c[7], in
banks 0 to 3. The cell in its views is ``bwl_fir_t16`` rather than
``bwl_fir``.
