# Magpie-TSU

Magpie-TSU is the stereo variable-rate triangle setup unit of a headset GPU,
built as one hard macro on ASAP7 at 1.25 GHz (releases 1.2 to 1.5; release
1.1 is the 1.175 GHz hand-off). Release 1.5 mends release 1.4's counter
copies after a `gpu_rst_n` reset and its job queue at three and four plane
lanes, on a new layout with spare cells for metal-only fixes. It takes one stereo primitive
per transfer, computes each view's exact edge equations and its FP32
barycentric, depth and 1/w planes, walks each view's shading-rate map under
the primitive's bounding box through a 2-way rate cache, and sends one
664-bit descriptor per run of equal-rate coarse entries to that view's
rasterizer. The block is L-shaped, leaving the upper-right corner to the
rasterizer's macro, and holds 12 SRAM macros.

![routed layout](doc/images/magpie_tsu_routed.png)

The picture is release 1.5's routed layout, the DEF that run R30's clean
clone of commit 1f4ef89 rebuilt byte for byte: view 1's tile banks along the top edge, view 0's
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
doc/integration.rst, section "Hand-off views". Releases 1.1 to 1.4 build
from their own commits (1.3's ECO with `make eco-route` and the rest of its
targets there). Releases 1.2 and 1.3 were signed off under the lock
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
| 1.5 | 6f7cf34 (layout and sign-off inputs of 1f4ef89; record renewed at 97d26a9) | release 1.4's mends: the cache's job queue at three and four plane lanes (unchanged at one lane, as laid out) and the register side's counter copies after a `gpu_rst_n` reset; the Vt check's status and the input port sessions in the flow. A new layout from a new synthesis: one buffer at `gpu_clk`'s root keeps the port registers' insertion within 1.2 ps of release 1.2's, `cfg_clk`'s is back within 3 ps of 1.2's, and the input ports are repaired to 10 ps for the hand-off models (3,028 routed hold buffers). Outline, ports, pins, pin order, spare groups and the LEF abstract are release 1.4's. The parent keeps its floorplan and takes the other views again (doc/integration.rst, section "Release 1.5") | `make signoff SIGNOFF_FLAGS=--release` from a clean clone: 28 checks passed, the record failed on the routed wire length alone and was renewed for that figure; then `signoff run --release` SIGNOFF PASS, 29 checks, faults 7 of 7, record 21 of 21 (R30) |

## Targets and results

The design is signed off at 800 ps. Release 1.5's figures are those of
run R30: a clean clone of commit 1f4ef89 with an empty build folder rebuilt
the routed DEF byte for byte equal to the working build. `make signoff
SIGNOFF_FLAGS=--release` passed every check but the record, which failed on
the routed wire length alone (781,148 um against release 1.4's 761,051 um,
outside the record's 2%). The new layout moves that figure on purpose, so
`signoff run --record --only routing` renewed it, and `signoff run
--release` at 97d26a9, which changes only the record and documents,
ended SIGNOFF PASS at the release bars: 29 checks passed, faults 7 of 7,
record 21 of 21; the lock check was not applicable in the clone and passes
on main (run R30). Release 1.4's figures are those of run R29 and release
1.2's and 1.3's those of runs R26 and R27. Every figure that involves the SRAM macros rests on their
typical-only timing with a 10% derate, and their power on the kit's
fakeram models plus the specification's estimate, so it is an estimate.

| target | specification | release 1.4 (R29) | release 1.5 (R30) |
|---|---|---|---|
| full sign-off verdict | SIGNOFF PASS at every locked limit, release bars | `make signoff SIGNOFF_FLAGS=--record` renewed the record, 27 checks passed, faults failed on a full disk and one stale message (fixed); idle power and leakage checks passed; `signoff run --release` SIGNOFF PASS, 29 checks, faults 7 of 7, record 21 of 21 (R29, clean clone) | `make signoff SIGNOFF_FLAGS=--release` from a clean clone of 1f4ef89: 28 checks passed and the record failed on the routed wire length alone (+2.6%, outside 2%), faults 7 of 7; idle power and leakage checks passed. The wire length renewed by `signoff run --record --only routing`; then `signoff run --release` at 97d26a9 SIGNOFF PASS, 29 checks, faults 7 of 7, record 21 of 21 (R30) |
| gpu_clk period | 800 ps in the 1.25 GHz grade (`target_ns` 0.800) | 800 ps | 800 ps, held by sign-off's sdc check |
| setup at SS, functional and shift | no negative slack | +31.4 ps, +586.2 ps | +29.9 ps, +592.0 ps. Worst path `prim_valid` into a clock gate's enable |
| hold at SS, TT and FF | no negative slack | +9.0, +4.9, +1.7 ps, both modes | +8.7, +6.0, +1.5 ps, both modes |
| walker loop, every endpoint | closes in one gpu_clk cycle with no exception | setup +62.8 ps at SS, hold +14.6 ps at FF, no exception | setup +60.9 ps at SS, hold +12.4 ps at FF over 770 endpoints, no exception (runs/walker_loop.rpt, flow's extraction) |
| hold buffers, routed | at most 7,474 - N, N counted on release 1.2 at 3.5 ps (4,149), so at most 3,325 | 3,204 | 3,028: input ports 1,572, scan hops 666 and 27 into or out of spares, ahead of a gate 242, SRAM inputs 247, functional data 244, mixed 29, lockup latch 1; 120 of them not needed at 3.5 ps, 81 of those on input port paths, which are repaired to 10 ps (`make report-hold`) |
| spare cells | the plan's count, mix and spacing; at most 0.1 mW of idle power | 162 groups of 15 LVT cells, 2,430 cells, every kind within 12.1 um of every row point | the same 162 groups, 2,430 cells (2.4% of the placed cells, 1.7% of the cell area), every kind within 12.1 um of every row point (AO22 12.03 um the farthest); idle cost 0.0024 mW, workload 0.079 mW (power report row) |
| power outside the SRAM macros, workload at TT | at most 22.5 mW (goal `logic_power_mw`) | 20.26 mW | 20.49 mW, goal passed |
| idle power outside the SRAM macros | at most 1.5 mW (`make idle-power`) | 1.169 mW | 1.119 mW |
| leakage outside the SRAM macros | at most 0.45 mW (`make power-report`) | 0.143 mW | 0.149 mW |
| power, workload at TT | reported | 43.24 mW, 1.69 mW of it leakage | 43.48 mW, 1.70 mW of it leakage |
| walker rate; primitive interval | 1 coarse entry per cycle per view; interval x lanes at most 24 | 1.000, 1.000; 24 cycles x 1 lane | 1.000, 1.000; 24 cycles x 1 lane (locked bench); at 3 and 4 lanes every shape of the lane rate test takes exactly max(24/lanes, entries) cycles (`make lane-rate`) |
| insertion at the port registers, SS and FF | within 5 ps of release 1.2's (312.8, 186.7 ps); the port timing table covers the change | 317.3, 186.7 ps; `cfg_clk` +19.0, +12.8 ps, not covered | 314.0, 187.7 ps (+1.2, +1.0 ps against 1.2); `cfg_clk` 100.6, 62.6 ps (-2.9, -0.8 ps); every input group's hold in the port timing table at least the change (least `prim_data`'s 2.4 ps) |
| port skew | gpu_clk 5% of the period | 16.1 ps at SS against 40.0 ps | 15.5 ps at SS against 40.0 ps |
| clock pin slew | at most 60 ps at TT | 27.5 ps | 30.9 ps |
| SLVT share | at most 32% of cells | 5.6% routed | 6.7% routed |
| static IR drop | at most 3% per rail | VDD 0.75%, VSS 0.92% | VDD 0.78%, VSS 0.95% |
| router violations, overflow | none, or listed | 0 violations; 10 gcell edges a track over, listed | 0 violations; 10 gcell edges a track over at global routing, listed |
| DRC | no marker of a judged rule | 0 in 95 of the 475 windows | 0 in 95 of the 475 windows; 84,821 markers in 15 rules that the deck does not judge |
| size | about 80,000 placed cells | 87,027 synthesized, 89,445 with the spares; 101,494 routed | 87,407 synthesized, 89,837 with the spares; 100,704 routed with 3,028 hold buffers, 2,430 spare cells and 5,161 taps |
| outline, pins, pin order, LEF abstract | release 1.2's | LEF abstract equal to release 1.2's byte for byte | 243.9 x 187.6 um; LEF abstract equal to release 1.4's byte for byte |
| utilization over the L | reported, spares apart | 61.7% routed, 61.0% without the spares | 61.5% routed, 60.8% without the spares (floorplan check) |
| scan | 16 chains balanced within 10%, shift simulation passes | 16 chains of 1,840 to 1,844 flops | 16 chains of 1,840 to 1,845 flops with the 324 spare flops, all shifting on the routed netlist |
| equivalence | routed netlist equals the RTL | proved (sign-off's equiv and CI's proof) | proved by sign-off's equiv against the synthesized netlist with the spares, scan held off, and by CI's proof against the RTL; sign-off's rtl check rests 277 of 89,898 points on random cycles |
| coverage; mutants | lines and branches 90%; 85% of 30, 70% of 20 in control | 99.8%, 99.8%; every mutant killed in both sets | 99.8%, 99.8%; 30 of 30 and 20 of 20 caught |
| project faults | each caught by its check | 7 of 7 | 7 of 7 |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | built and checked by `make views` | built and checked by `make views`; the models checked against flat timing |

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

The figures here are those of release 1.5, run R30: the layout of commit
1f4ef89 built in a clean clone with an empty build folder, equal byte for
byte to the working build and to trial 2 of the run. The release commit is
6f7cf34; the commits between 1f4ef89 and it change only the record's wire
length, generated views and reports, the README, run records and documents. The commits after 6f7cf34 change documents alone: the interface note gives
the register port's acknowledge edges in the first cycles after each reset
(run R31, read on release 1.5's RTL).

RTL freeze is declared again at commit 8e18e97 (doc/plan.rst, section
"Status"), where release 1.3's rate limit entered the RTL of record; release
1.5's RTL changes are the mends of run R30. The outline is 243.9 x 187.6 um.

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
- Releases 1.0 (run R19), 1.0.1 (R20), 1.1 (R23), 1.2 (R26), 1.3 (R27)
  and 1.4 (R29), each signed off from a clean clone.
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
- Release 1.5's mends (run R30): the cache's job queue holds a walk job for
  every primitive that the plane unit keeps in flight, so three and four
  plane lanes keep their rate (`make lane-rate`); the counter copies read 0
  while the pipeline waits after a `gpu_rst_n` reset and then follow the
  restarted counters (the four-state check and `make counter-reset`); the
  Vt check fails its target, which CI sees on an all-SLVT layout
  (`make check-vt-fault`); the input port sessions pick sign-off's
  reference register and run in both modes; the routed floorplan check
  tells an SRAM gate by the macro it drives; `cfg_clk`'s insertion is back
  within 3 ps of release 1.2's.

Open:
- No metal-only fix has been made on the spares. Their reach and timing
  rest on scripts/spare_bounds.py's model, whose control path slack
  percentiles were read once on release 1.3's layout.
- Global routing leaves 10 gcell edges a track over their adjusted capacity,
  above the fill port pins on the bottom edge and at x 101.5 um, y 91 to
  93 um, with free tracks under them. Detailed routing ends with no
  violation and sign-off's routing and DRC checks pass; the CI gate counts
  the overflow, so signoff/pending lists it.
- The walker loop keeps +60.9 ps at SS; a fix on the loop must add no
  gate level and load no loop net (doc/plan.rst, section "Spare cells").
- No workload run measures throughput with a rate limit on; the limit run
  checks function only (run R27).
- The flow's timer reads the port budgets' reference about 22 ps later
  than OpenROAD's for setup (run R24). With two corners loaded, or with the
  constraints read before the parasitics, the reference register differs
  from sign-off's, so the input ports are repaired in sessions of FF alone
  that read the parasitics first, and sign-off judges every port.
- The hand-off models read an input port's hold about 6 ps worse than flat
  timing; the input ports are repaired to 10 ps for that, which leaves 120
  hold buffers that flat timing at 3.5 ps would not need (81 on input port
  paths).
- The DRC deck reads a fifth of the die's windows in a run, 95 of 475, as
  the sign-off command documents, so no single run reads every window.
- Sign-off's `rtl` check rests 277 of 89,898 compare points on 20,000 random
  cycles rather than a proof (run R30).
- The register port's counter copies follow a `gpu_rst_n` reset only for a
  pulse of at least four `cfg_clk` cycles (Magpie-TSU interface, section
  "Register port"); shorter pulses are not covered by a test.
- The lane rate test measures primitives of up to 16 entries with a warm
  cache and both outputs open; no configuration at three or four lanes is
  laid out.
- The placed size is about 100,700 cells with the taps and spares, against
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
runs the model's FP32 check, the clock gate test on the RTL, the counter
reset bench and the lane rate test on the RTL, synthesis and the layout
flow through detailed routing, the routed ECO and the input port sessions,
with the project's checks (floorplan with the spare cells, scan chains, Vt
mix and its all-SLVT fault, walker loop, scan shift simulation, four-state
check, placed and routed slack, router violations), `signoff run --early`
on the placed DEF, `signoff run --only lock,design,bench,coverage,mutants`,
and the equivalence proof of the routed netlist against the RTL. A miss
that signoff/pending does not list fails it, and so does a gcell edge over
capacity after global routing or the routed ECO, unless signoff/pending
lists it. Recipes run in bash with pipefail, so a check piped into `tee` or
`grep` fails its target. On a clean clone CI took 20.1 minutes on this
machine at 29d426e and 18.9 minutes at 97d26a9, each beside a sign-off
run.

`make signoff` rebuilds the level to GDS, builds the hand-off views and
the walker loop report, runs the project's checks on the routed layout,
the whole `signoff run` and then the idle power check and the power report
with its leakage bound. It runs outside CI.
`make signoff SIGNOFF_FLAGS=--record` renews runs/signoff.csv when a
release moves the figures on purpose. Other targets: `make synth`, `make floorplan`,
`make place`, `make cts`, `make route`, `make gds`, `make picture`,
`make picture-route`, `make picture-spares`, `make checks`, `make checks-route`, `make scan-sim`,
`make xcheck`, `make xcheck-rtl` (the four-state check on the RTL alone),
`make counter-reset` (the counter copies after `gpu_rst_n` pulses in traffic),
`make lane-rate` (the primitive rate at three and four plane lanes;
`LANE_RATE_LANES="1 2"` for the others), `make check-vt-fault`,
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
procedures are kept in flow/eco_lib.tcl for a later ECO; the rate limit's
own patches, script and configuration left main with the fold. Release 1.5
is a new layout, not an ECO, and needed no ECO or metal-change script.

## Documents

- doc/plan.rst: the specification, with the pipeline, the arithmetic, the
  cache, the walk order, the floorplan, clocking, resets and modes.
- doc/interface.rst: ports, field layouts, registers and ordering outcomes.
- doc/design_review.rst: the review table.
- doc/integration.rst: notes for the chip team, with the generated pin
  table (doc/pins.rst) and port timing table (doc/port_timing.rst).
- runs/walker_loop.rpt: the walker loop report of release 1.5's layout,
  generated by `make walker-report`; runs/walker_loop_rate_limit.rpt is
  release 1.3's (generated by `make eco-walker-report` at commit 562a948).
- runs/runs.rst: the table of runs, and a record of each run that decided
  something; runs/r22_power_analysis.txt, runs/r26_power_analysis.txt,
  runs/r29_power_analysis.txt and runs/r30_power_analysis.txt are the
  generated power analyses of release 1.1's, 1.2's, 1.4's and 1.5's
  layouts.
