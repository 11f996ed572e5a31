Trial synthesis over the tap count
==================================

The RTL of commit ``a4e48ae`` was synthesized at every allowed tap count with
the functional constraints at SS (0.63 V, 100 C), LVT as the base flavour and
SLVT allowed. Each figure below comes from ``summary.txt`` of one run::

    make synth TAPS=N SYNTH_DIR=build/synth_tapsN

The tool's own report lines of these runs are kept in
``tools/logs/synthesis_taps.txt``.

Size
----

=====  ======  ======  ==========  =======  ===========  =====  ==========  ======
TAPS   Cells   Logic   Flip-flops  Buffers  Clock gates  SRAMs  Area (um²)  SLVT
=====  ======  ======  ==========  =======  ===========  =====  ==========  ======
14     15,610  15,597  2,476       11       54           4      2,451.1     0.4%
16     17,795  17,782  2,755       11       58           4      2,735.4     0.6%
18     19,631  19,618  3,046       11       64           5      3,086.9     0.9%
20     21,865  21,852  3,441       11       68           5      3,408.5     0.7%
=====  ======  ======  ==========  =======  ===========  =====  ==========  ======

Cells are standard cells without the SRAMs. Logic is cells less buffers and
tie cells, which is the figure that the sign-off command holds to 1.5 times the
planned size. Area includes the SRAMs (75.2 um² each).

Every two taps add about 2,100 cells, mostly the four multipliers of the new
coefficient and two more rows in each phase's adder tree. Even at 20 taps the
netlist has less than half of the 50,000 cells that the requirements estimate,
so the sizing rule (the placed count nearest 50,000) points to 20 taps unless
scan insertion, the clock tree and repair more than double the count. The
placed count at 20 taps has not been measured yet.

Timing
------

Two slacks are given. The estimate is the one that synthesis built for, with
wires from a rough placement, a clock tree and buffers at the ports. The stage
slacks time the netlist with ideal clocks and wires by fan-out alone, before
any repair, at the input of every register whose name begins with the stage.

=====  ========  =====  =====  =====  =====  =====  =====  =====  =====
TAPS   Estimate  in     pre    pp     csa    cpa    rnd    out    hclk
=====  ========  =====  =====  =====  =====  =====  =====  =====  =====
14     3         496    87     38     286    -37    134    537    822
16     5         496    88     31     285    -33    51     522    822
18     3         495    155    8      283    84     44     510    822
20     21        495    160    48     252    190    87     495    821
=====  ========  =====  =====  =====  =====  =====  =====  =====  =====

All slacks are in ps, setup, at SS.

The estimate meets 941 ps at every tap count, with 3 to 21 ps to spare,
because synthesis spends any spare time on area. At 14, 18 and 20 taps the
latest path of the estimate runs from an active coefficient register, whose
top Booth digit's negate bit drives 34 to 37 pins across the four phases, into the ``pp``
registers, with a slew near 500 ps before any buffering. At 16 taps it is the
carry-propagate adder of one phase, into ``cpa_sum``. The broadcast of the
active coefficients is the net that layout has to buffer first, as the
requirements foresee.

In the fan-out timing the ``cpa`` stage misses by 33 to 37 ps at 14 and 16
taps, where the sum is 28 bits wide, and has 84 to 190 ps to spare at 18 and
20 taps. The RTL caps the ``csa`` stage at six 3:2 levels, so at 18 and 20
taps the last level moves into ``cpa``, and ``csa`` keeps over 250 ps at every
count. The ``cpa`` miss at 14 and 16 taps has to be recovered in layout or by
a change of the split. The bus clock domain has over 800 ps at every count.

Checks
------

=====================================================  ===========================
Check                                                  Result
=====================================================  ===========================
``make equiv-synth``, 16 taps                          equivalent (exit 0)
The same with one AND2 cell of the netlist made OR2    not equivalent (exit 1)
SLVT limit of the synthesis script set to 0.5%         run stopped (exit 1)
``make early-synth``, 16 taps                          lock, sdc, constrained and
                                                       exceptions pass (PARTIAL)
=====================================================  ===========================

The equivalence check holds ``scan_en`` at 0 and compares the SRAMs at their
pins. With both clocks listed and the glitch rule off, it does not judge
glitches or crossings, which are left to the sign-off command.

What was not checked
--------------------

The netlists of 14, 18 and 20 taps were neither proved equivalent nor run
through the early sign-off, because only 16 taps is built by default. No
tap count has been placed, so neither the placed cell count nor any timing
with real wires is known. The SRAM's library has a typical corner only, so
every slack that ends at or starts from an SRAM pin is an estimate.
