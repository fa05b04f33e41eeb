# Magpie-TSU

Magpie-TSU is the stereo variable-rate triangle setup unit of a headset GPU,
built as one hard macro on ASAP7 at 1.25 GHz (releases 1.2 to 1.4; release
1.1 is the 1.175 GHz hand-off). Release 1.4 is a new base layout whose RTL
carries release 1.3's rate limit for each view, with spare cells for
metal-only fixes. It takes one stereo primitive
per transfer, computes each view's exact edge equations and its FP32
barycentric, depth and 1/w planes, walks each view's shading-rate map under
the primitive's bounding box through a 2-way rate cache, and sends one
664-bit descriptor per run of equal-rate coarse entries to that view's
rasterizer. The block is L-shaped, leaving the upper-right corner to the
rasterizer's macro, and holds 12 SRAM macros.

![routed layout](doc/images/magpie_tsu_routed.png)

The picture is release 1.4's routed layout, the DEF that run R29's clean
clone of commit 9feecc7 rebuilt byte for byte: view 1's tile banks along the top edge, view 0's
along the bottom of the right arm, the notch at the upper right.
doc/images/magpie_tsu_spares.png rings the 162 groups of spare cells on the
same layout (`make picture-spares`), and doc/images/magpie_tsu_rate_limit.png
shows release 1.3's ECO layout with its 149 new cells ringed.

## Releases

Each release is a commit of the main branch. From a clean clone of that
commit with an empty build folder, `make signoff` builds the layout, the
hand-off views and the walker loop report, runs the project's checks and
ends with the whole sign-off. The hand-off views are the GDS, the LEF
abstract, Liberty models at SS and FF, the final netlist, its SPEF and the
constraints of both modes, listed with what each is built from in
doc/integration.rst, section "Hand-off views". Releases 1.1, 1.2 and 1.3
build from their own commits (1.3's ECO with `make eco-route` and the rest
of its targets there). Releases 1.2 and 1.3 were signed off under the lock
of their time; the lock now holds release 1.3's bench and model, so a
sign-off run at their commits today fails its lock check, and only that.

| release | commit | what changed | sign-off runs |
|---|---|---|---|
| 1.0 | ba63983 | first hand-off to chip integration: RTL at one plane lane, reference model and testbench, constraints of both modes, the layout scripts, sign-off configuration, documents and run records | `make signoff` and `signoff run --release`, both SIGNOFF PASS (R19) |
| 1.0.1 | f3e75c0 | hand-off views that a chip team reads alone: plain SDC of both modes resolved on the layout and read by the timer with nothing of the flow; LEF clock pins, symmetry and origin; Liberty area of the L; the models compared with flat timing (doc/model_timing.rst); sign-off's notes in the integration notes; the kit's platform path set once. Layout unchanged: the routed DEF equals 1.0's byte for byte | `make signoff`, SIGNOFF PASS (R20) |
| 1.1 | d9138a3 | power recovery with the function, clock, ports and outline of 1.0.1: a clock gate at the root of every unit, one on each SRAM's clock opened by its access enable, register gates of up to 64 registers, the 704-bit port register loaded only with a valid primitive, and an idle plane unit taking a job at once (its slot count rests at 0); the rows under the notch end one row lower, so that every rail there reaches the straps. The gpu_clk insertion at the port registers moves by +35.7 ps at SS and +21.3 ps at FF (283.9 and 169.4 ps): a parent must balance its tree to release 1.1's models and repeat its flat timing (doc/integration.rst, section "Clocks") | `make signoff` and `signoff run --release`, both SIGNOFF PASS (R23) |
| 1.2 | cee6e1d | the 1.25 GHz speed grade: `gpu_clk` at 800 ps with the function, ports, outline, modes, corners and power saving of 1.1. The input stage's primitive port registers take the free clock and its unit gate a registered enable; the layout keeps the DC clock gates out, repairs hold with the margins of 10 and 5.5 ps and removes the tree stage's hold buffers that global routing does not need, and hangs the SRAM gates behind a buffer of their own. The port registers' insertion moves by +28.9 ps at SS and +17.3 ps at FF (312.8 and 186.7 ps): a parent must balance again to 1.2's models (doc/integration.rst, section "Clocks"). Release 1.1 stays the 1.175 GHz hand-off and builds from its own commit | `make signoff` (recording, then comparing the record) and `signoff run --release`, all SIGNOFF PASS (R26) |
| 1.3 | 562a948 | a rate limit for each view in CONTROL (LIMIT_ENABLE0/1, LIMIT_RATE0/1), capping each axis of every run's combined rate, made as a functional ECO on release 1.2's routed database (base cee6e1d): 149 cells added, none moved, removed or resized; ports, pins, pin order, outline and the LEF abstract unchanged. The parent keeps its floorplan and takes the GDS, netlist, Liberty, SPEF and SDC again (doc/integration.rst, section "Release 1.3"). Software writes CONTROL's unlisted bits as 0 | `make signoff SIGNOFF_FLAGS=--release` from a clean clone, SIGNOFF PASS in both configurations (release bars, record compared), idle power and leakage checks passed (R27). R27 measured no workload run with a limit on |
| 1.4 | ba05a7d (layout of 9feecc7; sign-off at feaec85, same build inputs) | a new base layout at 800 ps: release 1.3's rate limit folded into rtl/ (RTL freeze declared again), 162 groups of spare cells (2,430 cells, 324 of them scan flops) for metal-only fixes, and hold buffers only where the routed design needs them (3,204 routed hold buffers against release 1.2's 7,474). Outline, ports, pins, pin order and the LEF abstract are release 1.2's; two buffers at the clock root keep the port registers' insertion at release 1.2's. The parent keeps its floorplan and takes the other views again (doc/integration.rst, section "Release 1.4") | `make signoff SIGNOFF_FLAGS=--record` from a clean clone (record renewed; its faults check failed on a full disk), then `signoff run --release` SIGNOFF PASS, 29 checks (R29). `make signoff` without flags was not run again after the record |

## Targets and results

The design is signed off at 800 ps. Release 1.4's figures are those of
run R29: a clean clone of commit 9feecc7 with an empty build folder, fast-
forwarded before sign-off to 39c189e, which adds only the spare netlist to
`make signoff`'s prerequisites, rebuilt the routed DEF byte for byte equal
to the trial build of run R28. `make signoff SIGNOFF_FLAGS=--record` renewed
runs/signoff.csv; its sign-off passed 27 checks and failed only the faults
check, whose fault runs could not copy the project to a full disk (four)
or looked for a message that the spare check no longer prints (one).
`signoff run --release` then ended SIGNOFF PASS in the same clone at feaec85, which changes the record and that fault's message only: 29 checks passed, faults 7 of 7, record 21 of 21; the lock check was not applicable in the clone and passes on main (run R29). Release 1.2's figures are those of run R26 and release 1.3's
of run R27. Every figure that involves the SRAM macros rests on their
typical-only timing with a 10% derate, and their power on the kit's
fakeram models plus the specification's estimate, so it is an estimate.

| target | specification | release 1.2 (R26) | release 1.3 (ECO, R27) | release 1.4 (R29) |
|---|---|---|---|---|
| full sign-off verdict | SIGNOFF PASS at every locked limit, release bars | `make signoff` SIGNOFF PASS, 30 checks passed with the record (21 of 21) and the five faults, none open, idle power and leakage checks passed; `signoff run --release` SIGNOFF PASS, 30 checks (R26, cee6e1d) | clean clone at 562a948: `make signoff` with `--release`, SIGNOFF PASS, 31 checks, record 21 of 21, faults 2 of 2 (R27) | `make signoff SIGNOFF_FLAGS=--record` renewed the record, 27 checks passed, faults failed on a full disk and one stale message (fixed); idle power and leakage checks passed; `signoff run --release` SIGNOFF PASS, 29 checks, faults 7 of 7, record 21 of 21 (R29, clean clone) |
| gpu_clk period | 800 ps in the 1.25 GHz grade (`target_ns` 0.800) | 800 ps, held by sign-off's sdc check | 800 ps | 800 ps |
| setup at SS, functional and shift | no negative slack | +49.3 ps, +594.4 ps. Worst path inside view 1's edge setup | +32.1 ps, +563.3 ps. Worst path in view 1's walker cap | +31.4 ps, +586.2 ps |
| hold at SS, TT and FF | no negative slack | +28.1, +15.8, +9.4 ps, both modes | +23.3, +13.0, +6.1 ps, both modes | +9.0, +4.9, +1.7 ps, both modes |
| walker loop, every endpoint | closes in one gpu_clk cycle with no exception | setup +79.5 ps at SS, hold +16.2 ps at FF, no exception (flow's extraction) | setup +18.0 ps at SS, hold +13.6 ps at FF, no exception (runs/walker_loop_rate_limit.rpt) | setup +62.8 ps at SS, hold +14.6 ps at FF, no exception (runs/walker_loop.rpt, flow's extraction) |
| hold buffers, routed | at most 7,474 - N, N counted on release 1.2 at 3.5 ps (4,149), so at most 3,325 | 7,474, by class in runs/r25_layout_800.rst | 7,474: the ECO added none | 3,204: input ports 1,597, scan hops 640 and 22 into or out of spares, ahead of a gate 362, SRAM inputs 279, functional data 276, mixed 28; 1 of them not needed at 3.5 ps (`make report-hold`, R28) |
| spare cells | the plan's count, mix and spacing; at most 0.1 mW of idle power | none | none | 162 groups of 15 LVT cells, 2,430 cells (2.4% of the placed cells, 1.7% of the cell area), every kind within 12.1 um of every row point (AO22 12.03 um the farthest); idle cost 0.0024 mW, workload 0.082 mW (power report row) |
| power outside the SRAM macros, workload at TT | at most 22.5 mW (goal `logic_power_mw`) | 20.28 mW | 20.33 mW | 20.26 mW, goal passed |
| idle power outside the SRAM macros | at most 1.5 mW (`make idle-power`) | 1.22 mW | 1.244 mW | 1.169 mW |
| leakage outside the SRAM macros | at most 0.45 mW (`make power-report`) | 0.143 mW | 0.143 mW | 0.143 mW |
| power, workload at TT | reported | 43.2 mW, 1.69 mW of it leakage | 43.29 mW | 43.24 mW, 1.69 mW of it leakage |
| walker rate; primitive interval | 1 coarse entry per cycle per view; interval x lanes at most 24 | 1.000, 1.000; 24 cycles x 1 lane | 1.000, 1.000; 24 cycles x 1 lane, measured with the limit off; the limit run checks function, not throughput | 1.000, 1.000; 24 cycles x 1 lane |
| insertion at the port registers, SS and FF | within 5 ps of release 1.2's; the port timing table covers the change | 312.8, 186.7 ps (hand-off views) | 312.85, 186.71 ps | 317.3, 186.7 ps (+4.5 and 0.0 ps against 1.2). `cfg_clk` 122.5, 76.2 ps (+19.0, +12.8 ps), which the register port's write data hold slack (9.1 ps at FF) does not cover: open (below) |
| port skew | gpu_clk 5% of the period | 16.6 ps at SS against 40.0 ps | 16.5 ps | 16.1 ps at SS against 40.0 ps |
| clock pin slew | at most 60 ps at TT | 26.9 ps | 38.6 ps | 27.5 ps |
| SLVT share | at most 32% of cells | 6.2% routed | 6.2% routed | 5.6% routed |
| static IR drop | at most 3% per rail | VDD 0.78%, VSS 0.96% | VDD 0.78%, VSS 0.96% | VDD 0.75%, VSS 0.92% |
| router violations, overflow | none, or listed | 0 violations; 1 gcell edge a track over at global routing, listed | 0 violations; the same edge, listed | 0 violations; 10 gcell edges a track over at global routing, listed |
| DRC | no marker of a judged rule | 0 in 95 of the 475 windows | 0 in 95 of the 475 windows | 0 in 95 of the 475 windows; 82,755 markers in rules that the deck does not judge |
| size | about 80,000 placed cells | 87,316 synthesized; 103,231 routed with 7,474 hold buffers and 5,161 taps | 87,015 synthesized; 103,380 routed | 87,027 synthesized, 89,445 with the spares; 101,494 routed with 3,204 hold buffers, 2,430 spare cells and 5,161 taps |
| outline, pins, pin order, LEF abstract | release 1.2's | 243.9 x 187.6 um, 45,756 um2 | unchanged; LEF equal to 1.2's | 243.9 x 187.6 um; pins and pin order unchanged; LEF abstract equal to release 1.2's byte for byte |
| utilization over the L | reported, spares apart | 61.5% routed | 61.6% routed | 61.7% routed, 61.0% without the spares (floorplan check) |
| scan | 16 chains balanced within 10%, shift simulation passes | 1,818 to 1,824 flops | 1,818 to 1,840 flops | 16 chains of 1,840 to 1,844 flops with the 324 spare flops, all shifting on the routed netlist |
| equivalence | routed netlist equals the RTL | proved, scan held off | ECO netlist proved equal to the patched RTL | proved by sign-off's equiv against the synthesized netlist with the spares, scan held off, and by CI's proof against the RTL; sign-off's rtl check rests 269 of 89,889 points on random cycles |
| coverage; mutants | lines and branches 90%; 85% of 30, 70% of 20 in control | 99.8%, 99.8%; 30 of 30, 20 of 20 | the same in the ECO configuration | 99.8%, 99.8%; every mutant killed in both sets |
| project faults | each caught by its check | 5 of 5 | the ECO's 2 of 2 | 7 of 7 (with the new limit_axis_swap and spare_group_removed) |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | built and checked by `make views` | built and checked by `make eco-views` | built and checked by `make views`; the models checked against flat timing |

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

The figures here are those of release 1.4, run R29: the layout of commit
9feecc7 built in a clean clone with an empty build folder. The release
commit ba05a7d has the same layout inputs as 9feecc7; the commits between
add the spare netlist to make signoff's prerequisites, the renewed record,
a fault's message and documents.

RTL freeze is declared again at commit 8e18e97 (doc/plan.rst, section
"Status"), where release 1.3's rate limit entered the RTL of record. The
outline is 243.9 x 187.6 um.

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
- Releases 1.0 (run R19), 1.0.1 (R20), 1.1 (R23), 1.2 (R26) and 1.3 (R27),
  each signed off from a clean clone.
- Release 1.4's fold of the rate limit into rtl/, model/ and tb/, with the
  lock passing on main and the new RTL fault caught by the bench.
- Spare cells (doc/plan.rst, section "Spare cells"): the mix, Vt, spacing,
  count and cost derived by scripts/spare_bounds.py, placed by the
  floorplan script, held to the plan by the floorplan check in CI, with a
  row of their own in the power report, and proved in sign-off's
  equivalence check against the synthesized netlist with the same spares.
- Hold buffers repaired at their causes (doc/plan.rst, section "Hold
  margins"; runs R28 and R29): release 1.2's buffers counted by class and
  need, no padding of endpoints that meet a margin, the routed removal in
  both modes, the scan order, and the input ports repaired at FF alone.
- The design review of release 1.4 (B1 to B10 and C1 to C7 in
  doc/design_review.rst).

Open:
- No metal-only fix has been made on the spares. Their reach and timing
  rest on scripts/spare_bounds.py's model, whose control path slack
  percentiles were read once on release 1.3's layout.
- Global routing leaves 10 gcell edges a track over their adjusted capacity,
  most of them above the fill port pins on the bottom edge, with free
  tracks under them (also on a trial without spares). Detailed routing ends
  with no violation and sign-off's routing and DRC checks pass; the CI gate
  counts the overflow, so signoff/pending lists it.
- `cfg_clk`'s insertion at the register port's registers rose by 19.0 ps at
  SS and 12.8 ps at FF against release 1.2. The register port's write data
  keeps 9.1 ps of hold at FF, less than that change, so a parent that keeps
  release 1.2's `cfg_clk` balance would miss hold there by about 3.7 ps; the
  parent must balance `cfg_clk` to release 1.4's models (doc/integration.rst,
  section "Release 1.4"). The target on insertion covers `gpu_clk`, which
  moved by +4.5 and 0.0 ps. signoff/pending lists it.
- The walker loop keeps +62.8 ps at SS in the flow's extraction; a fix on the
  loop must add no gate level and load no loop net (doc/plan.rst, section
  "Spare cells").
- No workload run measures throughput with a rate limit on; the limit run
  checks function only (run R27).
- The flow's timer reads the port budgets' reference about 22 ps later
  than OpenROAD's for setup (run R24), and with two corners loaded picks a
  later reference at FF; the input ports are therefore repaired in a
  session of FF alone, and sign-off judges every port.
- The DRC deck reads a fifth of the die's windows in a run, 95 of 475, as
  the sign-off command documents, so no single run reads every window.
- Sign-off's `rtl` check rests 269 of 89,889 compare points on 20,000 random
  cycles rather than a proof (run R29).
- The placed size is about 101,500 cells with the taps and spares, against
  the statement of work's estimate of 80,000 at the smallest lane count;
  doc/plan.rst, section "Status", gives the reason. The locked limit of
  160,000 cells is a ceiling, which the synthesized netlist meets.
- The abstract carries no antenna figures for the pins. The models were
  compared with flat timing in the timer that wrote them. In shift mode
  the open timer passes no rising clock edge through the kit's clock gates
  with the test enable held at 1 (Magpie-TSU integration notes, section
  "What was not checked").
- The plane unit's slot count rests at 0 when the unit is idle since
  release 1.1; descriptors and fill requests still equal the model's.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It
runs the model's FP32 check, the clock gate test on the RTL, synthesis and
the layout flow through detailed routing and the routed ECO with the
project's checks (floorplan with the spare cells, scan chains, Vt mix,
walker loop, scan shift simulation, four-state check, placed and routed
slack, router violations), `signoff run --early` on the placed DEF,
`signoff run --only lock,design,bench,coverage,mutants`, and the equivalence
proof of the routed netlist against the RTL. A miss that signoff/pending
does not list fails it, and so does a gcell edge over capacity after global
routing or the routed ECO, unless signoff/pending lists it. Release 1.3's
ECO steps left CI with the fold of the rate limit into rtl/. On a clean
clone it took 14.3 minutes on this machine at 9feecc7, beside a sign-off
run, and 11.6 minutes at 204a52b.

`make signoff` rebuilds the level to GDS, builds the hand-off views and
the walker loop report, runs the project's checks on the routed layout,
the whole `signoff run` and then the idle power check and the power report
with its leakage bound. It runs outside CI.
`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv when a
release moves the figures on purpose. Other targets: `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make gds`, `make picture`,
`make picture-route`, `make picture-spares`, `make checks`, `make checks-route`, `make scan-sim`,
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
- runs/walker_loop.rpt: the walker loop report of release 1.4's layout,
  generated by `make walker-report`; runs/walker_loop_rate_limit.rpt is
  release 1.3's (generated by `make eco-walker-report` at commit 562a948).
- runs/runs.rst: the table of runs, and a record of each run that decided
  something; runs/r22_power_analysis.txt, runs/r26_power_analysis.txt and
  runs/r29_power_analysis.txt are the generated power analyses of release
  1.1's, 1.2's and 1.4's layouts.
