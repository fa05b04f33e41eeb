# Magpie-TSU

Magpie-TSU is the stereo variable-rate triangle setup unit of a headset GPU,
built as one hard macro on ASAP7 at 1.25 GHz (releases 1.2 and 1.3; release
1.1 is the 1.175 GHz hand-off). Release 1.3 adds a rate limit for each view,
built as a functional ECO on release 1.2's routed layout. It takes one stereo primitive
per transfer, computes each view's exact edge equations and its FP32
barycentric, depth and 1/w planes, walks each view's shading-rate map under
the primitive's bounding box through a 2-way rate cache, and sends one
664-bit descriptor per run of equal-rate coarse entries to that view's
rasterizer. The block is L-shaped, leaving the upper-right corner to the
rasterizer's macro, and holds 12 SRAM macros.

![routed layout](doc/images/magpie_tsu_routed.png)

The picture is release 1.2's layout, the routed design of the flow at
commit 4c574cd, which the clean-clone build of `make signoff` rebuilt to
the same routed DEF as the trial build of run R25: view 1's tile banks
along the top edge, view 0's along the bottom of the right arm, the notch
at the upper right. doc/images/magpie_tsu_rate_limit.png shows release
1.3's layout with the ECO's 149 new cells ringed (`make eco-picture`, the
layout of commit 4e977fd).

## Releases

Each release is a commit of the main branch. From a clean clone of that
commit with an empty build folder, `make signoff` builds the layout, the
hand-off views and the walker loop report, runs the project's checks and
ends with the whole sign-off. The hand-off views are the GDS, the LEF
abstract, Liberty models at SS and FF, the final netlist, its SPEF and the
constraints of both modes, listed with what each is built from in
doc/integration.rst, section "Hand-off views".

| release | commit | what changed | sign-off runs |
|---|---|---|---|
| 1.0 | ba63983 | first hand-off to chip integration: RTL at one plane lane, reference model and testbench, constraints of both modes, the layout scripts, sign-off configuration, documents and run records | `make signoff` and `signoff run --release`, both SIGNOFF PASS (R19) |
| 1.0.1 | f3e75c0 | hand-off views that a chip team reads alone: plain SDC of both modes resolved on the layout and read by the timer with nothing of the flow; LEF clock pins, symmetry and origin; Liberty area of the L; the models compared with flat timing (doc/model_timing.rst); sign-off's notes in the integration notes; the kit's platform path set once. Layout unchanged: the routed DEF equals 1.0's byte for byte | `make signoff`, SIGNOFF PASS (R20) |
| 1.2 | cee6e1d | the 1.25 GHz speed grade: `gpu_clk` at 800 ps with the function, ports, outline, modes, corners and power saving of 1.1. The input stage's primitive port registers take the free clock and its unit gate a registered enable; the layout keeps the DC clock gates out, repairs hold with the margins of 10 and 5.5 ps and removes the tree stage's hold buffers that global routing does not need, and hangs the SRAM gates behind a buffer of their own. The port registers' insertion moves by +28.9 ps at SS and +17.3 ps at FF (312.8 and 186.7 ps): a parent must balance again to 1.2's models (doc/integration.rst, section "Clocks"). Release 1.1 stays the 1.175 GHz hand-off and builds from its own commit | `make signoff` (recording, then comparing the record) and `signoff run --release`, all SIGNOFF PASS (R26) |
| 1.3 | 562a948 | a rate limit for each view in CONTROL (LIMIT_ENABLE0/1, LIMIT_RATE0/1), capping each axis of every run's combined rate, made as a functional ECO on release 1.2's routed database (base cee6e1d): 149 cells added, none moved, removed or resized; ports, pins, pin order, outline and the LEF abstract unchanged. The parent keeps its floorplan and takes the GDS, netlist, Liberty, SPEF and SDC again (doc/integration.rst, section "Release 1.3"). Software writes CONTROL's unlisted bits as 0 | `make signoff SIGNOFF_FLAGS=--release` from a clean clone, SIGNOFF PASS in both configurations (release bars, record compared), idle power and leakage checks passed (R27) |
| 1.1 | d9138a3 | power recovery with the function, clock, ports and outline of 1.0.1: a clock gate at the root of every unit, one on each SRAM's clock opened by its access enable, register gates of up to 64 registers, the 704-bit port register loaded only with a valid primitive, and an idle plane unit taking a job at once (its slot count rests at 0); the rows under the notch end one row lower, so that every rail there reaches the straps. The gpu_clk insertion at the port registers moves by +35.7 ps at SS and +21.3 ps at FF (283.9 and 169.4 ps): a parent must balance its tree to release 1.1's models and repeat its flat timing (doc/integration.rst, section "Clocks") | `make signoff` and `signoff run --release`, both SIGNOFF PASS (R23) |

## Targets and results

The design is signed off at 800 ps. Release 1.2 (commit cee6e1d):
`make signoff` ended SIGNOFF PASS at every locked limit, both modes, every
corner, with the project's five faults caught, the goal on the power
outside the SRAM macros met, and the idle power and leakage checks passed;
`signoff run --release` ended SIGNOFF PASS at the release bars, 30 checks passed with the record (21 of 21) and the five faults (run R26). Both ran in a clone whose
build started empty at commit 4c574cd, which has the same build inputs;
runs/r26_release_1_2.rst says how. Release 1.1 (commit d9138a3) stays
signed off at 851 ps as run R23 left it, and builds from its own commit.

Release 1.3's figures are those of run R27, the sign-off of the ECO's
configuration on the ECO's layout of commit 4e977fd, and of the project's
checks on that layout; from a clean clone of the release commit 562a948 with an empty build,
`make signoff SIGNOFF_FLAGS=--release` rebuilt both layouts and ended
SIGNOFF PASS in both configurations (release 1.2: 30 checks; release 1.3:
31 checks, record 21 of 21, faults 2 of 2).

Each row names the run that its figures come from. Release 1.1's are from
run R23, the sign-off of the layout of commit 02820d1 (release commit
d9138a3), and from run R22 on that layout where R23 does not give them.
Release 1.2's are from run R26, the sign-off of the layout of commit
4c574cd (release commit cee6e1d), and from run R25 on the same layout
where R26 does not give them. The flow's routed figures use the flow's own
extraction. Every figure that involves the SRAM macros rests on their
typical-only timing with a 10% derate, and their power on the kit's
fakeram models plus the specification's estimate, so it is an estimate.

| target | specification | release 1.1 (851 ps) | release 1.2 (800 ps) | release 1.3 (800 ps, ECO) |
|---|---|---|---|---|
| full sign-off verdict | SIGNOFF PASS at every locked limit, release bars | `make signoff` SIGNOFF PASS, 30 checks passed with the record and the five faults; `signoff run --release` SIGNOFF PASS (R23) | `make signoff` SIGNOFF PASS, 30 checks passed with the record (21 of 21) and the five faults, none open, idle power and leakage checks passed; `signoff run --release` SIGNOFF PASS, 30 checks passed (R26, cee6e1d). The record itself was written by `make signoff SIGNOFF_FLAGS=--record` at 4c574cd, SIGNOFF PASS with 29 checks | ECO configuration: `signoff run --record` SIGNOFF PASS, 30 checks, none open, frozen 5 of 5, faults 2 of 2 (R27, layout of 4e977fd); clean clone at 562a948: `make signoff` with `--release`, SIGNOFF PASS, 31 checks, record 21 of 21 (R27) |
| gpu_clk period | 851 ps; 800 ps in the 1.25 GHz grade (`target_ns` 0.800) | 851 ps | 800 ps, held by sign-off's sdc check (R26) | 800 ps (R27) |
| setup at SS, functional and shift | no negative slack | +16.9 ps, +636.3 ps (R23); -30.1 ps with 67 failing endpoints when timed at 800 ps (R24) | +49.3 ps, +594.4 ps (R26). Worst path inside view 1's edge setup (`x_in` to `u_x1`) | +32.1 ps, +563.3 ps (R27). Worst path in view 1's walker cap (`cy[1]` to `merge_rate[2]`) |
| hold at SS, TT and FF | no negative slack | +27.5, +13.9, +5.3 ps, both modes (R23) | +28.1, +15.8, +9.4 ps, both modes (R26) | +23.3, +13.0, +6.1 ps, both modes (R27) |
| walker loop, every endpoint | closes in one gpu_clk cycle with no exception | setup +80.5 ps at SS, hold +17.9 ps at FF; +29.5 ps at SS at 800 ps (R24) | setup +79.5 ps at SS, hold +16.2 ps at FF, no exception (runs/walker_loop.rpt, flow's extraction) | setup +18.0 ps at SS, hold +13.6 ps at FF, no exception (runs/walker_loop_rate_limit.rpt, flow's extraction); +32.1 ps at SS in sign-off |
| power outside the SRAM macros, workload at TT | 1.1: at most 27.0 mW; 1.2: at most 22.5 mW (goal `logic_power_mw`) | 19.97 mW (R23) | 20.28 mW, goal passed (R26) | 20.33 mW, goal passed (R27) |
| idle power outside the SRAM macros | 1.1: at most 9.065 mW; 1.2: at most 1.5 mW (`make idle-power`) | 1.03 mW (R22) | 1.22 mW (R26) | 1.244 mW (R27) |
| leakage outside the SRAM macros | 1.2: at most 0.45 mW (`make power-report`) | 0.148 mW | 0.143 mW (R26) | 0.143 mW (R27) |
| power, workload at TT | reported, SRAM gates' saving apart | 42.5 mW: SRAM macros 22.6, clock network 5.9, registers 9.4, logic 4.7 (R23) | 43.2 mW, 1.69 mW of it leakage: SRAM macros 23.0, clock network 5.4, registers 9.8, logic 5.1 (R26); the SRAM gates' saving rests on the kit's per-edge charge and is not a goal (R22) | 43.29 mW (R27) |
| walker rate; primitive interval | 1 coarse entry per cycle per view; interval x lanes at most 24 | 1.000, 1.000; 24 cycles x 1 lane (R23) | 1.000, 1.000; 24 cycles x 1 lane (R26) | 1.000, 1.000; 24 cycles x 1 lane, limit off and on (R27) |
| hit latency, registered box to first step | at most 5 cycles | held | held: no change on the walk job, tag or data path (R25) | held: the ECO adds no stage on the walk job, tag or data path |
| insertion at the port registers, SS and FF | reported | 283.9, 169.4 ps (hand-off views) | 312.8, 186.7 ps (hand-off views) | 312.85, 186.71 ps (hand-off views; within 0.1 ps of 1.2) |
| port skew | gpu_clk 5% of the period | 21.2 ps at SS against 42.6 ps (R23) | 16.6 ps at SS against 40.0 ps (R26) | 16.5 ps at SS against 40.0 ps (R27) |
| clock pin slew | at most 60 ps at TT | 32.3 ps (R23) | 26.9 ps, 0 of 29,116 register clock pins over (R26) | 38.6 ps at the staging register's leaf, 0 of 29,150 pins over (R27) |
| hold buffers | no limit; each class repaired at its cause | 9,094 | 7,474, by class in runs/r25_layout_800.rst | 7,474: the ECO added none |
| SLVT share | at most 32% of cells | 5.7% routed | 6.2% routed (R25) | 6.2% routed (R27) |
| static IR drop | at most 3% per rail | VDD 0.77%, VSS 0.95% (R23) | VDD 0.78%, VSS 0.96% (R26) | VDD 0.78%, VSS 0.96% (R27) |
| router violations, overflow | none | 0 violations; 15 gcell edges a track over at global routing, open | 0 violations; 1 gcell edge a track over at global routing, open (below) | 0 violations; the same 1 gcell edge, open |
| DRC | no marker of a judged rule | 0 in 95 of the 475 windows; 82,162 markers in 15 unjudged rules (R23) | 0 in 95 of the 475 windows; 82,234 markers in 14 rules that the deck does not judge (R26) | 0 in 95 of the 475 windows; 82,286 markers in the 14 unjudged rules (R27) |
| size | about 80,000 placed cells | 86,087 synthesized; 103,913 routed (R23) | 87,316 synthesized; 103,231 routed with 7,474 hold buffers and 5,161 taps (R26) | 87,015 synthesized from the patched RTL; 103,380 routed, 149 cells added (goal at most 372) |
| outline | L in a 1.3:1 rectangle, notch 0.4 W x 0.45 H; die at most 45,756 um2 | 243.9 x 187.6 um, 45,756 um2 | unchanged | unchanged (frozen) |
| utilization over the L | 62% at RTL freeze | 61.9% routed | 61.5% routed (flow's report) | 61.6% routed (flow's report) |
| scan | 16 chains balanced within 10% | 1,818 to 1,824 flops | 1,818 to 1,824 flops, all shifting on the routed netlist; 526 clock gates take scan_en | 1,818 to 1,840 flops, all shifting on the ECO's routed netlist |
| equivalence | routed netlist equals the RTL | proved, scan held off (R23) | proved, scan held off (R26) | ECO netlist proved equal to the patched RTL (equiv, CI's proof); release 1.2's netlist to its own RTL |
| coverage | lines and branches 90% | 99.8%, 99.8% (R23) | 99.8%, 99.8% (R26) | 99.8%, 99.8% in the ECO configuration (R27) |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 (R23) | 30 of 30, 20 of 20, no survivor (R26) | 30 of 30, 20 of 20, no survivor in the ECO configuration (R27) |
| project faults | each caught by its check | 5 of 5 (R23) | 5 of 5 (R26) | the ECO's 2 of 2 (R27); release 1.2's five stay with its configuration |
| electrical | slew, capacitance, port buffers | 0 misses (R23) | 0 misses (R26) | 0 misses (R27) |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | built and checked by `make views` | built and checked by `make views` at 800 ps; setup and hold arcs equal flat timing within 0.01 ps at SS and FF (doc/model_timing.rst) | built and checked by `make eco-views` in build/eco/rate_limit/views; LEF equal to 1.2's byte for byte |

For the SRAM macros, the sign-off command adds the configured estimate (1.5
mW per 256x64 bank, 0.4 mW per 64x28 tag array, 13.6 mW in all) to the
power that the kit's fakeram Liberty gives each macro. That Liberty charges
1.345 pJ on every clock edge that reaches the macro, enabled or not, with
0.13 mW of leakage, and is the same for every fakeram size. Since release
1.1 each macro's clock is gated with its access enable, so the macros take
a clock edge in 11 to 23% of cycles; with compiled SRAMs, which stop their
own clock when not enabled, most of that saving would not appear. The
static drop is highest at view 1's first tag array.

## Status

Main is on the way to release 1.4, a new base layout at 800 ps. Release
1.3's rate limit is folded into rtl/, model/ and tb/ (its patches applied as
they stand), and release 1.3's ECO build has left main: release 1.3 builds
from its own commit 562a948 (`make eco-route`, `make eco-views` and the
rest there), release 1.2 from cee6e1d and release 1.1 from d9138a3.
Releases 1.2 and 1.3 were signed off under the lock of their time. The lock
now holds release 1.3's bench and model, so a sign-off run at their commits
today fails its lock check, and only that check.

The figures here are those of release 1.2 (commit cee6e1d) and release 1.3
(the ECO's layout of commit 4e977fd, run R27). Release 1.2's layout was
built by `make` from rtl/, flow/ and constraints/, which release 1.3 left
as they were; release 1.3's was built from it by the ECO script.

RTL freeze is declared again at commit 0387159 (doc/plan.rst, section
"Status"), after the input stage change of the 800 ps grade, whose reason
run R24 gives and whose review cases are I1 to I9 in doc/design_review.rst.
The outline is 243.9 x 187.6 um.

Closed:
- The specification, interface note and review table, the bit-exact
  reference model with its FP32 check, the RTL of every unit at one plane
  lane, and the locked testbench, whose runs pass in both simulators and
  measure the walker rate and the primitive interval (run R17).
- Constraints for the functional and shift modes, synthesis, the L-shaped
  floorplan with macro, pin and power-grid scripts, scan swap, stitching and
  reordering, placement, clock tree, routing on M2 to M7 with a scripted
  repair of the last router violations, the routed ECO, fill and the GDS,
  with no negative slack in the flow's own timing and no router violation.
- Hold repair at its causes (runs R15 and R25), with each stage's margin
  derived from the measured loss of the next estimate and the tree stage's
  unneeded buffers removed at global routing (doc/plan.rst, section
  "Hold margins").
- The walker loop report of every loop endpoint at SS and FF on the routed
  design, which fails on a negative slack or on any exception that reaches
  the loop, and is seen to fail on a planted one.
- The hand-off views and the integration notes for the chip team
  (doc/integration.rst).
- Releases 1.0 (commit ba63983, run R19), 1.0.1 (commit f3e75c0, run R20)
  and 1.1 (commit d9138a3, run R23), each signed off from a clean clone.
- The 1.25 GHz speed grade: release 1.1's layout timed at 800 ps by unit,
  with each group's worst path taken apart (`make period-report`, run
  R24); the input stage change and its review; the layout measures, each
  judged on the routed design or at global routing (run R25); and release
  1.2 signed off at 800 ps (run R26).
- The SRAM clock rule: every macro is clocked 30 to 66 ps before the
  registers that launch into it at SS and 15 to 44 ps before at FF (run
  R25), which closes release 1.1's open item on view 0's data banks.

- Release 1.3's rate limit: the interface and plan sections, the review
  of the change (E1 to E7, and R1 to R4 from a fresh review), the RTL,
  model and bench patches, the ECO script on release 1.2's routed
  database, its own sign-off configuration with the frozen table, and
  SIGNOFF PASS of that configuration on the ECO's layout (run R27).

Open:
- Release 1.3's locked bench has run on the patched RTL only, not on the
  ECO's routed netlist, and the patched bench measures no throughput with
  a limit on in a workload run (run R27).
- Release 1.3's walker loop has +18.0 ps at SS in the flow's extraction
  and +32.1 ps in sign-off, against release 1.2's +79.5 and +49.3 ps: the
  cap's two gate levels sit on the loop's worst stage (run R27).
- Global routing leaves 1 gcell edge a track over its adjusted capacity,
  beside the input stage, with free tracks under it, before and after the
  routed ECO. Detailed routing ends with no violation and sign-off's
  routing and DRC checks pass, but the project's CI gate counts the
  overflow, so signoff/pending lists both figures.
- Hold buffers: 7,474. Of the 2,990 functional endpoints that have them,
  2,917 meet hold at every corner without them in the routed extraction;
  they keep them under the stage margins or through the routed ECO's own
  padding of narrow endpoints (1,124 buffers), which only a negative
  margin turns off (run R25).
- The flow's timer reads the port budgets' reference about 22 ps later
  than OpenROAD's, which sign-off uses, so the flow repairs input port
  paths with that much to spare and output port paths with that much less
  (run R24). Sign-off judges both.
- The clock gate test sees an SRAM gate held open only in cycles in which
  the rate cache's own gate is open and the SRAM is not enabled.
- The plane unit's slot count rests at 0 when the unit is idle since
  release 1.1, so its cycle timing differs from release 1.0.1's;
  descriptors and fill requests still equal the model's in every bench
  run.
- The DRC deck reads a fifth of the die's windows in a run, 95 of 475, as
  the sign-off command documents, so no single run reads every window.
- Sign-off's `rtl` check of release 1.2 rests 20 of 89,501 compare points
  on 20,000 random cycles rather than a proof (run R26).
- The placed size is about 98,000 cells (103,231 with the taps) against the statement of work's
  estimate of 80,000 at the smallest lane count; doc/plan.rst, section
  "Status", gives the reason and the corrected planned size. The locked
  limit of 160,000 cells is a ceiling, which the synthesized netlist meets.
- The abstract carries no antenna figures for the pins. The models were
  compared with flat timing in the timer that wrote them, and the open
  timer reads some arcs apart from it. In shift mode the open timer passes
  no rising clock edge through the kit's clock gates with the test enable
  held at 1, so it leaves most registers and many output ports unclocked
  there (Magpie-TSU integration notes, section "What was not checked").

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It
runs the model's FP32 check, the clock gate test on the RTL, synthesis and
the layout flow through detailed routing and the routed ECO with the
project's checks (floorplan, scan chains, Vt mix, walker loop, scan shift
simulation, four-state check, placed and routed slack, router violations), `signoff run --early` on the placed DEF,
`signoff run --only lock,design,bench,coverage,mutants`, and the equivalence
proof of the routed netlist against the RTL. A miss that signoff/pending
does not list fails it, and so does a gcell edge over capacity after global
routing or the routed ECO, unless signoff/pending lists it. Release 1.3's
ECO steps left CI with the fold of the rate limit into rtl/. On a clean
clone, CI took 23 minutes with the ECO steps (release 1.3) and 10 minutes
before them.

`make signoff` rebuilds the level to GDS, builds the hand-off views and
the walker loop report, runs the project's checks on the routed layout,
the whole `signoff run` and then the idle power check and the power report
with its leakage bound. It runs outside CI.
`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv when a
release moves the figures on purpose. Other targets: `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make gds`, `make picture`,
`make picture-route`, `make checks`, `make checks-route`, `make scan-sim`,
`make xcheck`, `make xcheck-rtl` (the four-state check on the RTL alone),
`make report-paths`, `make report-clocks`, `make report-hold` (hold buffers
by class on the routed design), `make views` (the hand-off views in
`build/views/`, checked, and the generated doc/pins.rst and
doc/port_timing.rst), `make walker-report` (runs/walker_loop.rpt), `make idle-power` (the
idle power of the routed design, from sign-off's parasitics),
`make report-arrivals` (each SRAM's clock against its registers, and the
port registers' insertion), `make period-report` (every endpoint within 30 ps
of a setup miss at the constraints' period, by unit, with each group's worst
path taken apart), `make power-report` (the sign-off run's power by unit and
kind, with the leakage bound). Results
go under `build/`.

Needed on the machine: the sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools listed in tools/README.rst (which
also says which tool runs each step), OpenROAD with its timer `sta`, Verilator,
KLayout, ImageMagick and Python 3, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`. The Makefile
sets the platform path once, from `FLOW_HOME` where that is set and from
the installed `/opt/orfs/flow` otherwise, and passes it to every script.

## How an ECO is built here

Release 1.3 was a functional ECO on release 1.2's routed database, built
from commit 562a948: its RTL, model and bench changes were patches applied
to a copy under build/, and a layout script made plain netlist edits by
name (new registers under the names that synthesis gives them, clocked from
a neighbour's leaf and stitched into its chain), legalised only the new
cells with every start cell locked, routed the changed nets incrementally
and repaired hold on the touched nets only; its own sign-off configuration
proved the ECO's netlist against the patched RTL and held the frozen items
to the released layout. The edit, legalisation and incremental routing
procedures are kept in flow/eco_lib.tcl for a later ECO on release 1.4's
base; the rate limit's own patches, script and configuration left main with
the fold.

## Documents

- doc/plan.rst: the specification, with the pipeline, the arithmetic, the
  cache, the walk order, the floorplan, clocking, resets and modes.
- doc/interface.rst: ports, field layouts, registers and ordering outcomes.
- doc/design_review.rst: the review table.
- doc/integration.rst: notes for the chip team, with the generated pin
  table (doc/pins.rst) and port timing table (doc/port_timing.rst).
- runs/walker_loop.rpt: the walker loop report of release 1.2's layout,
  and runs/walker_loop_rate_limit.rpt that of release 1.3's, generated
  (by `make eco-walker-report` at commit 562a948).
- runs/runs.rst: the table of runs, and a record of each run that decided
  something; runs/r22_power_analysis.txt and runs/r26_power_analysis.txt
  are the generated power analyses of release 1.1's and release 1.2's
  layouts.
