# Magpie-TSU

Magpie-TSU is the stereo variable-rate triangle setup unit of a headset GPU,
built as one hard macro on ASAP7 at 1.175 GHz. It takes one stereo primitive
per transfer, computes each view's exact edge equations and its FP32
barycentric, depth and 1/w planes, walks each view's shading-rate map under
the primitive's bounding box through a 2-way rate cache, and sends one
664-bit descriptor per run of equal-rate coarse entries to that view's
rasterizer. The block is L-shaped, leaving the upper-right corner to the
rasterizer's macro, and holds 12 SRAM macros.

![placed layout](doc/images/magpie_tsu_placed.png)

The picture is the placed design of commit 66f50a2 (run R02): view 1's tile
banks along the top edge, view 0's along the bottom of the right arm, the
notch at the upper right.

## Targets and results

Figures are from commit 66f50a2 unless a row says otherwise. Placement
figures use estimated wires and ideal clocks, before the clock tree, and
involve the SRAM macros' typical-only timing, so they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| gpu_clk setup at SS | 851 ps, no negative slack | +29.6 ps worst, after placement | R02 |
| hold at SS and FF | no negative slack | -10.6 ps before hold repair (placement) | R02 |
| walker rate | 1 coarse entry per cycle per view | 1.001 (view 0), 1.003 (view 1) | bench `workload` |
| primitive interval | interval x lanes at most 24 | 24 cycles x 1 lane | bench `workload` |
| walker loop | one cycle, no exception | +69.9 ps setup at SS, +26.3 ps hold at FF, 762 endpoints (placement) | R02 |
| size | about 80,000 placed cells | 100,324 placed, 90,293 synthesized | R01, R02 |
| outline | L in a 1.3:1 rectangle, notch 0.4 W x 0.45 H | 238.2 x 183.2 um | R02 |
| utilization over the L | 62% at RTL freeze | 65.0% | R02 |
| scan | 16 chains balanced within 10% | 16 chains of 1,818 to 1,819 flops | R02 |
| SLVT share | at most 32% of cells | 6.5% | R02 |
| equivalence | synthesized netlist equals the RTL | proved (scan held off) | CI |
| static IR drop | at most 3% per rail | not run yet | |
| routing, DRC, LVS, sign-off | SIGNOFF PASS at every locked limit | not run yet: the design is not routed | |

## Status

Closed:
- The specification, interface note and review table, the bit-exact
  reference model with its FP32 check, the RTL of every unit at one plane
  lane, and the testbench, whose eleven runs pass in both simulators.
- Constraints for the functional and shift modes, synthesis, the L-shaped
  floorplan with macro, pin and power-grid scripts, scan swap and
  stitching, and placement with no failing setup endpoint at SS.

Open:
- Clock tree, routing, GDS and the full sign-off run. The design is not
  signed off.
- The placed size is about 100,000 cells against the plan's 80,000 (run
  R02 gives the reason), and utilization over the L is 65% against 62%.
- Coverage is not measured yet. Mutants: the last full draw caught 25 of 30
  over all modules. The bench was strengthened for the survivors since.
- signoff/pending lists every known miss with its figure.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It
runs the model's FP32 check, `signoff run --only lock,design,bench,mutants`,
synthesis and the layout flow through detailed placement, the project's
checks of the placed design (floorplan, scan, Vt mix, walker loop, placed
slack), `signoff run --early` on the placed DEF, and the equivalence proof
of the synthesized netlist against the RTL.

Other targets: `make synth`, `make floorplan`, `make place`, `make picture`,
`make checks`, `make report-paths`. Results go under `build/`.

Needed on the machine: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools listed in tools/README.rst (which
also says which tool runs each step), OpenROAD, Verilator, KLayout,
ImageMagick and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts
at `$FLOW_HOME`.

## Documents

- doc/plan.rst: the specification, with the pipeline, the arithmetic, the
  cache, the walk order, the floorplan, clocking, resets and modes.
- doc/interface.rst: ports, field layouts, registers and ordering outcomes.
- doc/design_review.rst: the review table.
- runs/runs.rst: the table of runs, and a record of each run that decided
  something.
