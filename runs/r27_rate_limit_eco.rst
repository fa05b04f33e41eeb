R27 rate limit ECO
==================

Release 1.3 is release 1.2 with a rate limit for each view in CONTROL,
built as a functional ECO on release 1.2's routed database. The RTL,
model and bench changes are patches in eco/rate_limit, which ``make``
applies to a copy under the build folder. rtl/, flow/, constraints/ and
release 1.2's sign-off configuration are unchanged, and ``make`` still
rebuilds release 1.2's routed DEF byte for byte: a build of commit
62e9d76 from an empty folder gave the DEF and netlist of run R26's
clean clone, and its final database had the same checksum.

The ECO script, eco/rate_limit/eco.tcl, starts from that database. It
finds every object by its exact name, makes the netlist edits, legalises
only the new cells with every start cell locked, routes the changed nets
incrementally, repairs hold on the touched nets only, fills, and writes
its own database, DEF, netlist and SPEF under build/eco/rate_limit/flow.
The whole script takes about 15 seconds.

The change
----------

The limit is held on the register side, turned into one 4-bit limit per
view (all ones while the view's limit is off) as the held update data is
loaded, copied into the staging register with the other bits, and put into
the rate field of the marker that enters each view's queue. The edge setup,
the cache's job queue and the walk job already carry that field for a
marker, so each walker loads it into its working copy beside COMBINE, and
caps each axis of the combined rate before the run register
``merge_rate``. A second placement of the cap, as the merge stage reads
``merge_rate``, was rejected before the patch was written: it would move
the limit's switch point to the merge stage and put the cap on the run
compare, whose paths feed most of the item queue.

The estimate from the patch, before the layout, was 34 scan flops, 122
gates and up to 30 buffers for hold on the new scan hops, 186 cells. The
configuration's goal on ``cells_added`` is twice that, 372.

=============================== ======== ===================================================
group                           cells    kinds
=============================== ======== ===================================================
CONTROL fields and readback     10 + 35  10 SDFHx1; OAI32 next state with COMBINE's load
                                         and reset terms (two buffers on them); NAND3, OR3,
                                         and NOR2 and OR2 per readback bit
held update data, bits 41:34    8 + 10   SDFHx1 on the held data's clock gate; NAND2, INV
staging register, bits 41:34    8 + 8    SDFHx1 on the free gpu_clk leaf; OAI22 with the
                                         take term
input stage selects             0 + 18   NAND4, NOR2, OR2 for the marker's entry; per rate
                                         bit and view an AO22 select, with INV where a
                                         branch takes the other polarity
walker limit and cap, per view  4 + 22   SDFHx1 on the unit gate's leaf beside COMBINE;
                                         OAI22 and OR2 next state; per axis 2 INV, 2 NOR2,
                                         AND2, INV, AO322
total                           149      34 flops, 115 gates, no buffer for hold
=============================== ======== ===================================================

Names and queries
-----------------

Every new register takes the name that synthesis gives it in the patched
RTL, and the script creates its bus brackets escaped, as the netlist reader
stored the existing ones. The first sign-off of the ECO failed its
parasitics check on 83 nets, every one touching a new register: the
brackets had been stored unescaped, so the parasitics writer and reader
disagreed on those pins. The existing constraints and reports find the new
cells as follows, on the ECO's routed DEF against release 1.2's:

=========================================== ============ =========
query, entry or pattern                     release 1.2  ECO
=========================================== ============ =========
SDC ``u_regs.u_gpu.marker_cfg*``            34 cells     42 cells
crossing ``u_regs.u_cfg.update_data``       34 crossings 42 crossings (sign-off)
``u_regs.u_cfg.limit_*``                    0            10
walker report ``^u_view[01][./]u_walker``   1,672 regs   1,680 regs
lockup latches ``scan_lockup_*``            12           12
=========================================== ============ =========

No constraint was added or changed.

Scan and clocks
---------------

Each group of new flops joins a chain just ahead of a neighbour of its own
clock, in even numbers, so no chain changes its inversion or needs a lockup
latch. Where the hop into that neighbour had hold buffers, they stay in
front of the neighbour. The chains now hold 1,818 to 1,840 flops (chains
1, 3, 4 and 11 grew by 4, 16, 10 and 4), within 1.2%, and the shift
simulation of the ECO's netlist passes on all 16.

Each new flop's clock pin takes the leaf net of its neighbour: COMBINE's
``cfg_clk`` leaf, the held data's clock gate, the staging register's free
``gpu_clk`` leaf and each walker's unit gate leaf. The clock trees are
otherwise untouched. The port registers' insertion in the hand-off views
moved by +0.08 ps at SS and +0.04 ps at FF on ``gpu_clk`` (312.85 and
186.71 ps), and by +1.7 and +1.0 ps on ``cfg_clk`` (105.17 and 64.42 ps),
whose one leaf took ten flops. The worst clock pin slew at TT rose from
26.9 to 38.6 ps, at the staging register's leaf, against 60 ps.

Timing
------

The cap adds two gate levels to the walker's window select and combiner
stage, as the plan foresaw. In the flow's extraction the walker loop's worst
endpoint went from +79.5 to +18.0 ps at SS (view 1, ``cy[1]`` to
``merge_rate[2]``), and sign-off reads it at +32.1 ps, the design's worst.
The first layout put the cap's limit gates beside the limit register, 48 um
from ``merge_rate`` in view 1, and the NOR2 gates then drove that wire at
0.42 ns of slew against 0.32 ns; the CONTROL gates' shared load and reset
terms drove ten new loads at 0.35 ns. The gates now sit at the run
register and the terms reach the new gates through a buffer each. Sizing the
combined rate's last gates from xp33 to xp5, of the same footprint, was
tried and gained 2.4 ps in the flow's extraction; it was not kept, so no
start cell is resized.

The input stage's selects were first placed at the root of each rate bit's
fanout tree, next to ``port_data`` at the top of the die, and missed setup
by 362 ps. They now sit among each view's branches, near the queues. That
first layout also read -98.8 ps of hold into the new staging register bits,
because its session had read the constraints before those registers
existed, so the crossing's exceptions missed them; the script now reads the
constraints after the edits.

Before and after
----------------

Release 1.2's figures are those of run R26, release 1.3's those of the
sign-off of the ECO's layout of commit 4e977fd unless a row names another
source.

=============================== ========================= ==========================
figure                          release 1.2 (R26)         release 1.3 (R27)
=============================== ========================= ==========================
start cells moved, removed,     not applicable            0, 0, 0 (frozen: ports,
resized                                                   placement, pins, pin order,
                                                          outline unchanged)
cells added; nets rerouted      not applicable            149 (goal at most 372); 283
LEF abstract                    release 1.2's             equal byte for byte
setup at SS, functional, shift  +49.3, +594.4 ps          +32.1, +563.3 ps
hold at SS, TT, FF              +28.1, +15.8, +9.4 ps     +23.3, +13.0, +6.1 ps
walker loop, flow's extraction  +79.5 ps SS, +16.2 ps FF  +18.0 ps SS, +13.6 ps FF,
                                                          no exception
power outside the SRAM macros   20.28 mW                  20.33 mW (goal 22.5)
idle power outside the macros   1.22 mW                   1.244 mW (bound 1.5)
leakage outside the macros      0.143 mW                  0.143 mW (bound 0.45)
total power, workload at TT     43.24 mW                  43.29 mW
port skew at SS                 16.6 ps of 40             16.5 ps of 40
insertion at port registers     312.8, 186.7 ps           312.85, 186.71 ps
static IR drop, VDD and VSS     0.78%, 0.96%              0.78%, 0.96%
DRC                             0 in 95 windows           0 in 95 windows; 82,286
                                                          unjudged markers
router violations; overflow     0; 1 edge                 0; the same 1 edge
scan chains                     1,818 to 1,824            1,818 to 1,840
equivalence                     proved                    proved against the patched
                                                          RTL (equiv, 29,159
                                                          registers); rtl rests 25 of
                                                          89,603 points on random
                                                          cycles
mutants; coverage               30/30, 20/20; 99.8%       30/30, 20/20; 99.8%
walker rate; primitive interval 1.000, 1.000; 24 x 1      1.000, 1.000; 24 x 1
cells synthesized, routed       87,316; 103,231           87,015 (patched RTL);
                                                          103,380
=============================== ========================= ==========================

Sign-off of the ECO's configuration, ``signoff run
signoff/magpie_tsu_rate_limit.toml --record`` on commit 4e977fd's layout
in the working checkout:

::

  PASS  frozen       5 of 5 items passed
  PASS  equiv        6 of 6 items passed
  PASS  crossings    6 of 6 items passed
  PASS  goals        6 of 6 items passed
  PASS  faults       2 of 2 items passed
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS magpie_tsu_rate_limit: 30 passed; not applicable: antenna, rebuilt, levels, record

The project's checks on the same layout: the CI gate (no router violation,
no negative slack, the one pending overflow edge), floorplan, scan and Vt
checks, the scan shift and four-state simulations of the routed netlist,
the equivalence proof of the routed netlist against the patched RTL
(EQUIVALENT), the walker loop report (runs/walker_loop_rate_limit.rpt),
the idle power check and the power report.

The locked bench
----------------

The locked bench and model, unpatched, on the patched RTL (``make
eco-locked-bench``): ten runs pass, and the register test fails only where
it reads back ones in CONTROL's new bits after its three pattern writes:

::

  BENCH FAIL [1263.837 ns, cycle 1580] register 2 reads 0000f0ff, expected 00000003
  BENCH FAIL [1403.837 ns, cycle 1755] register 2 reads 0000a0a5, expected 00000001
  BENCH FAIL [1473.837 ns, cycle 1842] register 2 reads 0000505a, expected 00000002

The same bench on the ECO's routed netlist was not run: the target takes a
netlist, but a gate-level build of the whole bench was not tried.

The patched bench adds ``+test=limit``. It passes with the other eleven
runs, and was seen to fail on six planted faults in scratch copies of the
patched RTL (axes swapped, views' enables swapped, no reset of the enables,
the limit left out of the update that follows ``gpu_rst_n``, view 1 given
view 0's limit, and a MAP_SIZE write reaching ``limit_rate1``). The first
mutant run left one survivor in the limit's write logic, which the MAP_SIZE
and MAP_BASE cases of that run now catch. Not measured: the throughput with
a limit on in a workload-style run, and the walker limit's reset value,
which no primitive can see before the update that follows a reset.

Faults
------

The ECO's configuration has two faults of its own: the y axis capped by the
x limit, planted in the RTL patch and applied by ``make eco-src``, which
the bench's limit run catches; and a new walker limit flop taken off its
chain in the ECO's routed DEF, which the project's scan check catches
("is on no chain"). Release 1.2's five faults patch rtl/ or its layout,
which the ECO's copy and layout do not read, so they stay with release
1.2's configuration.

Release runs
------------

At commit 562a948, in a clone whose build folder started empty at commit
ee9088c (the commits between change only documents), the build rebuilt
release 1.2's routed DEF and the ECO's routed DEF byte for byte equal to
those above, and ``make signoff SIGNOFF_FLAGS=--release`` then ended, in
127 minutes:

::

  SIGNOFF PASS magpie_tsu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS idle_logic_power_mw: 1.220 mW against at most 1.500 mW
  Leakage outside the SRAM macros: 0.143 mW, bound 0.450 mW.
  PASS  record       21 of 21 items passed
  SIGNOFF PASS magpie_tsu_rate_limit: 31 passed; not applicable: antenna, rebuilt, levels
  PASS idle_logic_power_mw: 1.244 mW against at most 1.500 mW
  Leakage outside the SRAM macros: 0.143 mW, bound 0.450 mW.

The same target built the views of both layouts (``make views`` and
``make eco-views``, PASS) and ran every project check of both. A plain
``make signoff`` without ``--release`` was not run again at that commit;
the ECO configuration's record run above is the one without it. CI on a
clean clone of 562a948 passed in 23.6 minutes, beside the sign-off run.
