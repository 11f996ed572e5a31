# bwl_fir: channel bandwidth-limit filter

`bwl_fir` is the bandwidth-limit filter of one channel of a four-channel
oscilloscope acquisition chip. It is a 20-tap symmetric FIR that computes four
phases in parallel, so at a 1.0625 GHz sample clock it keeps up with a
4.25 GS/s ADC. Every cycle it takes four 10-bit samples and returns four
12-bit results, seven cycles later. The coefficients of 64 responses are held
in five 64x28 SRAMs behind an AHB-Lite register port, and a response is
switched in on a marked block boundary without a change of latency.

The block is hardened flat in ASAP7, and the chip places four copies of it. A
1.25 GHz grade of the same block serves a 5 GS/s ADC in the same outline and
pins. A 16-tap derivative, `bwl_fir_t16`, with four SRAMs in a smaller outline
of its own, serves a lower-cost product.

![Routed layout of release 1.1, spare cell groups framed](runs/final.png)

## Targets and results

The table gives the specification's targets against release 1.2 (commit
`d37a648`), measured in its release run `so_release12` and in run `eco_12` on
the same layout. Run `power_11` is release 1.1's layout, on which the ECO was
made, and run `so_release15` (commit `05a3199`) rebuilt the ECO with the same
final DEF. The other rows of release 1.2, and the targets of the grade and the
derivative, are in *Release notes*, sections "Release 1.2" to "Release 1.5".

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample clock, setup at SS, 0.63 V, 100 C, 5% OCV | 0.941 ns, slack >= 47 ps | +0.052 ns | so_release12 |
| Hold at SS and FF, both modes | slack >= 0 | +0.009 ns (FF) | so_release12 |
| Worst pipeline stage (stage table) | every stage >= 47 ps | +47.9 ps (`rnd`) | eco_12 |
| Output range | -2047 .. 2047 | no -2048 in any run, both testbenches tell the releases apart | so_release12, eco_12 |
| Latency, port to port | fixed, at most 10 cycles | 7 cycles in all 12 runs | so_release12 |
| Throughput | 4 samples a cycle | 4.0 | so_release12 |
| Cells | about 50,000 | 21,742 synthesized, 24,559 placed | so_release12 |
| SLVT share | at most 32% | 0.15% | eco_12 |
| Standard cells' power, workload | at most 8.45 mW | 8.43 mW | so_release12 |
| Static IR drop, block's share | at most 1% of the 3% budget | 0.60% (VDD) | so_release12 |
| Outline | 1.5:1, notch 30% x 40% at the northeast | 109.944 x 73.170 um (8,044.6 um²), notch 32.994 x 29.430 um | so_release12 |
| Utilization of the notched core at the start | 53% | 52.99% | power_11, `make ci` |
| Port registers from the mean clock arrival | within 30 ps | 19.7 ps | so_release12 |
| DRC, LVS, routing | clean | 0 markers, 0 router violations | so_release12 |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 30 of 30 and 19 of 20 | so_release12 |

Figures that rest on the SRAMs' typical-only timing view (with its 10% derate)
or on their assumed 1.5 mW each are estimates. Two departures from the
requirements are known. Twenty taps need five coefficient banks, so the block
holds five 64x28 SRAMs rather than four. Even at 20 taps the block has under
half the 50,000 cells of the estimate, and nothing was added to reach it.
20 taps and, as the derivative, 16 taps are closed, while 14 and 18 taps are
simulated and not laid out (*Bandwidth-limit filter specification*, section
"Tap count"). One mutant in the bus unit survives every run, and a proof shows
that it changes no output while the bus keeps the AHB-Lite rules (*Design
review*, section "Mutants that survive").

## Levels and status

| Configuration | Release | Commit | Sign-off run | Verdict under the release bars | Open |
|---|---|---|---|---|---|
| `signoff/bwl_fir.toml`, 20 taps at 1.0625 GHz | 1.1 | `6ee9b15`, final DEF kept | `so_release15` | SIGNOFF PASS | nothing pending |
| `signoff/bwl_fir_eco1.toml`, symmetric clamp | 1.2 | `d37a648`, final DEF kept | `so_release15` | SIGNOFF PASS | nothing pending |
| `signoff/bwl_fir_1250.toml`, 1.25 GHz grade | 1.5 | `05a3199`, final DEF kept (1.3: `b936b94`) | `so_release15` | SIGNOFF PASS | two switch alignments reached by one run each |
| `signoff/bwl_fir_t16.toml`, 16-tap derivative | 1.4 | `4673971`, final DEF kept | `so_release15` | SIGNOFF FAIL on the power goal alone | standard cells' power 7.44 mW against 7.0 mW (`signoff/pending`), smaller notch for the chip to check |

Run `so_release15` rebuilt all four levels from a clean checkout of commit
`05a3199` and ran the whole sign-off on each in 71 minutes, and every final
DEF equalled that of its level's release run byte for byte
(`runs/signoff_release15.rst`). Release 1.5 built the grade's clock trees
without the tree builder's timing mode, which brought its `hclk` insertion at
SS to 93.6 to 124.0 ps, near release 1.1's 114.5 to 138.1 ps.

Release 1.1, its ECO and the grade are signed off. The design as a whole is
not signed off, because the derivative's run fails on its power goal, which
stands open with its cause. The views are ready for integration, and the
chip's owner has not accepted them yet. *Release notes* gives the history of
every release, and *Integration notes* what the chip's top level must do.

## Using the repository

The test command, which CI runs on every landing through `.ci/run`, is:

    make ci

For release 1.1 and the ECO's patched copy it runs the testbench, mutants and
coverage through the sign-off command, proves the synthesized and placed
netlists equal to the RTL, runs the early sign-off, and takes the layout
through placement with the floorplan and scan checks. For the grade and the
derivative it runs the testbench at 0.800 ns and 0.941 ns, the synthesis and
its equivalence, and the layout through placement with the early sign-off, the
floorplan check and the equivalence of the placed netlist. The three lanes run
side by side, each in a make of its own.

| Command | What it does |
|---|---|
| `make synth`, `make place`, `make final` | synthesis at SS, and the layout flow through placement or to GDS |
| `make views`, `make handoff`, `make update-views` | the abstract and Liberty models, the set of views for the chip read back, and a copy of them into `views/` |
| `make eco`, `make g1250-layout`, `make t16-layout` | the ECO on release 1.1's routed database, and the grade's and the derivative's layouts to GDS |
| `make own-checks` | stage table, SLVT share, scan shift simulation, four-state reset check, the proof of the surviving mutant and the testbench at 14, 16 and 18 taps |
| `make eco-checks`, `make g1250-checks`, `make t16-checks` | the own checks of the ECO, the grade and the derivative, with their views and equivalence |
| `make own-checks-bad` and the other `-checks-bad` targets | each own check on a broken input, where it must fail |
| `make release-def`, `make release12-def`, `make release14-def`, `make release15-def` | a rebuilt final DEF against the md5 kept under `runs/`; `make release13-def` rebuilds release 1.3's grade beside the current one |
| `make signoff` | every level from the netlist to GDS, then for each the whole sign-off run, the own checks, the view read-back and the DEF comparisons |

The synthesis, layout, simulation and equivalence tools, their versions and
the step that each runs are listed in `tools/README.rst`. The proof of the
surviving mutant runs SymbiYosys with Yosys and ABC. `build/` may be a link to
a folder elsewhere.

## Sign-off

The sign-off is the `signoff` command installed on the machine (see `signoff
help`), configured in `signoff/` for each level, and only its verdict SIGNOFF
PASS counts as signed off. A release is signed off from a clean checkout under
the release bars, which allow nothing to stand in `signoff/pending`:

    make signoff SIGNOFF_FLAGS=--release

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, pipeline, clocks, resets, floorplan and budgets |
| `doc/interface.rst` | ports, register map and the outcome of colliding requests |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | notes for the chip's top level |
| `doc/release_notes.rst` | each release, how it is kept and what stays open, with the targets of the grade and the derivative |
| `runs/` | run table, run records and report excerpts |
| `tools/README.rst` | the tools, their versions and the step each runs |
