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

doc/images/magpie_tsu_routed.png is the routed design of commit f3b9980
(run R09). The picture above is the placed design of commit b03b1d1 (run R03): view 1's
tile banks along the top edge, view 0's along the bottom of the right arm,
the notch at the upper right.

## Targets and results

Figures are from commit ee4e652 (runs R06 and R07) unless a row says
otherwise. Placement figures use estimated wires and ideal
clocks. Routed figures use the flow's own extraction, not the sign-off
command's. Every figure that involves the SRAM macros rests on their
typical-only timing with a 10% derate, so it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| gpu_clk setup at SS | 851 ps, no negative slack | +4.4 ps placed; +10.7 ps routed | R06 |
| hold at SS and FF | no negative slack | routed: +4.6 ps at FF, +21.4 ps at SS | R06 |
| router violations, overflow | none | 0 violations, no overflow | R06 |
| walker rate | 1 coarse entry per cycle per view | 1.001 (view 0), 1.003 (view 1) | bench `workload` |
| primitive interval | interval x lanes at most 24 | 24 cycles x 1 lane | bench `workload` |
| walker loop | one cycle, no exception | 762 endpoints, worst +59.8 ps setup at SS, +25.0 ps hold at FF (placement) | R06 |
| size | about 80,000 placed cells | 90,262 synthesized; 96,895 placed; 115,103 routed with 17,674 hold buffers | R01 to R06 |
| outline | L in a 1.3:1 rectangle, notch 0.4 W x 0.45 H | 243.9 x 187.6 um | R03 |
| utilization over the L | 62% at RTL freeze | 61.8% placed, 65.3% routed | R06 |
| scan | 16 chains balanced within 10% | 16 chains of 1,818 to 1,822 flops, all shifting | R03, R04 |
| SLVT share | at most 32% of cells | 5.2% placed | R06 |
| equivalence | synthesized netlist equals the RTL | proved, scan held off | `make ci` |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, none surviving in control (two survivors only hold a lane's clock gate open) | R07 |
| static IR drop | at most 3% per rail | VDD 2.38%, VSS 2.89% (estimate: macro power from the specification) | R07 |
| sign-off timing | no negative slack, both modes, SS/TT/FF, sign-off extraction | 39 of 39 items pass | R07 |
| DRC, LVS, routing, grid, crossings, coverage, gate-level simulation, RTL comparison | pass | pass | R07 |
| electrical | slew, capacitance, port buffers | 8 scan-enable pins at 320.4 ps against 320 ps; the two reset ports unbuffered | R07, pending |
| full sign-off verdict | SIGNOFF PASS at every locked limit | not reported yet: the run outlasted the session | R07 |

## Status

Closed:
- The specification, interface note and review table, the bit-exact
  reference model with its FP32 check, the RTL of every unit at one plane
  lane, and the testbench, whose eleven runs pass in both simulators.
- Constraints for the functional and shift modes, synthesis, the L-shaped
  floorplan with macro, pin and power-grid scripts, scan swap and
  stitching, placement, clock tree, routing and fill, with no negative
  slack in the flow's own timing and no router violation.
- The sign-off command's early checks pass on the placed design, and its
  crossing and structure checks on the routed one.

Open:
- The design is not signed off. The last whole sign-off run (R08, layout
  of commit fb9c142) failed drc (one V0.M1.AUX.3 marker), clocks (clock pin
  slew at TT, 42 pins over 60 ps), electrical (the two reset ports'
  buffers) and record; signoff/pending lists each with its figure. The
  layouts of run R09 (commit 0307528: setup +46.2 ps at SS, hold +10.0 ps at
  FF, no overflow, no router violation, in the flow's own extraction) carry
  the fixes for clocks and port buffers but have not been through sign-off.
- The placed size is about 96,000 cells against the plan's 80,000 (run R02
  gives the reason), and hold repair adds 19,000 buffers, mostly on the
  scan connections.
- RTL freeze is not declared.
- signoff/pending lists every known miss with its figure.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It
runs the model's FP32 check, synthesis and the layout flow through
detailed routing with the project's checks (floorplan, scan chains, Vt mix,
walker loop, scan shift simulation, four-state check, placed and routed
slack, router violations), `signoff run --early` on the placed DEF,
`signoff run --only lock,design,bench,mutants`, and the equivalence proof of
the synthesized netlist against the RTL. It takes about 35 minutes.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make gds`, `make picture`, `make checks`, `make scan-sim`,
`make xcheck`, `make report-paths`. Results go under `build/`.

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
- doc/integration.rst: notes for the chip team.
- runs/runs.rst: the table of runs, and a record of each run that decided
  something.
