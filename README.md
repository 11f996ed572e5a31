# bwl_fir: channel bandwidth-limit filter

`bwl_fir` is the bandwidth-limit filter of one channel of a four-channel
oscilloscope acquisition chip. It is a 20-tap symmetric FIR that computes four
phases in parallel, so at a 1.0625 GHz sample clock it keeps up with a
4.25 GS/s ADC: every cycle it takes four 10-bit samples and returns four
12-bit results, seven cycles later. The coefficients of 64 responses sit in five
64x28 SRAMs behind an AHB-Lite register port, and a response is switched in on
a marked block boundary without a change of latency. The block is hardened
flat in ASAP7, and the chip places four copies of it. A second speed grade of
the same block runs the sample clock at 1.25 GHz for a 5 GS/s ADC, in the same
outline and pins. A 16-tap derivative, `bwl_fir_t16`, with four SRAMs in a
smaller outline of its own, serves a lower-cost product.

![Routed layout of the 16-tap derivative](runs/final_t16.png)

Release 1.4 is the 16-tap derivative: release 1.2's function at 16 taps, with
32 multipliers and four SRAMs, at the 1.0625 GHz sample clock, laid out by
release 1.1's scripts in an outline of 98.550 um by 65.610 um derived from its
own synthesis, with release 1.1's 202 pins on the same sides and layers and in
the same order. Its views name the cell `bwl_fir_t16`. It meets every target
of its limits but the standard cells' power, 7.44 mW against 7.0 mW, which
stands open in `signoff/pending` with its cause (`runs/layout_t16.rst`).
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
`4673971` (run `so_release14`) rebuilt release 1.1, its ECO, the grade and the
derivative, gave SIGNOFF PASS for the first three, kept their final DEFs byte
for byte, and passed every own check, proof and view read-back of all four.
Under the release bars the derivative's run fails on its open power goal
alone, so the derivative is released with that goal open and is not signed
off (`runs/signoff_release14.rst`).

Release 1.3 is the 1.25 GHz grade: release 1.2's function with `clk` at
800 ps, laid out anew by release 1.1's scripts with the grade's constraints
and settings, in release 1.1's outline, pins, pin order, supply pins and grid,
so that the chip's floorplan takes either grade. `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit `b936b94` (run
`so_release13`) rebuilt release 1.1, its ECO and the grade and gave SIGNOFF
PASS for all three sign-off configurations under the release bars, with every
goal met and every own check and view read-back passing
(`runs/signoff_release13.rst`). Release 1.1's and the ECO's final DEFs are
those of their release runs byte for byte. `signoff/pending` is empty.

Release 1.2 clamps every output sample to -2047 .. 2047, so that the chip's
trigger block can negate any sample in 12 bits. It was made as a metal-only
ECO on the routed database of release 1.1 with the spare cells that 1.1
placed for such a change: no cell was added or moved, and the masks below M1,
M8 and M9 are those of 1.1. `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of commit `d37a648` (run `so_release12`) rebuilt release 1.1
and its ECO and gave SIGNOFF PASS for both sign-off configurations under the
release bars, with every goal met, and every own check and view read-back of
both passed (`runs/signoff_release12.rst`). The integration notes name the
same commits and runs in their status, and both documents change together.

| Release | Commit | Sign-off run | Change |
|---|---|---|---|
| 1.0 | `b6af7e5` | `so_release` | first release |
| 1.1 | `6ee9b15` | `so_release11` | power and area recovery, spare cells, hand-off corrections |
| 1.2 | `d37a648` | `so_release12` | symmetric clamp, metal-only ECO on 1.1 |
| 1.3 | `b936b94` | `so_release13` | 1.25 GHz grade with 1.2's function, in 1.1's outline and pins |
| 1.4 | `4673971` | `so_release14` | 16-tap derivative `bwl_fir_t16` with four SRAMs, in an outline of its own; power goal open |

Releases are named by commit and run. The repository keeps no tags, so check
out a release by its commit.

## Targets and results

### 16-tap derivative (release 1.4)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample clock, setup at SS, 0.63 V, 100 C, 5% OCV | 0.941 ns, slack >= 47 ps | +0.059 ns | so_t16_rec |
| Hold at SS and FF, both modes | slack >= 0 | +0.005 ns (FF) | so_t16_rec |
| Worst pipeline stage (stage table) | every row >= 47 ps | +50.1 ps (`pp`) | t16_e |
| Function | release 1.2's at 16 taps, ID 0x4257_0110, ERROR from 0xC00 | 12 testbench runs at 0.941 ns, netlists proved equal to the derivative's RTL | so_t16_rec |
| Latency, port to port | fixed, at most 10 cycles | 7 cycles in all 12 runs | so_t16_rec |
| Throughput | 4 samples a cycle | 4.0 | so_t16_rec |
| Cells | under 40,000 | 17,802 synthesized, 19,774 placed | so_t16_rec |
| Die area | 6,440 to 6,505 um² (53% at the start) | 6,465.9 um², 98.550 x 65.610 um, notch 29.592 x 26.460 um; 52.98% | so_t16_rec, t16_e |
| Pins | release 1.1's sides, layers, order and supply pitch | 202 pins, order equal on three sides | t16_e |
| Standard cells' power, workload | at most 7.0 mW | 7.44 mW, missed and pending | so_t16_rec |
| Static IR drop, block's share | at most 1% | 0.60% (VDD) | so_t16_rec |
| SLVT share | at most 32% | 0.30% | t16_e |
| Hold buffers | at most 560, at most 270 before scan inputs | 290, 93 before scan inputs | t16_e |
| Spare cells | 1% to 2% of the cell area, in 1.1's regions | 46 groups of 10, 1.65% | t16_e |
| Port registers from the mean clock arrival | within 30 ps | 18.3 ps | so_t16_rec |
| DRC, LVS, routing | clean | 0 markers, 0 router violations | so_t16_rec |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 100% and 95% | so_t16_rec |

The derivative's table comes from its recorded sign-off run `so_t16_rec` and
from `make t16-own-checks` on the same layout (run `t16_e`).
`runs/layout_t16.rst` records the attempts, the power by group and the
comparison with release 1.1.

### 1.25 GHz grade (release 1.3)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample clock, setup at SS, 0.63 V, 100 C, 5% OCV | 0.800 ns, slack >= 40 ps | +0.046 ns | so_g1250_rec |
| Hold at SS and FF, both modes | slack >= 0 | +0.010 ns (FF) | so_g1250_rec |
| Worst pipeline stage (stage table) | every row >= 40 ps | +43.0 ps (`pp`, `csa`) | g1250_c |
| Input and output paths in the block | 425 ps (ADC) and 330 ps left, 40 ps margin | worst input +153.1 ps, output +44.5 ps | g1250_c |
| Function | release 1.2's, -2047 .. 2047 | 12 testbench runs at 0.800 ns, netlists proved equal to the grade's RTL | so_g1250_rec |
| Latency, port to port | fixed, at most 10 cycles | 7 cycles in all 12 runs | so_g1250_rec |
| Throughput | 4 samples a cycle | 4.0 | so_g1250_rec |
| Switch alignments at the 5:1 clock ratio | hclk at three phases or more, each alignment reached | 12 phases, every alignment reached, two by one run alone | `make g1250-alignments` |
| Standard cells' power, workload | at most 11.0 mW (10.47 mW at 1.0's energy a sample) | 9.95 mW | so_g1250_rec |
| Static IR drop, block's share | at most 1% | 0.71% (VDD) | so_g1250_rec |
| Outline and pins | release 1.1's | 8,044.6 um², LEF equal to 1.1's byte for byte | so_g1250_rec, g1250_c |
| SLVT share | at most 32% | 2.33% | g1250_c |
| Hold buffers | at most 700, at most 340 before scan inputs | 486, 204 before scan inputs | g1250_c |
| Spare cells | 1% to 2% of the cell area, as in 1.1 | 46 groups of 10, 1.32% | g1250_c |
| Port registers from the mean clock arrival | within 30 ps | 12.0 ps | so_g1250_rec |
| DRC, LVS, routing | clean | 0 markers, 0 router violations | so_g1250_rec |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 30 of 30 and 19 of 20 | so_g1250_rec |

The grade's table comes from its recorded sign-off run `so_g1250_rec` and from
`make g1250-own-checks` on the same layout (run `g1250_c`), which the release
run `so_release13` rebuilt with the same final DEF and figures. `runs/layout_g1250.rst` records the attempts and
compares the grade with release 1.1.

### 1.0625 GHz grade (release 1.2)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample clock, setup at SS, 0.63 V, 100 C, 5% OCV | 0.941 ns, slack >= 47 ps | +0.052 ns | so_release12 |
| Hold at SS and FF, both modes | slack >= 0 | +0.009 ns (FF) | so_release12 |
| Worst pipeline stage (stage table) | every stage >= 47 ps | +47.9 ps (`rnd`) | eco_12 |
| Clamp on the `rnd` to `out` path | at most 183 ps, at most 5 levels | 167.6 ps (phase 0), 4 levels | eco_12 |
| Output range | -2047 .. 2047 | no -2048 in any run, both testbenches tell the releases apart | so_release12, eco_12 |
| Latency, port to port | fixed, at most 10 cycles | 7 cycles in all 12 runs | so_release12 |
| Throughput | 4 samples a cycle | 4.0 | so_release12 |
| Cells | about 50,000 | 21,742 synthesized, 24,559 placed | so_release12 |
| SLVT share | at most 32% | 0.15% | eco_12 |
| Standard cells' power, workload | at most 8.45 mW | 8.43 mW | so_release12 |
| Standard-cell area | at most 3,517.6 um² (release 1.0) | 3,501.9 um², spares included | so_release12 |
| Metal-only change | no cell added, removed, moved or resized; M8, M9, pins, outline, clock tree kept | none changed; masks differ on M1 to M7 and V1 to V6 only | so_release12, eco_12 |
| Nets rerouted | at most 1% (283 of 28,327) | 107 | so_release12 |
| Hold buffers | at most 700, at most 340 before scan inputs | 409, 126 before scan inputs | eco_12 |
| Spare cells | 1% to 2% of the cell area | 46 groups of 10, 1.4%; 50 cells used | eco_12 |
| Static IR drop, block's share | at most 1% of the 3% budget | 0.60% (VDD) | so_release12 |
| Power, workload | none | 19.94 mW: SRAMs 11.51 mW, standard cells 8.43 mW | so_release12 |
| Outline | 1.5:1, notch 30% x 40% at the northeast | 109.944 x 73.170 um (8,044.6 um²), notch 32.994 x 29.430 um | so_release12 |
| Utilization of the notched core at the start | 53% | 52.99% | power_11, `make ci` |
| Port registers from the mean clock arrival | within 30 ps | 19.7 ps | so_release12 |
| DRC, LVS, routing | clean | 0 markers, 0 router violations | so_release12 |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 30 of 30 and 19 of 20 | so_release12 |

The table comes from the ECO's sign-off in run `so_release12`, which
repeated the figures of the recorded run `so_eco1_rec`, and from run `eco_12`
(`make eco`, `make eco-own-checks`, `make eco-masks` and `make
eco-bench-cross`) on the same layout. Run `power_11` is release 1.1's layout,
which the ECO starts from. The power comes from the sign-off power check on
the workload run. The SRAMs' 11.51 mW are the specification's assumed 1.5 mW
each (7.50 mW), which the sign-off configuration adds on top of 4.01 mW that
their typical-only Liberty view gives. The standard cells' 8.43 mW split by
group into 4.33 mW in flip-flops, 2.46 mW in logic and 1.64 mW in the clock
trees. The clamp adds 0.012 mW to release 1.1. `runs/layout_power11.rst`
records how release 1.1 reached its power, hold buffers and spare cells, and
`runs/layout_eco1.rst` the ECO.

Figures that rest on the SRAMs' typical-only timing view (with its 10% derate)
or on their assumed 1.5 mW are estimates. Two departures from the requirements
are known. Even at 20 taps the block has under half the 50,000 cells of the
estimate, and nothing was added to reach it. Twenty taps need five coefficient
banks, so the block holds five 64x28 SRAMs rather than four. 20 taps and, as
the derivative of release 1.4, 16 taps are closed. 14 and 18 taps are
simulated and not laid out (specification, section "Tap count"). One mutant in the bus unit survives every run, and a
proof shows that it changes no output while the bus keeps the AHB-Lite rules,
as `doc/design_review.rst` lists.

## Release 1.4

Release 1.4 is commit `4673971`, the 16-tap derivative. Its release run is
`so_release14` (`runs/signoff_release14.rst`), its layout run `t16_e` and its
recorded sign-off run `so_t16_rec` (`runs/layout_t16.rst`), with the
configuration `signoff/bwl_fir_t16.toml`.

- Changed: TAPS 16, four banks and SRAMs, a 28-bit phase sum, ID 0x4257_0110
  and ERROR from 0xC00 to 0xFFF. The outline follows the specification's rule
  from the derivative's synthesis and is frozen at 98.550 um wide. The south
  pins keep release 1.1's order on the narrower edge, the clock trees are
  built without the tree builder's timing mode, and the shift-mode
  constraints carry the functional mode's removal exception on the reset
  synchronizers. The views name the cell
  `bwl_fir_t16`. No RTL change was needed.
- How it is kept: the derivative's sources are a copy in `build/t16/` made
  from release 1.1's with the patches of `eco/` and then of `t16/`, and
  `t16/settings.mk` holds every layout setting in which it differs. `make
  release-def release12-def release13-def` shows that release 1.1's, the
  ECO's and the grade's final DEFs are still those of their release runs.
- Open: the standard cells take 7.44 mW against the 7.0 mW goal, because the
  derivative's nets toggle 5% to 13% more often in the workload than release
  1.1's, which the bound's scaling by cell counts leaves out
  (`signoff/pending`). The notch is smaller than release 1.1's, and the
  chip's owner must check the trigger block against it. The grade's `hclk`
  tree is about 68 ps later than it needs to be because of the tree builder's
  timing mode; the fix is ready as a flow setting and not applied to the
  released grade (`runs/layout_g1250.rst`).

## Release 1.3

Release 1.3 is commit `b936b94`, the 1.25 GHz grade. Its release run is
`so_release13` (`runs/signoff_release13.rst`), its layout run `g1250_c` and
its recorded sign-off run `so_g1250_rec` (`runs/layout_g1250.rst`), with the
configuration `signoff/bwl_fir_1250.toml`.

- Changed: `clk` at 800 ps, with the same absolute port delays, so 425 ps and
  330 ps are left in the block for the ADC and output paths. Synthesis of the
  grade's copy at 800 ps, and a layout whose power recovery keeps 43 ps and
  whose output registers are LVT. No RTL change was needed. Power recovery now
  also takes back swaps that break the slew limit, and the bus unit's spare
  groups stay inside the south band; neither changes release 1.1 or the ECO.
- How it is kept: the grade's sources are a copy in `build/g1250/` made from
  release 1.1's with the patches of `eco/` and then of `g1250/`, and
  `g1250/settings.mk` holds every layout setting in which the grade differs.
  `make release-def release12-def` shows that release 1.1's and the ECO's
  final DEFs are still those of runs `so_release11` and `so_release12`.
- Open: nothing stands in `signoff/pending`. Two switch alignments are reached
  by one run each, and the RTL cannot show a request taken one edge late. The
  `hclk` tree is about 70 ps later than release 1.1's, so the chip must
  balance with the grade's insertion delays.

## Release 1.2

Release 1.2 is commit `d37a648`, the ECO of change request 1 on release 1.1's
routed database. Its release run is `so_release12`
(`runs/signoff_release12.rst`), its ECO run `eco_12` and its recorded
sign-off run `so_eco1_rec` (`runs/layout_eco1.rst`), with the configuration
`signoff/bwl_fir_eco1.toml`.

- Changed: bit 0 of each phase's `out` register takes
  `r[0] | (r[11] & ~|r[10:1])`, so -2048 becomes -2047 and no other value
  changes. The logic is made of 48 spare gates of the output stage, four
  levels on each phase, and two spare buffers take long scan wires off the
  `rnd` flip-flops. 107 nets were routed again. The LEF is the same as 1.1's,
  and the GDS differs on M1 to M7 and V1 to V6 alone.
- How it is kept: `rtl/`, `tb/`, `tests/cases/` and `design.json` stay those
  of release 1.1, and make still rebuilds 1.1's database, whose final DEF
  `make release-def` compares with that of run `so_release11`. The RTL and
  testbench changes are patches in `eco/`, which make applies to a copy in
  `build/eco1/`.
- Open: nothing stands in `signoff/pending`. The `rnd` row of the stage table
  keeps 47.9 ps, 0.9 ps above the margin, because the new wires' coupling
  slowed a path beside them by 2.2 ps. The power goal is met with 0.016 mW to
  spare, and a later metal-only change cannot win power back. The output
  stage has 8 inverters, 6 buffers and 8 flip-flops of spares left.

## Release 1.1

Release 1.1 is commit `6ee9b15`. Its sign-off run is
`so_release11` (`runs/signoff_release11.rst`), and `runs/layout_power11.rst`
records the layout work. The RTL is that of release 1.0.

- Changed: the layout gives the setup slack above the specification's 47 ps
  margin back as power. The scan flip-flops and every cell and clock buffer
  with slack to spare are RVT, so the standard cells take 8.42 mW instead of
  8.90 mW. The scan chains are ordered by clock arrival after the clock tree,
  which leaves 409 hold buffers instead of 1,484. 46 groups of spare cells
  allow a later logic change in metal alone. The hand-off set now carries one
  SDC per mode and corner that needs no file of the sign-off command, models
  whose arcs through the SRAMs match the routed block within 2 ps, and a GDS
  whose boundary is the notched outline. The hold ECO now fails on the layout
  that it saves.
- Open: nothing stands in `signoff/pending`. The weaknesses that stay listed
  are the one surviving mutant of the bus unit, the five SRAMs in place of
  four, a cell count under half the estimate, the tap counts other than 20,
  and spare cells that no change had used by then.
- Estimates: paths and power at the SRAMs rest on their typical-only view and on
  the specification's assumed 1.5 mW each. DRC was judged on 36 of the 88
  windows that the sign-off command draws.

The views are ready for integration. The chip's owner has not accepted them
yet. At the top you have to define a layer of type OVERLAP in the technology
LEF, apply 5% on-chip variation to the models, give `rst_n` its own exception,
balance the four instances' `clk` pins with the insertion delays in the notes,
time the scan paths between instances with the shift-mode models, and hold
your grid's drop down to the block's M9 pins to 2%. `doc/integration.rst` gives
each of these.

## Release 1.0

Release 1.0 is commit `b6af7e5`, signed off in run `so_release`
(`runs/signoff_release.rst`). Its standard cells took 8.90 mW, it had 1,484
hold buffers and no spare cells, and its worst stage kept +215.3 ps at SS.

## Using the repository

The test command, which CI runs on every landing, is:

    make ci

It runs the testbench, mutants and coverage through the sign-off command, for
release 1.1 and for the ECO's patched copy (`signoff/bwl_fir_eco1.toml`), proves
the synthesized and the placed netlist equal to the RTL, runs the early
sign-off on both, and takes the layout through placement with the floorplan and
scan checks. For the 1.25 GHz grade it runs the testbench at 0.800 ns, the
synthesis at 800 ps and its equivalence, and the layout through placement with
the early sign-off, the floorplan check and the equivalence of the placed
netlist, and for the 16-tap derivative the same at 0.941 ns. The three levels
run side by side, each in a make of its own.

| Command | What it does |
|---|---|
| `make synth` | synthesis at SS into `build/synth/` |
| `make place`, `make final` | the layout flow through placement, or to GDS |
| `make views`, `make handoff` | the abstract and Liberty of both modes at SS and FF, and the set of views for chip integration, each read back once |
| `make update-views` | copies the built abstract and Liberty into `views/`, which the sign-off run compares with the ones it rebuilds |
| `make signoff` | the layouts of release 1.1, its ECO, the 1.25 GHz grade and the 16-tap derivative from the netlist to GDS, then for each the whole sign-off run, the project's own checks and the read-back of the views, the DEF comparisons of 1.1, the ECO and the grade, and for the ECO the equivalence proofs, both testbenches on both netlists and the mask comparison; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make t16-layout`, `make t16-handoff`, `make t16-update-views` | the derivative's copy, synthesis and layout to GDS, its set of views named `bwl_fir_t16` read back, and a copy of its abstract and models into `views/t16/` |
| `make t16-checks` | the derivative's own checks (`t16-own-checks`: stage table, SLVT share, scan shift, reset, hold buffers against 560 and 270, floorplan with four SRAMs, pins against 1.1's abstract), views and equivalence |
| `make t16-checks-bad` | the derivative's new checks on broken inputs, where each must fail |
| `make release13-def` | compares the grade's rebuilt final DEF with that of run `so_release13` |
| `make g1250-layout`, `make g1250-handoff`, `make g1250-update-views` | the grade's copy, synthesis and layout to GDS, its set of views read back, and a copy of its abstract and models into `views/g1250/` |
| `make g1250-checks` | the grade's own checks (`g1250-own-checks`: stage table at 40 ps, SLVT share, scan shift, reset, hold buffers, floorplan, abstract against 1.1's), views, equivalence and switch alignments |
| `make g1250-checks-bad` | the grade's own checks on broken inputs, where each must fail |
| `make release12-def` | compares the ECO's rebuilt final DEF with that of run `so_release12` |
| `make eco` | the patched copy in `build/eco1/`, and the ECO on release 1.1's routed database to GDS |
| `make eco-views`, `make eco-handoff`, `make eco-update-views` | the ECO's abstract and models, its set of views read back, and a copy of them into `views/eco1/` |
| `make eco-checks` | the ECO's own checks (`eco-own-checks`), views, equivalence (`eco-equiv`, `eco-equiv-release`), both testbenches on both netlists (`eco-bench-cross`) and the mask comparison (`eco-masks`) |
| `make eco-checks-bad` | the DEF comparison, the cross testbench check, the refusal of equivalence and the mask comparison on broken inputs, where each must fail |
| `make release-def` | compares release 1.1's rebuilt final DEF with that of its release run |
| `make own-checks` | stage table, SLVT share, scan shift simulation, four-state reset check, the proof of the surviving mutant and the testbench at 14, 16 and 18 taps |
| `make own-checks-bad` | each of the project's checks on a broken copy of its input, where it must fail |
| `make hold-buffers` | hold buffers of the routed layout by endpoint class |

The project needs the machine's `signoff` command, which is the project's
sign-off: only its verdict SIGNOFF PASS counts as signed off. Synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are in
`tools/README.rst`. The proof of the surviving mutant runs SymbiYosys with
Yosys and ABC. `build/` may be a link to a folder elsewhere.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, pipeline, clocks, resets, floorplan and budgets |
| `doc/interface.rst` | ports, register map and the outcome of colliding requests |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | notes for the chip's top level |
| `runs/` | run table, run records and report excerpts |
