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

The block is signed off and released as 1.1: `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit `6ee9b15` (tag
`v1.1`, run `so_release11`) gave SIGNOFF PASS under the release bars, with
every goal of the specification's limits and of the project's sign-off
configuration met, and the project's own checks and the read-back of every
view passed. `signoff/pending` is empty. The integration notes name the same
commit and run in their status, and both documents change together. Release
1.0 is commit `b6af7e5` (tag `v1.0`, run `so_release`).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample clock, setup at SS, 0.63 V, 100 C, 5% OCV | 0.941 ns, slack >= 47 ps | +0.052 ns | so_release11 |
| Hold at SS and FF, both modes | slack >= 0 | +0.009 ns (FF) | so_release11 |
| Worst pipeline stage (stage table) | every stage >= 47 ps | +50.1 ps (`pp`, `csa`, `rnd`) | so_release11 |
| Latency, port to port | fixed, at most 10 cycles | 7 cycles in all 11 runs | so_release11 |
| Throughput | 4 samples a cycle | 4.0 | so_release11 |
| Cells | about 50,000 | 22,097 synthesized, 24,559 placed | so_release11 |
| SLVT share | at most 32% | 0.15% | so_release11 |
| Standard cells' power, workload | at most 8.45 mW | 8.42 mW | so_release11 |
| Standard-cell area | at most 3,517.6 um² (release 1.0) | 3,501.9 um², spares included | so_release11 |
| Hold buffers | at most 700, at most 340 before scan inputs | 409, 126 before scan inputs | power_11 |
| Spare cells | 1% to 2% of the cell area | 46 groups of 10, 1.4% | power_11 |
| Static IR drop, block's share | at most 1% of the 3% budget | 0.60% (VDD) | so_release11 |
| Power, workload | none | 19.93 mW: SRAMs 11.51 mW, standard cells 8.42 mW | so_release11 |
| Outline | 1.5:1, notch 30% x 40% at the northeast | 109.944 x 73.170 um (8,044.6 um²), notch 32.994 x 29.430 um | so_release11 |
| Utilization of the notched core at the start | 53% | 52.99% | power_11, `make ci` |
| Port registers from the mean clock arrival | within 30 ps | 19.5 ps | so_release11 |
| DRC, LVS, routing | clean | 0 markers, 0 router violations | so_release11 |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 30 of 30 and 19 of 20 | so_release11 |

The table comes from run `so_release11`, the sign-off command's figures and
the project's own checks, and from run `power_11` (`make final`, `make
hold-buffers` and the floorplan check) on the same layout. The power comes
from the sign-off power check on the workload run. The SRAMs' 11.51 mW are the
specification's assumed 1.5 mW each (7.50 mW), which the sign-off
configuration adds on top of 4.01 mW that their typical-only Liberty view
gives. The standard cells' 8.42 mW split by group into 4.33 mW in flip-flops,
2.45 mW in logic and 1.64 mW in the clock trees, against 4.58, 2.57 and
1.74 mW in release 1.0. `runs/layout_power11.rst` records how the power, the
hold buffers and the spare cells were reached.

Figures that rest on the SRAMs' typical-only timing view (with its 10% derate)
or on their assumed 1.5 mW are estimates. Two departures from the requirements
are known. Even at 20 taps the block has under half the 50,000 cells of the
estimate, and nothing was added to reach it. Twenty taps need five coefficient
banks, so the block holds five 64x28 SRAMs rather than four. Only 20 taps is
closed. 14, 16 and 18 taps are simulated and not laid out (specification,
section "Tap count"). One mutant in the bus unit survives every run, and a
proof shows that it changes no output while the bus keeps the AHB-Lite rules,
as `doc/design_review.rst` lists.

## Release 1.1

Release 1.1 is commit `6ee9b15`, tagged `v1.1`. Its sign-off run is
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
  and spare cells that no change has used yet.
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

Release 1.0 is commit `b6af7e5`, tagged `v1.0`, signed off in run `so_release`
(`runs/signoff_release.rst`). Its standard cells took 8.90 mW, it had 1,484
hold buffers and no spare cells, and its worst stage kept +215.3 ps at SS.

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
| `make views`, `make handoff` | the abstract and Liberty of both modes at SS and FF, and the set of views for chip integration, each read back once |
| `make update-views` | copies the built abstract and Liberty into `views/`, which the sign-off run compares with the ones it rebuilds |
| `make signoff` | the layout from the netlist to GDS, the whole sign-off run, the project's own checks and the read-back of the views; `SIGNOFF_FLAGS=--release` applies the release bars |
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
