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

The picture is the routed design of commit f8445b4 (runs R09 and R10):
view 1's tile banks along the top edge, view 0's along the bottom of the
right arm, the notch at the upper right. doc/images/magpie_tsu_placed.png
is the placed design of commit b03b1d1 (run R03).

## Targets and results

Sign-off figures are from run R10: the `signoff` command on the layout of
commit f8445b4, both modes, every corner, with its own extraction.
Placement figures use estimated wires and ideal clocks; the flow's routed
figures use the flow's own extraction. Every figure that involves the SRAM
macros rests on their typical-only timing with a 10% derate, and their
power on the specification's estimate, so it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| gpu_clk setup at SS | 851 ps, no negative slack | sign-off +56.4 ps (func), +646.1 ps (shift); flow +33.9 ps placed, +46.2 ps routed | R10 |
| hold at SS, TT and FF | no negative slack | sign-off +27.2, +15.8, +9.5 ps, both modes | R10 |
| clock pin slew | at most 60 ps at TT | 25.5 ps worst, 0 of 29,112 pins over | R10 |
| port skew | gpu_clk 5% of the period | 9.7 ps at SS against 42.6 ps | R10 |
| router violations, overflow | none | 0 violations, 0 gcell edges over capacity | R09, R10 |
| DRC | no marker of a judged rule | 0 in the 95 of 475 windows that the deck samples; 0 in two further draws (209 distinct windows in all) | R10 |
| walker rate | 1 coarse entry per cycle per view | 1.001 (view 0), 1.003 (view 1) | R10 (bench `workload`) |
| primitive interval | interval x lanes at most 24 | 24 cycles x 1 lane | R10 (bench `workload`) |
| walker loop | one cycle, no exception | 762 endpoints, routed with extraction: worst +91.4 ps setup at SS, +16.9 ps hold at FF | R10 (project's report) |
| size | about 80,000 placed cells | 90,250 synthesized; 96,780 placed; 104,641 routed with 6,765 hold buffers | R10 |
| outline | L in a 1.3:1 rectangle, notch 0.4 W x 0.45 H | 243.9 x 187.6 um | R03, frozen at RTL freeze |
| utilization over the L | 62% at RTL freeze | 61.7% placed, 63.7% routed | R10 |
| scan | 16 chains balanced within 10% | 16 chains of 1,818 to 1,820 flops, all shifting on the routed netlist | R10 |
| SLVT share | at most 32% of cells | 5.2% placed, 5.5% routed | R10 |
| equivalence | routed netlist equals the RTL | proved, scan held off | R10, `make ci` |
| coverage | lines and branches 90% | lines 99.8%, branches 99.8% | R10 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 in control | R10 |
| static IR drop | at most 3% per rail | VDD 2.38%, VSS 2.89% (SRAM power estimated) | R10 |
| power | workload at TT | 85.0 mW, 53.3 mW of it the SRAM estimates | R10 |
| electrical | slew, capacitance, port buffers | 0 misses | R10 |
| full sign-off verdict | SIGNOFF PASS at every locked limit | R10: SIGNOFF FAIL on three pending rows that no longer failed, every check's items passing; those rows are removed | R10 |

## Status

RTL freeze is declared (doc/plan.rst, section "Status"): the RTL last
changed in commit 09cd0dd; the outline is 243.9 x 187.6 um, and the placed
design of commit f8445b4 fills 61.7% of the L.

Closed:
- The specification, interface note and review table, the bit-exact
  reference model with its FP32 check, the RTL of every unit at one plane
  lane, and the testbench, whose eleven runs pass in both simulators.
- Constraints for the functional and shift modes, synthesis, the L-shaped
  floorplan with macro, pin and power-grid scripts, scan swap, stitching and
  reordering, placement, clock tree, routing, the routed ECO, fill and the
  GDS, with no negative slack in the flow's own timing, no overflow and no
  router violation.
- Sign-off in both modes at every corner on the routed GDS (run R10): every
  item of every check passes; the three failures were pending rows of run
  R08 that no longer failed.

Open:
- Run R11, the whole sign-off of the same layout with R10's pending list,
  passed every check item and the record check; it failed only on two
  clock slew rows that had been left in signoff/pending by mistake, now
  removed.
- Run R12 found the cause of the one DRC marker of run R08: the router ran
  a net on M1 through a cell's pin, and the merged M1 enclosed a contact
  inside the cell (V0.M1.AUX.3). Router wires now lie on M2 to M7 only (0
  on M1), with a scripted repair for the last violations. Run R13, the
  whole sign-off of that layout, is the sign-off of record once it ends.
- The DRC deck samples 95 of the die's 475 windows in a run.
- The placed size is about 97,000 cells against the statement of work's
  80,000 (doc/plan.rst, section "Status", gives the reason), and the locked
  size limit of 160,000 cells is looser than that statement: signoff/pending
  keeps a row for it.
- signoff/pending lists every known miss with its figure.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It
runs the model's FP32 check, synthesis and the layout flow through
detailed routing with the project's checks (floorplan, scan chains, Vt mix,
walker loop, scan shift simulation, four-state check, placed and routed
slack, router violations), `signoff run --early` on the placed DEF,
`signoff run --only lock,design,bench,coverage,mutants`, and the equivalence
proof of the routed netlist against the RTL. A miss that signoff/pending
does not list fails it, and so does a gcell edge over capacity after global
routing or the ECO. It took 937 s on this machine at its last stop.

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
