# bwl_fir: channel bandwidth-limit filter

`bwl_fir` is the bandwidth-limit filter of one channel of a four-channel
oscilloscope acquisition chip. It is a 20-tap symmetric FIR that computes four
phases in parallel, so at a 1.0625 GHz sample clock it keeps up with a
4.25 GS/s ADC: every cycle it takes four 10-bit samples and returns four
12-bit results, seven cycles later. The coefficients of 64 responses sit in five
64x28 SRAMs behind an AHB-Lite register port, and a response is switched in on
a marked block boundary without a change of latency. The block is hardened
flat in ASAP7, and the chip places four copies of it.

![Routed layout](runs/final.png)

The block is not signed off at the current limits. They now hold the outline
to a bounding box of 8,020 um² to 8,097 um², at which the netlist starts at 53%
of the notched core, and the outline frozen with the RTL (8,143.8 um²) is over
that, as `signoff/pending` lists. The last sign-off at the earlier limits was
`make signoff` from a clean checkout of commit `e066f8e` (run `so_final`), which
gave SIGNOFF PASS from the sign-off command with the project's own checks
passing. The table below is from that run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample clock, setup at SS, 0.63 V, 100 C, 5% OCV | 0.941 ns, slack >= 0 | +0.195 ns | so_final |
| Hold at SS and FF, both modes | slack >= 0 | +0.010 ns (FF) | so_final |
| Worst pipeline stage (stage table) | no stage negative | +169.7 ps (`csa`) | so_final |
| Latency, port to port | fixed, at most 10 cycles | 7 cycles in all 11 runs | so_final |
| Throughput | 4 samples a cycle | 4.0 | so_final |
| Cells | about 50,000 | 22,097 synthesized, 24,825 placed | so_final |
| SLVT share | at most 32% | 0.33% | so_final |
| Static IR drop, block's share | at most 1% of the 3% budget | 0.60% (VDD), 0.58% (VSS) | so_final, ir_1 |
| Power, workload | none | 20.4 mW, 11.5 mW of it the SRAMs' 1.5 mW each | so_final |
| Outline | 1.5:1, notch 30% x 40% at the northeast | 110.484 x 73.710 um, notch 33.156 x 29.700 um | so_final |
| Utilization of the notched core at the start | 53% | 52.4% | floorplan check, `make ci` |
| Port registers from the mean clock arrival | within 30 ps | 8.6 ps | so_final |
| DRC, LVS, routing | clean | 0 markers, 0 router violations | so_final |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 30 of 30 and 17 of 20 | so_final |

Figures that rest on the SRAMs' typical-only timing view (with its 10% derate)
or on their assumed 1.5 mW are estimates. Two departures from the requirements
are known. Even at 20 taps the block has under half the 50,000 cells of the
estimate, and nothing was added to reach it. Twenty taps need five coefficient
banks, so the block holds five 64x28 SRAMs rather than four. The tap count and
its reasons are in the specification, section "Tap count". Three mutants in the
bus unit survive every run, as `doc/design_review.rst` lists.

## Using the repository

The test command, which CI runs on every landing, is:

    make ci

It runs the testbench, mutants and coverage through the sign-off command, proves
the synthesized and the placed netlist equal to the RTL, runs the early
sign-off on both, and takes the layout through placement with the floorplan and
scan checks.

| Command | What it does |
|---|---|
| `make synth` | synthesis at SS into `build/synth/` |
| `make place`, `make final` | the layout flow through placement, or to GDS |
| `make views`, `make handoff` | LEF and Liberty at SS and FF, and the set of views for chip integration |
| `make signoff` | the layout from the netlist to GDS, the whole sign-off run, and the project's own checks |
| `make own-checks` | stage table, SLVT share, scan shift simulation and four-state reset check |

The project needs the machine's `signoff` command, which is the project's
sign-off: only its verdict SIGNOFF PASS counts as signed off. Synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are in
`tools/README.rst`. `build/` may be a link to a folder elsewhere.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, pipeline, clocks, resets, floorplan and budgets |
| `doc/interface.rst` | ports, register map and the outcome of colliding requests |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | notes for the chip's top level |
| `runs/` | run table, run records and report excerpts |
