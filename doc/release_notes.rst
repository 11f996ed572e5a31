Release notes
=============

``bwl_fir`` is kept at four levels, each with a sign-off configuration of its
own in ``signoff/``: release 1.1 at 1.0625 GHz (``bwl_fir.toml``), its
metal-only ECO of release 1.2 (``bwl_fir_eco1.toml``), the 1.25 GHz grade
(``bwl_fir_1250.toml``) and the 16-tap derivative ``bwl_fir_t16``
(``bwl_fir_t16.toml``). A release is named by its commit and its release run,
which is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
that commit. The repository keeps no tags, so you check out a release by its
commit. The md5 of each level's final DEF is kept under ``runs/``, and ``make
release-def``, ``make release12-def``, ``make release14-def`` and ``make
release15-def`` compare a rebuilt DEF with it. ``make release13-def`` rebuilds
release 1.3's grade in a folder of its own and compares its DEF.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
     - Final DEF
     - Change
   * - 1.5
     - ``05a3199``
     - ``so_release15``
     - ``runs/release15_def.md5``
     - 1.25 GHz grade with its clock trees built without the tree builder's
       timing mode, settings tracked by make, short README
   * - 1.4
     - ``4673971``
     - ``so_release14``
     - ``runs/release14_def.md5``
     - 16-tap derivative ``bwl_fir_t16`` with four SRAMs, in an outline of its
       own, power goal open
   * - 1.3
     - ``b936b94``
     - ``so_release13``
     - ``runs/release13_def.md5``
     - 1.25 GHz grade with release 1.2's function, in release 1.1's outline
       and pins
   * - 1.2
     - ``d37a648``
     - ``so_release12``
     - ``runs/release12_def.md5``
     - symmetric clamp, metal-only ECO on release 1.1
   * - 1.1
     - ``6ee9b15``
     - ``so_release11``
     - ``runs/release11_def.md5``
     - power and area recovery, spare cells, hand-off corrections
   * - 1.0
     - ``b6af7e5``
     - ``so_release``
     - none kept
     - first release

Release 1.5
-----------

Release 1.5 is commit ``05a3199``. It releases the 1.25 GHz grade again,
with its clock trees built without the tree builder's timing mode, and changes
how make decides what to rebuild. Release 1.1, the ECO and the derivative keep
their layouts and views.

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``05a3199`` (run ``so_release15``, ``runs/signoff_release15.rst``) took 71
minutes on 8 threads. It rebuilt all four levels and release 1.3's layout of
the grade, and gave SIGNOFF PASS for release 1.1, the ECO and the revised
grade, with every goal and own check met and every view read back. The
derivative's run failed ``goals`` on its pending power goal alone, with its
29 other checks passing, so make ended with exit status 2, as in
release 1.4. The final DEFs of release 1.1, the ECO, the grade and the
derivative equalled the checksums kept under ``runs/``, and release 1.3's
rebuilt grade equalled its own.

With the timing mode the builder gave the grade's ``hclk`` 42 buffers on 7
levels, where release 1.1 has 21 on 4, so the grade's ``hclk`` insertion at
SS came to 182.2 to 206.6 ps against release 1.1's 114.5 to 138.1 ps (run
``g1250_c``), although no path needs the deeper tree. The grade's settings
now hold ``FLOW_CTS_OPTIONS := -no_timing``, as the derivative's do, with no
other change to its settings, constraints or sources. Its new layout is run
``g1250_d`` and its recorded sign-off run ``so_g1250_rec15`` gave SIGNOFF
PASS (``runs/layout_g1250.rst``). The md5 of its final DEF is kept in
``runs/release15_def.md5`` and compared by ``make release15-def``. ``make
release13-def`` rebuilds release 1.3's layout of the grade, with the timing
mode, in a folder of its own and compares it with ``runs/release13_def.md5``,
so release 1.3 stays buildable.

.. list-table:: The grade at release 1.3 and 1.5, at SS unless named
   :header-rows: 1

   * - Figure
     - Release 1.3 (``g1250_c``, ``so_g1250_rec``)
     - Release 1.5 (``g1250_d``, ``so_g1250_rec15``)
   * - clock tree buffers and levels
     - ``clk`` 179 on 7, ``hclk`` 42 on 7
     - ``clk`` 142 on 5, ``hclk`` 19 on 3
   * - ``hclk`` insertion, 188 registers
     - 182.2 to 206.6 ps
     - 93.6 to 124.0 ps
   * - ``clk`` insertion, 3,255 registers
     - 171.3 to 205.0 ps
     - 133.0 to 174.7 ps
   * - setup slack
     - +46.2 ps
     - +47.1 ps
   * - hold slack, SS and FF, both modes
     - +10.5 ps (``func`` at FF)
     - +2.1 ps (``shift`` at SS)
   * - worst pipeline stage
     - 43.0 ps (``pp``, ``csa``)
     - 43.0 ps (``csa``)
   * - standard cells' power, workload
     - 9.95 mW
     - 9.67 mW
   * - static IR drop, ``VDD``
     - 0.71%
     - 0.60%
   * - hold buffers (before scan inputs)
     - 486 (204)
     - 516 (258)

Make now rebuilds a stage when the content of one of its inputs, or the value
of a setting that it reads, changes, and it rebuilds nothing otherwise
(``flow/content.mk``, ``runs/make_tracking.rst``). This holds whether the
setting comes from release 1.1's defaults, from the settings file of the
grade or of the derivative, from the environment or from the command line. Up
to release 1.4 make followed file dates and did not track the settings files,
so a changed setting rebuilt no stage until that stage's database was removed,
and a checkout laid anew rebuilt everything. ``make release14-def`` now
compares the derivative's final DEF with ``runs/release14_def.md5`` as well.

The README was shortened, and the release notes were moved into this
document.

The derivative's power goal stays open in ``signoff/pending``, as in release
1.4, and two switch alignments of the grade are still reached by one run
each. The grade's worst hold figure is now the ``shift`` mode's removal check
of ``rst_n`` at the ``hclk`` reset synchronizer, +2.1 ps at SS, on an edge
that scan shift does not make. The chip must balance the grade's clocks with
the insertion delays of release 1.5's views, not those of release 1.3.

Targets of the 1.25 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table comes from the recorded sign-off run ``so_g1250_rec15``, ``make
g1250-checks`` and ``make g1250-handoff`` on the same layout (run
``g1250_d``). Release 1.3's table is under `Release 1.3`_.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Sample clock, setup at SS, 0.63 V, 100 C, 5% OCV
     - 0.800 ns, slack >= 40 ps
     - +0.047 ns
     - ``so_g1250_rec15``
   * - Hold at SS and FF, both modes
     - slack >= 0
     - +0.002 ns (``shift`` at SS), +0.009 ns in ``func`` (FF)
     - ``so_g1250_rec15``
   * - Worst pipeline stage (stage table)
     - every row >= 40 ps
     - +43.0 ps (``csa``)
     - ``g1250_d``
   * - Input and output paths in the block
     - 425 ps (ADC) and 330 ps left, 40 ps margin
     - worst input +152.9 ps, output +52.1 ps
     - ``g1250_d``
   * - ``hclk`` insertion at SS
     - within 25 ps of release 1.1's 114.5 to 138.1 ps at each end
     - 93.6 to 124.0 ps
     - ``g1250_d``
   * - Function
     - release 1.2's, -2047 .. 2047
     - 12 testbench runs at 0.800 ns, netlists proved equal to the grade's
       RTL
     - ``so_g1250_rec15``
   * - Latency, port to port
     - fixed, at most 10 cycles
     - 7 cycles in all 12 runs
     - ``so_g1250_rec15``
   * - Throughput
     - 4 samples a cycle
     - 4.0
     - ``so_g1250_rec15``
   * - Switch alignments at the 5:1 clock ratio
     - ``hclk`` at three phases or more, each alignment reached
     - 12 phases, every alignment reached, two by one run alone
     - ``make g1250-alignments``
   * - Standard cells' power, workload
     - at most 11.0 mW (10.47 mW at release 1.0's energy a sample)
     - 9.67 mW
     - ``so_g1250_rec15``
   * - Static IR drop, block's share
     - at most 1%
     - 0.60% (VDD)
     - ``so_g1250_rec15``
   * - Outline and pins
     - release 1.1's
     - 8,044.6 um², LEF equal to release 1.1's byte for byte
     - ``so_g1250_rec15``, ``g1250_d``
   * - SLVT share
     - at most 32%
     - 1.72%
     - ``g1250_d``
   * - Hold buffers
     - at most 700, at most 340 before scan inputs
     - 516, 258 before scan inputs
     - ``g1250_d``
   * - Spare cells
     - 1% to 2% of the cell area, as in release 1.1
     - 46 groups of 10, 1.32%
     - ``g1250_d``
   * - Port registers from the mean clock arrival
     - within 30 ps
     - 13.3 ps
     - ``so_g1250_rec15``
   * - DRC, LVS, routing
     - clean
     - 0 markers, 0 router violations
     - ``so_g1250_rec15``
   * - Coverage, mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 100%, 100%, 30 of 30 and 19 of 20
     - ``so_g1250_rec15``

Release 1.4
-----------

Release 1.4 is commit ``4673971``, the 16-tap derivative ``bwl_fir_t16``. It
has release 1.2's function at 16 taps, with 32 multipliers and four SRAMs, at
the 1.0625 GHz sample clock. It was laid out by release 1.1's scripts in an
outline of 98.550 um by 65.610 um, derived from its own synthesis, with
release 1.1's 202 pins on the same sides and layers and in the same order. Its
views name the cell ``bwl_fir_t16``. Its release run is ``so_release14``
(``runs/signoff_release14.rst``), its layout run ``t16_e`` and its recorded
sign-off run ``so_t16_rec`` (``runs/layout_t16.rst``), with the configuration
``signoff/bwl_fir_t16.toml``.

.. image:: ../runs/final_t16.png
   :alt: Routed layout of the 16-tap derivative

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``4673971`` (run ``so_release14``) rebuilt release 1.1, its ECO, the grade and
the derivative. It gave SIGNOFF PASS for the first three, kept their final
DEFs byte for byte, and passed every own check, proof and view read-back of
all four. Under the release bars the derivative's run fails on its open power
goal alone, so the derivative is released with that goal open and is not
signed off.

The derivative sets TAPS to 16, which gives four banks and SRAMs and a 28-bit
phase sum. ID reads 0x4257_0110, and accesses from 0xC00 to 0xFFF get ERROR.
No RTL change was needed. The outline follows the specification's rule from
the derivative's synthesis and is frozen at 98.550 um wide. The south pins
keep release 1.1's order on the narrower edge, and the clock trees are built
without the tree builder's timing mode. The shift-mode constraints carry the
functional mode's removal exception on the reset synchronizers.

The derivative's sources are a copy in ``build/t16/``, made from release
1.1's with the patches of ``eco/`` and then of ``t16/``, and
``t16/settings.mk`` holds every layout setting in which it differs. The md5 of
its final DEF, that of run ``t16_e``, is kept in ``runs/release14_def.md5``.
``make release-def release12-def release13-def`` shows that the final DEFs of
release 1.1, the ECO and the grade are still those of their release runs.

Three items stay open. The standard cells take 7.44 mW against the 7.0 mW
goal, because the derivative's nets toggle 5% to 13% more often in the
workload than release 1.1's, which the bound's scaling by cell counts leaves
out (``signoff/pending``). The notch is smaller than release 1.1's, and the
chip's owner must check the trigger block against it. The grade's ``hclk``
tree is about 68 ps later than it needs to be because of the tree builder's
timing mode. The fix is ready as a flow setting and is not applied to the
released grade (``runs/layout_g1250.rst``).

Targets of the 16-tap derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table comes from the recorded sign-off run ``so_t16_rec`` and from ``make
t16-own-checks`` on the same layout (run ``t16_e``). ``runs/layout_t16.rst``
records the attempts, the power by group and the comparison with release 1.1.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Sample clock, setup at SS, 0.63 V, 100 C, 5% OCV
     - 0.941 ns, slack >= 47 ps
     - +0.059 ns
     - ``so_t16_rec``
   * - Hold at SS and FF, both modes
     - slack >= 0
     - +0.005 ns (FF)
     - ``so_t16_rec``
   * - Worst pipeline stage (stage table)
     - every row >= 47 ps
     - +50.1 ps (``pp``)
     - ``t16_e``
   * - Function
     - release 1.2's at 16 taps, ID 0x4257_0110, ERROR from 0xC00
     - 12 testbench runs at 0.941 ns, netlists proved equal to the
       derivative's RTL
     - ``so_t16_rec``
   * - Latency, port to port
     - fixed, at most 10 cycles
     - 7 cycles in all 12 runs
     - ``so_t16_rec``
   * - Throughput
     - 4 samples a cycle
     - 4.0
     - ``so_t16_rec``
   * - Cells
     - under 40,000
     - 17,802 synthesized, 19,774 placed
     - ``so_t16_rec``
   * - Die area
     - 6,440 to 6,505 um² (53% at the start)
     - 6,465.9 um², 98.550 x 65.610 um, notch 29.592 x 26.460 um, 52.98%
     - ``so_t16_rec``, ``t16_e``
   * - Pins
     - release 1.1's sides, layers, order and supply pitch
     - 202 pins, order equal on three sides
     - ``t16_e``
   * - Standard cells' power, workload
     - at most 7.0 mW
     - 7.44 mW, missed and pending
     - ``so_t16_rec``
   * - Static IR drop, block's share
     - at most 1%
     - 0.60% (VDD)
     - ``so_t16_rec``
   * - SLVT share
     - at most 32%
     - 0.30%
     - ``t16_e``
   * - Hold buffers
     - at most 560, at most 270 before scan inputs
     - 290, 93 before scan inputs
     - ``t16_e``
   * - Spare cells
     - 1% to 2% of the cell area, in release 1.1's regions
     - 46 groups of 10, 1.65%
     - ``t16_e``
   * - Port registers from the mean clock arrival
     - within 30 ps
     - 18.3 ps
     - ``so_t16_rec``
   * - DRC, LVS, routing
     - clean
     - 0 markers, 0 router violations
     - ``so_t16_rec``
   * - Coverage, mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 100%, 100%, 100% and 95%
     - ``so_t16_rec``

Release 1.3
-----------

Release 1.3 is commit ``b936b94``, the 1.25 GHz grade. It has release 1.2's
function with ``clk`` at 800 ps and was laid out anew by release 1.1's scripts
with the grade's constraints and settings, in release 1.1's outline, pins, pin
order, supply pins and grid, so that the chip's floorplan takes either grade.
Its release run is ``so_release13`` (``runs/signoff_release13.rst``), its
layout run ``g1250_c`` and its recorded sign-off run ``so_g1250_rec``
(``runs/layout_g1250.rst``), with the configuration
``signoff/bwl_fir_1250.toml``.

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``b936b94`` (run ``so_release13``) rebuilt release 1.1, its ECO and the grade
and gave SIGNOFF PASS for all three sign-off configurations under the release
bars, with every goal met and every own check and view read-back passing.
Release 1.1's and the ECO's final DEFs are those of their release runs byte
for byte. ``signoff/pending`` was empty.

The port delays keep their absolute values, so 425 ps and 330 ps are left in
the block for the ADC and output paths. The grade's copy is synthesized at
800 ps, power recovery keeps 43 ps, and the output registers are LVT. No RTL
change was needed. Power recovery now also takes back swaps that break the
slew limit, and the bus unit's spare groups stay inside the south band.
Neither changes release 1.1 or the ECO.

The grade's sources are a copy in ``build/g1250/``, made from release 1.1's
with the patches of ``eco/`` and then of ``g1250/``, and
``g1250/settings.mk`` holds every layout setting in which the grade differs.
The md5 of its final DEF, that of run ``g1250_c``, is kept in
``runs/release13_def.md5``, and its hand-off netlist has 24,771 instances. ``make release-def release12-def`` shows that
release 1.1's and the ECO's final DEFs are still those of runs
``so_release11`` and ``so_release12``.

Nothing stood in ``signoff/pending``. Two switch alignments are reached by one
run each, and the RTL cannot show a request taken one edge late. The ``hclk``
tree is about 70 ps later than release 1.1's, so the chip must balance with
the grade's insertion delays.

Targets of the 1.25 GHz grade at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table comes from the recorded sign-off run ``so_g1250_rec`` and from
``make g1250-own-checks`` on the same layout (run ``g1250_c``), which the
release run ``so_release13`` rebuilt with the same final DEF and figures.
``runs/layout_g1250.rst`` records the attempts and compares the grade with
release 1.1.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Sample clock, setup at SS, 0.63 V, 100 C, 5% OCV
     - 0.800 ns, slack >= 40 ps
     - +0.046 ns
     - ``so_g1250_rec``
   * - Hold at SS and FF, both modes
     - slack >= 0
     - +0.010 ns (FF)
     - ``so_g1250_rec``
   * - Worst pipeline stage (stage table)
     - every row >= 40 ps
     - +43.0 ps (``pp``, ``csa``)
     - ``g1250_c``
   * - Input and output paths in the block
     - 425 ps (ADC) and 330 ps left, 40 ps margin
     - worst input +153.1 ps, output +44.5 ps
     - ``g1250_c``
   * - Function
     - release 1.2's, -2047 .. 2047
     - 12 testbench runs at 0.800 ns, netlists proved equal to the grade's
       RTL
     - ``so_g1250_rec``
   * - Latency, port to port
     - fixed, at most 10 cycles
     - 7 cycles in all 12 runs
     - ``so_g1250_rec``
   * - Throughput
     - 4 samples a cycle
     - 4.0
     - ``so_g1250_rec``
   * - Switch alignments at the 5:1 clock ratio
     - ``hclk`` at three phases or more, each alignment reached
     - 12 phases, every alignment reached, two by one run alone
     - ``make g1250-alignments``
   * - Standard cells' power, workload
     - at most 11.0 mW (10.47 mW at release 1.0's energy a sample)
     - 9.95 mW
     - ``so_g1250_rec``
   * - Static IR drop, block's share
     - at most 1%
     - 0.71% (VDD)
     - ``so_g1250_rec``
   * - Outline and pins
     - release 1.1's
     - 8,044.6 um², LEF equal to release 1.1's byte for byte
     - ``so_g1250_rec``, ``g1250_c``
   * - SLVT share
     - at most 32%
     - 2.33%
     - ``g1250_c``
   * - Hold buffers
     - at most 700, at most 340 before scan inputs
     - 486, 204 before scan inputs
     - ``g1250_c``
   * - Spare cells
     - 1% to 2% of the cell area, as in release 1.1
     - 46 groups of 10, 1.32%
     - ``g1250_c``
   * - Port registers from the mean clock arrival
     - within 30 ps
     - 12.0 ps
     - ``so_g1250_rec``
   * - DRC, LVS, routing
     - clean
     - 0 markers, 0 router violations
     - ``so_g1250_rec``
   * - Coverage, mutants
     - 90% lines and branches, 85% and 70% of mutants
     - 100%, 100%, 30 of 30 and 19 of 20
     - ``so_g1250_rec``

Release 1.3's views gave the port arcs and insertion delays below (run
``g1250_c``, ``make g1250-handoff``), which the integration notes carried
until release 1.5. Worst input path +153.1 ps, worst output path +44.5 ps
(read-back of the hand-off netlist), port registers within 12.0 ps of the
mean clock arrival, 21.46 mW in the workload with 4.80 mW in flip-flops,
3.01 mW in logic and 2.13 mW in the clock trees, 1.99 pJ a sample, and 0.59%
of static drop on ``VSS`` (``so_g1250_rec``).

.. list-table:: Release 1.3's port arcs of the models at SS, in ps
   :header-rows: 1

   * - Ports
     - Arc
     - Release 1.3
   * - ``adc_*``
     - setup, hold
     - 35.2, 132.1
   * - ``out_*``
     - clock to output, max and min
     - 428.8, 287.9
   * - bus inputs
     - setup
     - 431.4
   * - bus outputs
     - clock to output, max
     - 1,000.1

.. list-table:: Release 1.3's insertion delay of the routed grade, earliest to latest, in ps
   :header-rows: 1

   * - Clock
     - Sinks
     - SS
     - FF
   * - ``clk``
     - 3,255 registers
     - 171.3 to 205.0
     - 101.4 to 123.0
   * - ``hclk``
     - 188 registers
     - 182.2 to 206.6
     - 99.8 to 111.2
   * - ``hclk``
     - 5 SRAMs
     - 178.7 to 209.1
     - 94.2 to 111.7

Release 1.2
-----------

Release 1.2 is commit ``d37a648``, the ECO of change request 1 on release
1.1's routed database. It clamps every output sample to -2047 .. 2047, so that
the chip's trigger block can negate any sample in 12 bits. The change was made
in metal alone with the spare cells that release 1.1 placed for such a change.
No cell was added or moved, and the masks below M1, M8 and M9 are those of
release 1.1. Its release run is ``so_release12``
(``runs/signoff_release12.rst``), its ECO run ``eco_12`` and its recorded
sign-off run ``so_eco1_rec`` (``runs/layout_eco1.rst``), with the
configuration ``signoff/bwl_fir_eco1.toml``.

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit
``d37a648`` (run ``so_release12``) rebuilt release 1.1 and its ECO and gave
SIGNOFF PASS for both sign-off configurations under the release bars, with
every goal met, and every own check and view read-back of both passed. The
integration notes name the same commits and runs in their status, and both
documents change together.

Bit 0 of each phase's ``out`` register takes ``r[0] | (r[11] & ~|r[10:1])``,
so -2048 becomes -2047 and no other value changes. The logic is made of 48
spare gates of the output stage, four levels on each phase, and two spare
buffers take long scan wires off the ``rnd`` flip-flops. 107 nets were routed
again. The LEF is the same as release 1.1's, and the GDS differs on M1 to M7
and V1 to V6 alone.

``rtl/``, ``tb/``, ``tests/cases/`` and ``design.json`` stay those of release
1.1, and make still rebuilds release 1.1's database, whose final DEF ``make
release-def`` compares with that of run ``so_release11``. The RTL and
testbench changes are patches in ``eco/``, which make applies to a copy in
``build/eco1/``. The md5 of the ECO's final DEF, taken from run
``so_release12``, is kept in ``runs/release12_def.md5`` and compared by
``make release12-def``.

Nothing stood in ``signoff/pending``. The ``rnd`` row of the stage table keeps
47.9 ps, 0.9 ps above the margin, because the new wires' coupling slowed a
path beside them by 2.2 ps. The power goal is met with 0.016 mW to spare, and
a later metal-only change cannot win power back. The output stage has 8
inverters, 6 buffers and 8 flip-flops of spares left.

Further figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The README holds release 1.2's main figures against the targets. The rows
below complete them, from the ECO's sign-off in run ``so_release12``, which
repeated the figures of the recorded run ``so_eco1_rec``, and from run
``eco_12`` (``make eco``, ``make eco-own-checks``, ``make eco-masks`` and
``make eco-bench-cross``) on the same layout.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Clamp on the ``rnd`` to ``out`` path
     - at most 183 ps, at most 5 levels
     - 167.6 ps (phase 0), 4 levels
     - ``eco_12``
   * - Standard-cell area
     - at most 3,517.6 um² (release 1.0)
     - 3,501.9 um², spares included
     - ``so_release12``
   * - Metal-only change
     - no cell added, removed, moved or resized, M8, M9, pins, outline and
       clock tree kept
     - none changed, masks differ on M1 to M7 and V1 to V6 only
     - ``so_release12``, ``eco_12``
   * - Nets rerouted
     - at most 1% (283 of 28,327)
     - 107
     - ``so_release12``
   * - Hold buffers
     - at most 700, at most 340 before scan inputs
     - 409, 126 before scan inputs
     - ``eco_12``
   * - Spare cells
     - 1% to 2% of the cell area
     - 46 groups of 10, 1.4%, 50 cells used
     - ``eco_12``
   * - Power, workload
     - none
     - 19.94 mW, SRAMs 11.51 mW, standard cells 8.43 mW
     - ``so_release12``

The power comes from the sign-off power check on the workload run. The SRAMs'
11.51 mW are the specification's assumed 1.5 mW each (7.50 mW), which the
sign-off configuration adds on top of the 4.01 mW that their typical-only
Liberty view gives. The standard cells' 8.43 mW split by group into 4.33 mW
in flip-flops, 2.46 mW in logic and 1.64 mW in the clock trees. The clamp
adds 0.012 mW to release 1.1. ``runs/layout_power11.rst`` records how release
1.1 reached its power, hold buffers and spare cells, and
``runs/layout_eco1.rst`` the ECO.

Release 1.1
-----------

Release 1.1 is commit ``6ee9b15``. Its sign-off run is ``so_release11``
(``runs/signoff_release11.rst``), and ``runs/layout_power11.rst`` records the
layout work (run ``power_11``). The RTL is that of release 1.0.

The layout gives the setup slack above the specification's 47 ps margin back
as power. The scan flip-flops and every cell and clock buffer with slack to
spare are RVT, so the standard cells take 8.42 mW instead of 8.90 mW. The scan
chains are ordered by clock arrival after the clock tree, which leaves 409
hold buffers instead of 1,484. 46 groups of spare cells allow a later logic
change in metal alone. The hand-off set now carries one SDC per mode and
corner that needs no file of the sign-off command, models whose arcs through
the SRAMs match the routed block within 2 ps, and a GDS whose boundary is the
notched outline. The hold ECO now fails on the layout that it saves.

The files of run ``so_release11`` were not kept. The md5 in
``runs/release11_def.md5`` comes from a clean rebuild of commit ``6ee9b15``,
and ``make release-def`` compares a rebuilt final DEF with it.

Nothing stood in ``signoff/pending``. The weaknesses that stay listed are the
one surviving mutant of the bus unit, the five SRAMs in place of four, a cell
count under half the estimate, the tap counts other than 20, and spare cells
that no change had used by then. Paths and power at the SRAMs rest on their
typical-only view and on the specification's assumed 1.5 mW each, so they are
estimates. DRC was judged on 36 of the 88 windows that the sign-off command
draws.

The views are ready for integration, and the chip's owner has not accepted
them yet. At the top you have to define a layer of type OVERLAP in the
technology LEF, apply 5% on-chip variation to the models, give ``rst_n`` its
own exception, balance the four instances' ``clk`` pins with the insertion
delays in the notes, time the scan paths between instances with the
shift-mode models, and hold your grid's drop down to the block's M9 pins to
2%. The integration notes give each of these.

Release 1.0
-----------

Release 1.0 is commit ``b6af7e5``, signed off in run ``so_release``
(``runs/signoff_release.rst``). Its standard cells took 8.90 mW, it had 1,484
hold buffers and no spare cells, and its worst stage kept +215.3 ps at SS. No
md5 of its final DEF is kept.
