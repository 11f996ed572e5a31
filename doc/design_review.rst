Design review
=============

The architecture was reviewed against the requirements before any design work,
and again after its fixes. Each row gives a case that failed on it, its
severity, the fix now in the specification, and the test or run that covers it.
Rows DR-1 to DR-10 come from the first review and R2-1 to R2-4 from the second.
The cell counts, densities and slacks in those failing cases are estimates from
cell tables, not runs. Rows P-1 to P-3 were found in runs. Rows RR-1 to RR-9
come from a reading of the signed-off design against the outline limit and the
needs of chip integration, and RR-10 to RR-13 from a reading of release 1.0's
hand-off set and hold ECO. Rows E-1 to E-4 come from a review of the plan of
the symmetric clamp (release 1.2), and T-1 from a reading of release 1.1's
documents against a fresh clone. Rows S-1 to S-4 come from a review of the
plan of the 1.25 GHz grade (release 1.3) against the requirements and the
testbench's clock code. Rows D-1 to D-4 come from a review of the plan of the
16-tap derivative (release 1.4), and D-5 to D-8 were found in its layout runs.
Each was then shown by the run or table named in its last column.

A testbench run is named by the plusargs with which the bench starts it. All
eleven runs, ``reset_edges`` included, pass on the RTL and, in gate simulation,
on the synthesized and the routed netlist from three random starts and from all
ones, in the whole sign-off run ``so_outline53`` on the layout at the present
outline.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The clock gates close while the stream is idle. If ``rst_n`` is then
       asserted, the gated history, stage, output and active registers get no
       edge and keep their values, so the first words after the reset use old
       history and the old response.
     - high
     - Every clock gate's enable includes its domain's reset.
     - ``+test=clk_reset`` (reset after 12 or more idle cycles, output against
       the model from zero history), and sign-off gate simulation from random
       and all-ones starts (passing in ``so_outline53``).
   * - DR-2
     - The SRAM read is synchronous and r arrives on ``hwdata`` only at the end
       of the data phase, so the shadows cannot load in the cycle in which the
       request rises. A marked word copies the old response while STATUS shows
       r. A second CTRL write right behind the first is accepted.
     - high
     - PENDING is set at A, the SRAMs read at A+1, the shadows load at A+2 and
       the request rises at A+3. The CTRL write has one wait state.
     - ``+test=collisions`` (markers on every word, exact first word on the new
       response, back-to-back CTRL writes)
   * - DR-3
     - ``hresetn`` alone clears STATUS and the request. STATUS reads the reset
       value while the filter runs response 9, and a switch in flight completes
       or not depending on when a marked word comes. A CTRL write after the
       reset can rewrite the shadows while the ``clk`` side is armed.
     - high
     - ``hresetn`` alone clears only the bus state. The request, PENDING,
       STATUS and LOADED clear only at power-up. The acknowledge synchronizer
       has no reset and is flushed by the ``clk`` domain's reset within the
       overlap that a power-up requires.
     - ``+test=bus_reset`` (``hresetn`` pulsed with no switch and at each step
       of a switch)
   * - DR-4
     - ``rst_n`` alone just after a switch has copied. Depending on whether
       ``hclk`` sampled the acknowledge, PENDING clears over zero coefficients
       or the switch runs again. STATUS can report a response over zero
       coefficients.
     - medium
     - After a ``clk`` domain reset the AHB side marks a restore and requests
       the shadows' response again. The restore is also marked for a first
       switch in flight, while LOADED is still 0.
     - ``+test=clk_reset`` (``rst_n`` pulsed in steady traffic and at each step
       of a switch)
   * - DR-5
     - CLK_RESET comes through a plain synchronizer that ``hresetn`` clears. A
       CTRL write in the two cycles after ``rst_n`` falls gets OKAY and is
       lost, and the first CTRL write after ``hresetn`` gets ERROR while the
       ``clk`` domain runs.
     - low
     - CLK_RESET comes from flip-flops set by ``rst_n`` and never cleared by
       ``hresetn`` (retimed by R2-3). A CTRL write accepted before CLK_RESET
       rises keeps its request through the reset.
     - ``+test=clk_reset`` and ``+test=bus_reset`` (CTRL write in the first
       ``hclk`` cycle after each reset changes)
   * - DR-6
     - A 25-bit carry-save product sign-extended into the sum is wrong when both
       vectors have bit 24 set. All samples -512 with c[0] = -3585 give -2048
       instead of 1793. No coefficient below 2048 in magnitude shows it.
     - medium
     - Pairs at the sum width, or inverted sign bits with one correction
       constant in each phase tree.
     - ``+test=random`` (random coefficients over the whole 14-bit range, -8192
       and 8191, and the case above) and ``+test=directed`` (ties, saturation
       and the case above, against the model's files)
   * - DR-7
     - PENDING clears on the acknowledge while the synchronized acknowledge is
       still high. A second CTRL write is accepted, PENDING clears again on the
       stale acknowledge, and a third write rewrites the shadows while the
       second is armed.
     - low
     - PENDING and STATUS change only once the synchronized acknowledge has
       returned to zero.
     - ``+test=collisions`` (three CTRL writes as fast as the port accepts
       them)
   * - DR-8
     - The block's sign-off feeds its grid at its own M9 pins, so it can use the
       whole 3% and leave nothing for the chip's grid, though the drops add.
     - medium
     - The block's own drop is held to 1% in the project's sign-off
       configuration, and 2% is left to the chip, as the integration notes
       state.
     - sign-off IR check with the goal ``ir_drop_pct`` at most 1. Run ``ir_1``
       (commit ``60a6638``) gave 0.60% on ``VDD`` and 0.58% on ``VSS``, and
       ``so_outline53`` gives the same at the present outline.
   * - DR-9
     - At about 31,000 cells for 16 taps, the selection rule picks 20 taps. The
       ``csa`` stage then reduces 20 rows in seven 3:2 levels, between -122 and
       +182 ps of slack at SS, with five banks and 40 multipliers.
     - medium
     - At 20 taps the last 3:2 level moves into ``cpa``, so ``csa`` keeps six
       levels. The released block has 20 taps, which alone is closed. 14, 16
       and 18 taps are simulated and not closed: the trial synthesis (commit
       ``a4e48ae``) missed at ``cpa`` by 37 ps at 14 and 33 ps at 16 taps in its
       fan-out timing, and no layout has checked those counts.
     - tap count table in the specification (20 taps chosen, 21,865 cells
       synthesized, 24,675 placed), the stage table on the routed layout
       (run ``outline_53``), and ``make bench-taps`` (every testbench run
       passes at 14, 16 and 18 taps, run ``bench_taps``)
   * - DR-10
     - The southeast region holds only the ``csa`` to ``out`` registers at about
       11% density, and the rest of the core runs at about 64%.
     - low
     - Rows below the notch continue east under it, and only an east column
       below the notch holds ``cpa``, ``rnd`` and ``out``. Each region stays
       within 10 points of the core's density.
     - the project's utilization script, by region, at placement. Run
       ``route_5`` (commit ``8d4cf17``) placed the core at 53.9% with its bands
       from 51.8% to 61.6%. The layout of ``so_final`` places it at 53.8%,
       with the four phase rows at 51.7% to 52.2%, the west band at 53.0%, the
       east column at 51.9% and the south band at 61.7%. The present outline
       (run ``outline_53``) places it at 54.4%, with the phase rows at 52.4%
       to 53.1%, the west band at 53.8%, the east column at 52.5% and the
       south band at 61.9%.
   * - R2-1
     - The reset term in the clock gate enables also opens the shadow gate on
       ``hresetn``. The shadows reload from the SRAM output, which holds the
       last word read, so after a read of another response a switch in flight
       or a later restore copies the wrong coefficients.
     - high
     - The shadow gate's enable is the load alone. The shadows have no reset
       and are never loaded by ``hresetn``.
     - ``+test=bus_reset`` (coefficient reads of other responses cut by
       ``hresetn``, then a restore that must bring back the active response)
   * - R2-2
     - ``hresetn`` cuts a CTRL write's data phase before A+1. No response is
       taken and no request rises, but PENDING, which only power-up clears,
       stays set, so every later CTRL write gets ERROR.
     - medium
     - A CTRL write abandoned at A+1 clears its PENDING. From A+1 on, the
       read, shadow load and request go ahead.
     - ``+test=bus_reset`` (``hresetn`` at each step of a CTRL write, then
       CTRL, STATUS and a new CTRL write)
   * - R2-3
     - CLK_RESET comes straight from the flip-flops that ``rst_n`` sets
       asynchronously, so it changes at any time in the ``hclk`` cycle. A CTRL
       write near the fall of ``rst_n`` can get ERROR from one register and set
       PENDING in another, so a refused write still switches, or an accepted
       one never does.
     - medium
     - Two plain ``hclk`` flip-flops follow the asynchronous pair. CLK_RESET
       rises at the second ``hclk`` edge after ``rst_n`` falls, and a write
       accepted before that keeps its sequence.
     - sign-off crossings check, and ``+test=clk_reset`` (CTRL writes close to
       the fall of ``rst_n`` and in the first ``hclk`` cycle after it)
   * - R2-4
     - The ``clk`` domain's reset comes straight from the asynchronously cleared
       pair, so its assertion reaches the ``out`` registers at any time in the
       cycle. Some bits of an output word can clear and others not, with
       ``out_valid`` still high.
     - low
     - Two plain ``clk`` flip-flops follow the asynchronous pair, so every
       register clears on the same edge, the third after ``rst_n`` falls.
     - sign-off crossings check, and ``+test=clk_reset`` (``rst_n`` in
       mid-traffic at eight points of the ``clk`` cycle, output words checked
       up to the clear)
   * - P-1
     - Synthesis built the test-mode reset bypass (``test_mode ? ~rst_n :
       synced``) as one cell that also holds the term ``rst_n & synced``. In
       functional mode ``rst_n`` then reaches the bus registers past the
       synchronizer, which the crossings check of ``so_full1`` reported.
     - medium
     - The bypass is two kept wires joined by an OR, so no cell mixes ``rst_n``
       with the synchronized reset.
     - sign-off crossings check (passing in ``so_outline53``)
   * - P-2
     - The specification did not say whether PENDING rises with CLK_RESET or one
       ``hclk`` edge later. The register port shows it with CLK_RESET, and the
       testbench's model expected it one edge later.
     - low
     - The specification now says that PENDING reads 1 from the edge at which
       CLK_RESET rises while LOADED is 1.
     - ``+test=reset_edges``
   * - P-3
     - The SRAMs' supply pins reached the grid through two or three thin M5
       straps each, and the block's static drop was 1.57%, over its 1% share.
     - medium
     - Each SRAM has its own M5 straps, stacked to the M8 strap above it.
     - sign-off ir check and the goal on ``ir_drop_pct`` (0.60% in ``ir_1``)
   * - RR-1
     - The floorplan check allowed a start from 52% to 53%, and the outline was
       sized for 52.5%. A block that starts at 52.0%, almost 2% larger than the
       specification's 53% asks for, passed it. The frozen outline started at
       52.4%.
     - low
     - The floorplan sizes the outline for 53%, and the check allows a quarter
       of a point either way. The outline is now 109.944 um by 73.170 um
       (8,044.6 um²), and the die-area goal of the limits holds it to
       8,020 um² to 8,097 um².
     - the floorplan check in ``make ci`` (52.99% at the start in
       ``outline_53``), its broken copy at 52.0% (``make script-checks``), and
       the goal on ``die_area_um2`` (passing in ``so_outline53``)
   * - RR-2
     - The integration notes said that no view was signed off and pointed at an
       older layout, while the README named a signed-off commit. A reader of
       the notes alone took the views for unsigned ones.
     - low
     - The notes' status names the same commit and sign-off run as the README,
       and both are changed in the same commit.
     - the release run record, which names the commit that both documents
       give
   * - RR-3
     - The README gave the power as 20.4 mW, "11.5 mW of it the SRAMs' 1.5 mW
       each", but five SRAMs at 1.5 mW are 7.5 mW, so the figure could not be
       checked from the table.
     - low
     - The README and the integration notes give the split from the sign-off
       power report. The SRAMs' 11.51 mW are the specification's assumed
       1.5 mW each (7.50 mW) on top of 4.01 mW that their typical-only
       Liberty view gives. The standard cells take 8.90 mW (5.34 mW internal,
       3.53 mW switching, 0.03 mW leakage), of which the clock trees take
       1.74 mW.
     - sign-off power check (run ``so_outline53``)
   * - RR-4
     - An SRAM enable stuck at 1 (bank 2 or bank 4) reads that macro on every
       idle ``hclk`` cycle and draws read power, and no run noticed it, because
       no output changes. Dropping ``ctrl_capture`` from ``sequence_busy``
       clears PENDING during the CTRL write's own wait state.
     - low
     - The specification states when each SRAM is enabled (section "Banks",
       table "SRAM accesses"), and the testbench compares the SRAM accesses
       with the transfers at every ``hclk`` edge, at the macro pins. The
       ``ctrl_capture`` mutant differs only in the CTRL write's wait state, in
       which no transfer can be sampled. A miter of the bus unit against the
       mutant, from an all-zero start with every input free except that
       ``hready`` is low while ``hreadyout`` is low, proves that no output
       differs. The mutant stays listed as a survivor.
     - every testbench run on the RTL and on both netlists (19 of 20 control
       mutants caught in ``so_outline53``), and ``make prove-mutant`` (the
       proof passes, and fails as it must on a stuck SRAM enable)
   * - RR-5
     - The specification allowed TAPS from 14 to 20 and row DR-9 said that every
       even count must close, but only 20 was laid out, and the trial synthesis
       missed at ``cpa`` by 33 to 37 ps at 14 and 16 taps. A block built at 16
       taps, as the specification allowed, would miss timing.
     - medium
     - The specification states that the released block has 20 taps, which
       alone is closed, and that 14, 16 and 18 taps are simulated and not
       closed, with the trial synthesis figures. Row DR-9 says the same.
     - ``make bench-taps`` (all 33 runs pass at 14, 16 and 18 taps, run
       ``bench_taps``)
   * - RR-6
     - Run ``route_5`` had 1,371 hold buffers among 24,211 cells, about 40% of
       the register count, and nothing said where they sat.
     - low
     - The project's hold-buffer report counts them by endpoint class. In the
       layout at the present outline 1,157 of 1,484 end at scan inputs, on 927
       of the 3,385 shift paths. A shift path from one flip-flop to its
       neighbour has 0 to 10 ps of hold slack at FF before repair, and every
       repair pass buffers it up to its margin. Lower margins before routing
       moved buffers between stages and saved 14 in all, so they were not
       kept. The split and the reason are recorded, and no flow change was
       made for them.
     - ``make hold-buffers`` (runs ``so_final`` layout and ``outline_53``,
       record *Layout at the 53% outline*)
   * - RR-7
     - The abstract gave the block as its bounding box, so the chip's placer
       and checker took the notch as part of ``bwl_fir`` and the trigger block
       placed there as an overlap.
     - medium
     - The abstract describes the notched footprint with an obstruction on the
       OVERLAP layer, and no pin, obstruction or supply shape lies in the
       notch. The kit's technology LEF has its OVERLAP layer commented out, so
       the chip's technology LEF must define one, as the integration notes say.
     - the abstract read-back in ``make handoff`` (the notch is free on every
       layer and the overlap shapes are the L; the same check fails on the
       bounding-box abstract)
   * - RR-8
     - The timing models covered functional mode only, and the hand-off set
       held only the functional SDC. The chip's scan paths between instances
       and their hold at FF could not be timed from the views.
     - medium
     - Shift-mode models at SS and FF join the functional ones, each written in
       a session of its own, and both SDCs are in the set.
     - the Liberty read-back in ``make handoff``, and the ``rebuilt`` check of
       the committed views (passing in ``so_outline53``)
   * - RR-9
     - The integration notes said that the insertion delay was in the Liberty
       views and gave no figure, so the chip could not balance the four
       instances' ``clk`` pins.
     - low
     - The notes give the earliest and latest insertion delay of ``clk`` and
       ``hclk`` at SS and FF, from the models and from the routed layout.
     - the insertion delay table of ``make handoff`` (run ``outline_53``)
   * - RR-10
     - The hand-off set held the block's own SDCs, which source
       ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``. A timer without the
       sign-off command stops at line 27 of ``bwl_fir_func.sdc``, so the chip
       could not time the netlist and SPEF under the block's budgets from the
       set alone.
     - high
     - ``make handoff`` writes one SDC per mode and corner
       (``bwl_fir_func_ss.sdc`` and so on) from the block's SDC, with the
       reference pin that ``at_mean_arrival`` finds on the hand-off netlist
       and SPEF at that corner alone written out in place of the call.
     - the netlist read-back in ``make handoff``: each hand-off SDC, read in a
       session that refuses every ``source``, gives the same worst setup and
       hold slack as the block's SDC, overall and at the ports, within 0.5 ps
       (0.00 ps measured in both modes at SS and FF), and the same session
       fails at line 27 of ``bwl_fir_func.sdc`` (run ``handoff_11a``)
   * - RR-11
     - The GDS boundary layer 235/0 held the DEF's die area, a box of
       109.944 um by 73.170 um that covers the 32.994 um by 29.430 um notch,
       while the LEF gives the L. A chip flow that takes the outline from the
       GDS sees the trigger block in the notch as an overlap.
     - medium
     - The GDS merge replaces the box with the L of the outline, the same six
       corners as the LEF's ``OVERLAP`` polygon.
     - the GDS read-back in ``make handoff``, which holds 235/0 to the L and
       fails on the GDS merged from the DEF alone (run ``handoff_11a``), and
       the sign-off command's ``drc`` and ``lvs``, which passed on the L (run
       ``so_gds``)
   * - RR-12
     - The functional models gave ``hrdata[27:0]`` a clock to output up to
       10.7 ps earlier than the routed block at FF (10.0 ps at SS on
       ``hrdata[10]``), because the model writer leaves derates out and the
       block derates its typical-only SRAM by 10% where the chip applies 5% to
       the model. A bus read path at the top could pass on the model and fail
       on the block, unless the chip's owner added 11 ps by hand.
     - medium
     - Each model is written twice, from a run-time copy of the SRAM Liberty
       with its delay tables scaled by 1.10/1.05 and by 0.90/0.95, and each
       output's earliest arc is taken from the early version and every other
       arc from the late one. A late-scaled model alone gave ``hrdata[16]``
       18 ps more than the block on its earliest arc at SS, once its earliest
       path ran through an SRAM in the recovered layout.
     - the port timing read-back in ``make handoff``, which fails on any port
       over 2 ps but the listed ``rst_n`` and ``hrdata[8]`` figures, fails on
       the models without the chip's derate, and failed on ``hrdata[16]``
       with the late-scaled model alone; the ``rebuilt`` check of the
       committed models
   * - RR-13
     - The hold ECO timed the layout at the start of each round and never after
       the third round's buffers. A layout that missed hold by 1 ps at the
       start of the third round got its buffers and then failed the stage on
       the figure from before them, and one that passed logged a worst hold
       that was no longer the layout's.
     - low
     - The stage extracts and times the layout once more after its last
       round, logs that figure and fails on a miss there.
     - the ``hold_eco_floor`` case of ``make own-checks-bad``, which runs the
       stage on a copy of the layout with one round and a floor of 30 ps and
       must fail on the figure timed after that round
   * - E-1
     - The sign-off command reads every path of a design JSON from the
       project's root, and the testbench opens ``tests/cases/...`` from there.
       A patched copy whose JSON still names ``rtl/...`` runs release 1.1's
       RTL and testbench, so ``bench`` passes on 1.1 and ``rtl`` fails on
       ``out_data[0]``, ``[12]``, ``[24]`` and ``[36]``. With the JSON fixed
       alone, the patched design reads 1.1's expected 12'h800 and fails its
       own testbench.
     - high
     - The copy's JSON names the copy's files (``build/eco1/...``), the
       patched testbench reads its cases from ``build/eco1/tests/cases``,
       which the patched model writes, and ``files.synth`` of the ECO's
       configuration is a synthesis of the patched copy.
     - ``signoff run signoff/bwl_fir_eco1.toml --only
       lock,design,bench,coverage,mutants`` in ``make ci``; ``make
       eco-bench-cross``, where release 1.1's testbench fails on the ECO's
       netlist (a 12'h801 where its file has 12'h800) and the patched
       testbench fails on release 1.1's netlist (12'h800 where 12'h801 is
       expected), and each passes on its own netlist; ``equiv`` and ``rtl`` of
       the ECO's sign-off run ``so_eco1_rec``
   * - E-2
     - Every spare gate and tie net is under ``dont_touch`` in release 1.1's
       database, so the first disconnection from a tie net stops the ECO stage
       with a database error.
     - medium
     - The ECO stage clears ``dont_touch`` on each spare and tie net just
       before it moves a pin, and sets it again on every spare cell, tie cell
       and tie net of the output groups once the change is made.
     - the ECO stage's log (``tools/logs/eco_saturation.txt``), the
       ``frozen`` check of ``so_eco1_rec`` (no cell added, removed, moved or
       resized) and the floorplan check on the ECO's layout, which counts 50
       spares used, all in the output stage, and 364 free
   * - E-3
     - The eight output-stage groups hold eight NOR2 in all, while a 10-bit
       zero detect needs five NOR gates a phase at its first level. Borrowing
       a phase-row group 17 um away, or an AOI22 first level, was estimated at
       184 to 202 ps on a path with 183 ps to give at the 47 ps margin.
     - medium
     - At most five levels and 183 ps on the ``rnd`` to ``out`` path, each
       phase from its own row of output groups, AOI22, OAI22 and AO22 as
       NAND2, AND2 or OR2, and timing of the reconnected database before
       routing. The first level is built from the complements that the
       ``rnd`` flip-flops' QN give, so NAND2 takes the place of NOR2. The
       first try, with fixed bit pairs, cost 217.6 ps on phase 0 before
       routing, because one QN there also drove a 44 um scan wire. Moving the
       two loads beyond 20 um behind spare buffers brought it to 170.7 ps.
     - the ECO stage, which fails above 183 ps or five levels (four levels,
       167.6 ps on phase 0 after routing, run ``eco_12``), the stage table on
       the ECO's layout (every row at least 47 ps, worst 47.9 ps) and the
       setup slack of ``so_eco1_rec`` (+51.9 ps)
   * - E-4
     - A power goal of 8.50 mW lets a 1.2 block at 8.47 mW pass, although it
       misses the 8.45 mW that release 1.1 was signed off against. The change
       makes about 48 tied cells switch and lengthens the result nets,
       estimated at 0.02 mW against 0.03 mW of headroom.
     - medium
     - The ECO's configuration keeps the 8.45 mW goal from the shared file.
     - ``goals`` of ``so_eco1_rec``: standard cells 8.434 mW against 8.422 mW
       in release 1.1
   * - T-1
     - The README, the integration notes and the run records named tags
       ``v1.0`` and ``v1.1``, but a fresh clone holds no tags. A reader who
       checks out ``v1.1`` as the README said gets an error, and cannot tell
       the release from the notes alone.
     - low
     - Every release is named by its commit and sign-off run, in a table of
       releases in the README, and no document names a tag.
     - the README's table of releases, and a search of the documents for tag
       names
   * - S-1
     - A power bound of 10.47 mW (release 1.0's 2.094 pJ a sample at 5 GS/s)
       has no headroom. Release 1.1 at 1.25 GHz would take 9.91 mW, the grade
       gives back about 0.56 mW of 1.1's RVT swaps in the logic, and synthesis
       at 800 ps, SLVT cells and the clamp add more, so the grade was likely
       to miss a locked goal by hundredths of a mW.
     - high
     - The bound is 11.0 mW, 10.47 mW with 5% for the faster cells, and power
       recovery swaps cells to RVT down to 43 ps (the 40 ps margin and 3 ps
       for the hold ECO). The figure against 10.47 mW is reported too.
     - ``goals`` of the grade's sign-off run (9.95 mW in ``so_g1250_rec``), and the power table
       by group in ``runs/layout_g1250.rst``
   * - S-2
     - A grade that shared release 1.2's copy in ``build/eco1/`` would take
       any RTL fix of its own into 1.2's RTL, synthesis and equivalence proof,
       so 1.2 would no longer be the released design.
     - high
     - The grade has its own copy in ``build/g1250/``, made from release
       1.1's sources with the patches of ``eco/`` and then those of
       ``g1250/``. An RTL change of the grade would go into ``g1250/`` alone
       and keep the 7-cycle latency. None was needed. The final DEFs of
       release 1.1 and of the ECO are compared with the checksums of their
       release runs.
     - ``make release-def release12-def`` in ``make signoff`` (both pass in
       ``so_release13``), the ECO's sign-off run, and the grade's ``rtl`` and
       ``equiv`` checks (``so_g1250_rec``)
   * - S-3
     - At 800 ps and 4 ns the testbench's clocks are exactly 5:1, so within
       one run every ``hclk`` edge falls at the same point of the ``clk``
       cycle. With release 1.2's seeds the runs see only three phases (331.5,
       377.5 and 754.5 ps), none in the first third of the cycle, and no run
       withdraws an armed request by a reset.
     - medium
     - The grade's runs take seeds that put ``hclk`` at twelve phases, at
       least one in every 100 ps of the cycle. The specification lists the
       alignments of a switch request with a marked block and the runs that
       reach each. All are reached, two of them by one run alone.
     - ``make g1250-alignments`` (every alignment reached by some run), and
       ``make g1250-alignments-bad``, which must fail with one seed in every
       run
   * - S-4
     - The lock held the testbench, the cases and the testbench patch but not
       ``model/``, from which the copy's cases are written again, nor the
       grade's period. A wrong model, or a JSON left at 941 ps (activity at
       0.85 of the true rate), would pass every locked file.
     - medium
     - ``model/`` is locked with the testbench, the IR drop bound is a locked
       goal of the grade, and the grade's patch sets 0.800 ns. The run record
       shows the period at which the workload ran.
     - ``lock`` of every sign-off run, and the workload's log in the grade's
       sign-off run (``clk period 0.800 ns`` in ``so_g1250_rec``)
   * - D-1
     - The derivative's outline was derived from its synthesis at every
       build. At S + M = 2,982.1 um² it rounds to 98.550 by 65.610 um
       (6,465.9 um²). A netlist with 5.7 um² more cells (0.19%) gives
       98.658 by 65.880 um (6,499.6 um², 52.8%), which the die-area goal and
       the floorplan check both pass, yet every west pin and the notch
       corner move by a row.
     - medium
     - The floorplan derived 98.550 um once from the derivative's synthesis
       (2,631.1 um² of cells with scan flip-flops, 351.1 um² of SRAMs), and
       ``t16/settings.mk`` freezes it as ``FLOW_DIE_WIDTH``, as release 1.1
       freezes 109.944 um. The specification states the width, height and
       notch. The derivative's abstract is committed in ``views/t16/``.
     - ``rebuilt`` of the derivative's sign-off run (the committed abstract
       against the rebuilt one), the floorplan check, and
       ``make t16-pin-compare``
   * - D-2
     - Only release 1.1's JSON and the ECO's testbench patch were locked. A
       derivative patch that left the copy's ``clk`` at 1.000 ns would run
       the workload at 0.941 of the true rate, so a block that takes 7.6 mW
       would read about 7.15 mW and pass a 7.2 mW goal. A dropped run would
       pass the same way.
     - medium
     - ``t16/1_design.patch`` names the copy's files and sets TAPS to 16 in
       the top, and leaves the JSON's clocks at 0.941 ns and 4 ns and its
       twelve runs as release 1.2 has them. It is locked at release, as the
       grade's patch is. The run record shows the period of the workload run
       and the ID that the testbench read.
     - ``lock`` after release, and the workload's log in the derivative's
       sign-off run (``clk period 0.941 ns``, ID 0x4257_0110)
   * - D-3
     - The first power bound, 7.2 mW, scaled whole-netlist counts, which
       already hold the bus unit and the output stage, and added 5% for them
       again. Release 1.2 measured 8.434 mW, so about 6.82 mW was expected,
       and a derivative without release 1.1's RVT scan flip-flops (0.333 mW
       at 20 taps) would take about 7.09 mW and pass.
     - medium
     - Release 1.1's power is scaled by group, flip-flops and clock trees by
       the flip-flop count and logic by the logic-cell count, to 6.80 mW, and
       0.2 mW is added for the clock trunk and the output stage. The bound is
       7.0 mW. The derivative keeps RVT scan flip-flops.
     - ``goals`` of the derivative's sign-off run and the power table by
       group in ``runs/layout_t16.rst``. The goal is missed (7.44 mW) and
       stands in ``signoff/pending``, see D-7.
   * - D-4
     - The plan recovered power down to the 47 ps margin, while release 1.1
       recovers to 50 ps. Release 1.1's hold ECO took 1.1 ps and the ECO's
       wires 2.2 ps, so a start at 47.0 ps would end near 45 ps and fail the
       setup goal and the stage table.
     - low
     - Power recovery and the repair after global routing aim at 50 ps, the
       flow's default, which the derivative's settings leave as it is.
     - the stage table of the derivative (every row at least 47 ps, worst
       50.1 ps) and the setup goal of its sign-off run (+58.6 ps)
   * - D-5
     - Release 1.1's rule for the south pins spreads the scan pins over the
       width and the bus pins at a fixed pitch about the clock pin. On the
       narrower edge scan pins and bus pins swap places (first at
       ``scan_in[2]`` and ``hwdata[9]``). Scaling every pitch by the width
       still swapped ``scan_in[3]`` and ``scan_en``, which lie on
       neighbouring M5 tracks in release 1.1.
     - medium
     - ``FLOW_PIN_WIDTH`` lays the south pins out as on the 109.944 um
       outline, scales their distances from the clock pin, and gives each
       pin the first track of its layer past the one before it, so the order
       is release 1.1's on every side.
     - ``make t16-pin-compare`` (pin order, side, layer and supply pitch
       against release 1.1's abstract), and ``make t16-checks-bad``, in which
       two swapped pins fail it
   * - D-6
     - Release 1.1's shift-mode constraints time removal from ``rst_n`` to
       the reset synchronizers, which the functional mode excepts. Release
       1.1 keeps 62.6 ps there at TT, but the derivative's first layout
       missed it by 0.9 ps at TT, at ``u_ahb.u_clk_reset_sync``.
     - low
     - The derivative's shift-mode constraints carry the functional mode's
       removal exception on the synchronizers, with its reason
       (``t16/2_constraints.patch``). Release 1.1's constraints stay as they
       are, because its layout reads them.
     - ``slack`` of the derivative's sign-off run
   * - D-7
     - The 7.0 mW bound scales release 1.1's power by cell counts. In the
       workload the derivative's nets toggle more often than release 1.1's
       (``pp`` +8%, ``csa`` +9%, ``cpa`` +7%, input history +5%), so each
       cell takes more power, and release 1.1's methods gave 7.38 to 7.50 mW.
     - high
     - The clock trees are built without the tree builder's timing mode,
       which gives 7.44 mW. RVT clock trees gave no gain, and a placement
       packed to 70% (7.32 mW) broke the rule of even density by region. The
       goal stays open in ``signoff/pending`` with the kept figure and its
       cause.
     - ``goals`` of the derivative's sign-off run, and the attempts in
       ``runs/layout_t16.rst``
   * - D-8
     - A placement packed to 70% passed every own check of the routed layout
       and the whole sign-off run, yet left the west band 1.8% full against
       the core's 55.2%. Only the placement check of ``make ci`` (the
       derivative's ``flow-checks``) holds the bands to 10 points, and it was
       not part of the derivative's own checks.
     - medium
     - The packed placement is dropped. The placement check runs on every
       landing (``make t16-ci-flow``) and among the derivative's own checks
       in ``make signoff``.
     - ``make t16-ci-flow`` and ``make t16-own-checks`` (every band within
       10 points of the core's 55.3% in ``t16_e``)

Mutants that survive
--------------------

The mutant check passes its bars in ``so_outline53`` (30 of 30 over all modules,
19 of 20 in control logic). The survivor below is caught by no run, and it is
listed as a weakness of the testbench, though a proof shows that it changes no
output of the bus unit while the bus keeps the AHB-Lite rule on ``hready``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - ``ctrl_capture`` dropped from ``sequence_busy`` (``bwl_ahb``)
     - PENDING then drops during the CTRL write's own wait state, while
       ``hreadyout`` is low, so no transfer is sampled and no STATUS read can
       see it. ``make prove-mutant`` proves the bus unit's outputs equal to the
       RTL's from an all-zero start, assuming only that ``hready`` is low while
       ``hreadyout`` is low. Without that assumption the outputs differ, so
       only a master that breaks AHB-Lite can see the mutant.
