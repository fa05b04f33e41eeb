# Magpie-TSU

Magpie-TSU is the stereo variable-rate triangle setup unit of a headset GPU,
built as one hard macro on ASAP7 at 1.175 GHz. It takes one stereo primitive
per transfer, computes each view's exact edge equations and its FP32
barycentric, depth and 1/w planes, walks each view's shading-rate map under
the primitive's bounding box through a 2-way rate cache, and sends one
664-bit descriptor per run of equal-rate coarse entries to that view's
rasterizer. The block is L-shaped, leaving the upper-right corner to the
rasterizer's macro, and holds 12 SRAM macros.

![routed layout](doc/images/magpie_tsu_routed.png)

The picture is the routed design of the flow at commit d50941b (runs R12
and R13): view 1's tile banks along the top edge, view 0's along the bottom
of the right arm, the notch at the upper right.
doc/images/magpie_tsu_placed.png is the placed design of commit b03b1d1
(run R03).

## Targets and results

The design is signed off: `make signoff` from a clean clone of commit
652d6dc rebuilt the level to GDS, passed the project's scripts and ended
SIGNOFF PASS at every locked limit, both modes, every corner (run R14,
which gave the same routed DEF as run R13). Sign-off figures below are
from run R13, which R14 repeated, with the command's own extraction. Placement figures use estimated
wires and ideal clocks; the flow's routed figures use the flow's own
extraction. Every figure that involves the SRAM macros rests on their
typical-only timing with a 10% derate, and their power on the
specification's estimate, so it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| full sign-off verdict | SIGNOFF PASS at every locked limit | SIGNOFF PASS, 29 checks passed with record, none open | R14 (make signoff), R13 |
| gpu_clk setup at SS | 851 ps, no negative slack | sign-off +58.2 ps (func), +649.8 ps (shift); flow +33.9 ps placed, +49.5 ps routed | R13, R12 |
| hold at SS, TT and FF | no negative slack | sign-off +27.2, +16.1, +9.4 ps, both modes | R13 |
| clock pin slew | at most 60 ps at TT | 25.5 ps worst, 0 of 29,112 pins over | R13 |
| port skew | gpu_clk 5% of the period | 10.5 ps at SS against 42.6 ps | R13 |
| router violations, overflow | none | 0 violations, 0 gcell edges over capacity, 0 router wires on M1 | R12 |
| DRC | no marker of a judged rule | 0 in the 95 of 475 windows that the deck samples; 0 in four further draws, at least 255 distinct windows with cells in all | R13 |
| walker rate | 1 coarse entry per cycle per view | 1.001 (view 0), 1.003 (view 1) | R13 (bench `workload`) |
| primitive interval | interval x lanes at most 24 | 24 cycles x 1 lane | R13 (bench `workload`) |
| walker loop | one cycle, no exception | 762 endpoints, routed with extraction: worst +86.7 ps setup at SS, +16.6 ps hold at FF | R13 (project's report) |
| size | about 80,000 placed cells | 90,250 synthesized; 96,780 placed; 104,638 routed with 6,762 hold buffers | R12 |
| outline | L in a 1.3:1 rectangle, notch 0.4 W x 0.45 H | 243.9 x 187.6 um | R03, frozen at RTL freeze |
| utilization over the L | 62% at RTL freeze | 61.7% placed, 63.7% routed | R10, R12 |
| scan | 16 chains balanced within 10% | 16 chains of 1,818 to 1,820 flops, all shifting on the routed netlist | R13 (project's check) |
| SLVT share | at most 32% of cells | 5.2% placed, 5.5% routed | R12 |
| equivalence | routed netlist equals the RTL | proved, scan held off | R13, `make ci` |
| coverage | lines and branches 90% | lines 99.8%, branches 99.8% | R13 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 in control; both survivors caught by the clock gate test | R13, R10 |
| static IR drop | at most 3% per rail | VDD 2.38%, VSS 2.89% (SRAM power estimated) | R13 |
| power | workload at TT | 85.0 mW, 53.3 mW of it the SRAM estimates | R13 |
| electrical | slew, capacitance, port buffers | 0 misses | R13 |

## Status

RTL freeze is declared (doc/plan.rst, section "Status"): the RTL last
changed in commit 09cd0dd; the outline is 243.9 x 187.6 um, and the placed
design fills 61.7% of the L (run R10; the placement is unchanged since).

Closed:
- The specification, interface note and review table, the bit-exact
  reference model with its FP32 check, the RTL of every unit at one plane
  lane, and the testbench, whose eleven runs pass in both simulators.
- Constraints for the functional and shift modes, synthesis, the L-shaped
  floorplan with macro, pin and power-grid scripts, scan swap, stitching and
  reordering, placement, clock tree, routing on M2 to M7 with a scripted
  repair of the last router violations, the routed ECO, fill and the GDS,
  with no negative slack in the flow's own timing, no overflow and no
  router violation.
- Sign-off in both modes at every corner on the routed GDS: run R13 ended
  SIGNOFF PASS, and `make signoff` from a clean clone (run R14) ended
  SIGNOFF PASS with every project script passing. The cause of the one DRC marker of run R08 was found (a
  router wire on M1 through a cell's pin) and removed by routing signals on
  M2 to M7 (run R12).

Open:
- The DRC deck samples 95 of the die's 475 windows in a run, so a sign-off
  run does not read every window. Five draws on the signed-off layout read
  at least 255 distinct windows that hold cells, with no marker; the
  routing that caused the R08 marker is gone from that layout.
- The placed size is about 97,000 cells against the statement of work's
  80,000 (doc/plan.rst, section "Status", gives the reason), and the locked
  size limit of 160,000 cells is looser than that statement: signoff/pending
  keeps a row for it, and the sign-off size check passes against the looser
  bar.
- Hold buffers: 6,762, mostly on the scan connections.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It
runs the model's FP32 check, the clock gate test on the RTL, synthesis and
the layout flow through detailed routing and the routed ECO with the
project's checks (floorplan, scan chains, Vt mix, walker loop, scan shift
simulation, four-state check, placed and routed slack, router violations), `signoff run --early` on the placed DEF,
`signoff run --only lock,design,bench,coverage,mutants`, and the equivalence
proof of the routed netlist against the RTL. A miss that signoff/pending
does not list fails it, and so does a gcell edge over capacity after global
routing or the ECO. It took 937 s on this machine at its last stop.

`make signoff` rebuilds the level to GDS, runs the project's checks on the
routed layout and then the whole `signoff run` (about 50 minutes on six
cores); it runs outside CI. Other targets: `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make gds`, `make picture`,
`make picture-route`, `make checks`, `make checks-route`, `make scan-sim`,
`make xcheck`, `make xcheck-rtl` (the four-state check on the RTL alone),
`make report-paths`, `make report-clocks`. Results go under
`build/`.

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
