Magpie-TSU integration notes
============================

Magpie-TSU is delivered to the GPU as one hard macro: an L-shaped block
with 12 SRAM macros inside, one functional clock at 800 ps (851 ps in
release 1.1) and one register clock at 5 ns. These notes are for the chip team that places it. The ports,
fields and registers are in the Magpie-TSU interface note. The figures are
from release 1.2 (commit cee6e1d, the layout of commit 4c574cd), its
sign-off run R26 and its layout record R25, unless a figure names another
release or run. The views are those that ``make views`` builds from that
layout at 800 ps. Release 1.1 (commit d9138a3) stays the 1.175 GHz
hand-off, with its own views built from its own commit. Release 1.3 is release 1.2's
layout with the rate limit added as an ECO; section "Release 1.3" says
what changes for the parent.

Outline and the notch
---------------------

The block's bounding rectangle is 243.9 x 187.6 um, with its origin at the
lower-left corner. The upper-right 97.56 x 84.46 um, from (146.34, 103.14)
to the corner, is the notch and belongs to the rasterizer's macro. The
layout holds no cell, row, pin or wire there, and the GDS holds no shape
of any layer there: its die area is drawn as the L.

The LEF abstract gives the bounding rectangle as its size, since a LEF
macro has a rectangular size. The kit's technology LEF has no overlap
layer, so the abstract cannot carry the L as an overlap outline, and the
parent sees the two macros' rectangles overlap. We expect the parent to
place the rasterizer's macro as follows.

- Magpie-TSU is placed first, unturned (R0) or mirrored as a whole, and
  fixed.
- The rasterizer's macro goes inside the notch, inside the rectangle from
  (146.34, 103.14) to (243.9, 187.6) in Magpie-TSU's coordinates, and is
  fixed. Its own halo and the routing channel to the descriptor pins on
  the notch floor and wall are the parent's to choose.
- The one overlap that the parent's placement check reports between the two
  macros' rectangles is expected and is to be waived by name. Routing,
  DRC and LVS see the real shapes, and the abstract has obstructions over
  the L alone, so the notch is free on every layer.

Pins
----

Every signal pin is one shape on the block's edge, on the layers below.
Pin positions and pitches for every group, and the supply straps, are in
the Magpie-TSU pins table, which ``make views`` writes from the hand-off
LEF.

======================= ============ ========== ==================================
pins                    edge         layers     notes
======================= ============ ========== ==================================
prim_*                  left         M4, M6     y from 1.2 to 186.2 um
desc1_*                 notch wall   M4, M6     x = 146.34 um, y from 104.2 to 186.3 um
desc0_*                 notch floor  M5, M7     y = 103.14 um, x from 147.4 to 242.7 um
fill1_*                 bottom       M5, M7     x from 1.2 to 82.8 um
reg_*                   bottom       M5, M7     x from 83.2 to 117.9 um
scan_*, clocks, resets  bottom       M5, M7     x from 118.5 to 136.3 um
fill0_*                 bottom       M5, M7     x from 136.8 to 242.6 um
VDD, VSS                over the L   M9         the mesh straps, see below
======================= ============ ========== ==================================

Signal wires use M2 to M7, with M1 for the cells and rails. M8 carries the
power mesh inside the block and M9 its straps, which are the supply pins.
The abstract blocks M1 to M9 over the L, with a clearance of one track
around each signal pin on its own layer, so the parent can route into a
pin from outside the edge but not over the block.

Supply pins and feed points
---------------------------

VDD and VSS are each 15 straps on M9, 1.6 um wide at a 16.2 um pitch:
nine run the full height of the left part and six the height of the right
arm, stopping 1 um below the notch floor. The parent must connect its grid
to every strap.

The static drop was judged with feed points on the M9 straps no more than
32.4 um apart (78 a rail), which stands for the parent grid's vias. On
release 1.2's layout sign-off's drop check read 0.78% on VDD and 0.96% on
VSS, both at view 1's first tag array, against the 3% that is this
block's share of the chip's drop (run R26; release 1.1 read 0.77% and
0.95%). Release 1.0.1 read 2.38% and
2.89% (run R16): its VDD figure came from a rail under the notch that had
no via to the straps, which release 1.1's floorplan removed, and its SRAMs
drew 53.3 mW against 23.0 mW now. The parent's own grid drop adds to the
block's, so the parent must keep its own share within its limit, and its
vias onto the straps no further apart than 32.4 um. The SRAM power is
counted twice in that figure (see below).

Clocks
------

``gpu_clk`` runs at 800 ps in release 1.2, the 1.25 GHz speed grade, and at
851 ps in release 1.1, which stays the 1.175 GHz hand-off. ``cfg_clk`` runs
at 5 ns, asynchronous to ``gpu_clk``. Each port's budget counts from the mean clock arrival at the
block's port registers, so the parent balances its tree to the block's
clock pin with the block's own insertion delay taken into account.

========================= ============= ============= ============= ===============
port registers, corner    release 1.0.1 release 1.1   release 1.2   1.2 against 1.1
========================= ============= ============= ============= ===============
gpu_clk SS, hand-off      248.2 ps      283.9 ps      312.8 ps      +28.9 ps
gpu_clk FF, hand-off      148.1 ps      169.4 ps      186.7 ps      +17.3 ps
cfg_clk SS, hand-off      93.9 ps       94.5 ps       103.5 ps      +9.0 ps
cfg_clk FF, hand-off      57.7 ps       59.5 ps       63.4 ps       +3.9 ps
gpu_clk SS, with driver   282.8 ps      317.1 ps      320.5 ps      +3.4 ps 
gpu_clk FF, with driver   160.2 ps      181.4 ps      190.0 ps      +8.6 ps 
========================= ============= ============= ============= ===============

The hand-off rows are the mean clock arrival at the port registers that
the hand-off Liberty models are built on, read with an ideal edge at the
clock pin, as the parent sees it (``build/views/clock_arrival_*.txt`` and
the Magpie-TSU port timing table, section "Clocks", which also gives the
spread). The rows with the driver include the driving cell that the
functional constraints put on the clock port, as sign-off reads them
(``make report-arrivals``, flow's extraction, both layouts read the same
way). The parent should balance to the Liberty models' figures with its
own driver, and judge the result with flat timing (see below).

In release 1.2 almost every gpu_clk register sits behind its unit's clock
gate and a register gate (26,556 of 28,807); the register side and the
reset synchronizers (222) sit behind none, and 2,029 registers behind one,
among them the primitive port registers, which left the input stage's unit
gate for the 800 ps grade. The clock reaches the port registers 28.9 ps
later at SS and 17.3 ps later at FF than in release 1.1. A parent that
balanced its tree to release 1.1's models must balance again to release
1.2's, and repeat its flat timing. The spread of the port registers' clock
arrival reaches 16.6 ps from their mean at SS in sign-off, against 40 ps (5% of the
period).

The SRAM macros are clocked through their own gates, which hang behind a
clock buffer on their rate cache's unit gate output. Against the mean of
the registers that launch into them, every macro sees the edge 30 to 66 ps
early at SS and 15 to 44 ps early at FF (run R25, flow's extraction), so
the plan's rule that an SRAM is clocked no later than its registers holds
for all twelve. In release 1.1 view 0's four data banks were 7 to 19 ps
late.

Resets
------

Both resets are asynchronous and active low, and each has its own
synchronizer inside the block. They must overlap for at least two
``cfg_clk`` edges at power-up, with both clocks running, so that neither
side sees a stale handshake from the other. After that, each may be
asserted alone at any time. A ``gpu_rst_n`` pulse of at least four
``cfg_clk`` cycles lets the register side's counter copies follow the reset
(Magpie-TSU interface, section "Register port").

- ``gpu_rst_n`` alone clears the pipeline: queues, caches, walkers,
  counters and the working configuration. The register side keeps its
  values and sends them again, with the invalidate flag, once the pipeline
  is out of reset. ``prim_ready`` stays 0 until that update has entered.
- ``cfg_rst_n`` alone returns the registers to their reset values and
  sends that default set to the pipeline. Primitives keep flowing, and
  those accepted before the default set enters use the old configuration.
- While a domain is in reset, none of its ports accepts a transfer, and
  its valid and ready outputs fall with the reset pin.
- After ``cfg_rst_n`` rises, the register port first samples ``reg_req``
  at the third rising ``cfg_clk`` edge, and a configuration write raised
  while either reset's update is on its way waits for it (interface note,
  sections "Register port" and "Configuration updates").

The interface note gives the full rules, including accesses in flight.

Port budgets and the Liberty models
-----------------------------------

The Magpie-TSU port timing table, which ``make views`` writes from the
hand-off Liberty models and the functional constraints, gives for each
port group the models' setup and hold, or clock-to-output, at SS and FF,
beside the group's budget and the slack against it. On release 1.2's
layout every group meets its budget at both corners at 800 ps. The
smallest hold slack is 9.7 ps (``prim_data``) and the smallest setup slack
80.4 ps (``fill1_rsp_data``). The budgets are the specification's, kept in
ps when the period moved to 800 ps, since the parent's logic beyond the
ports does not get faster with the speed grade:

================================= ============ ===========================
ports                             clock        outside share of the cycle
================================= ============ ===========================
prim_*, scan_in, scan_out         gpu_clk      425 ps
desc*_data, desc*_valid, ready    gpu_clk      300 ps
fill*_*                           gpu_clk      465 ps
reg_*                             cfg_clk      2,250 ps
================================= ============ ===========================

No data port reaches an SRAM macro without a register between, which the
views' slow session checks on the routed design, so no arc of the models
passes through an SRAM and none rests on the SRAMs' models. Only
``gpu_clk`` reaches the 12 SRAM clock pins, through the tree.
``reg_wdata[21]`` to ``reg_wdata[31]`` drive nothing, since those register
bits do not exist, and have no arcs.

The hand-off constraints of both modes are plain SDC, written by the open
timer from the routed DEF with the SPEF and the SS, TT and FF libraries
loaded. Every command is resolved: the clocks are propagated, every
object list is expanded, and each port delay carries its clock and the
register clock pin that it counts from (``-reference_pin``). That pin is
the port register whose clock arrival is nearest the mean at every
corner, as the budgets define it. The chosen pins lie within 0.11 ps of
the mean at every corner in both modes, and ``make views`` writes their
offsets beside the files. The project's own constraints, which compute
the pins on the layout that they are read on, stay as they are, since
the flow and sign-off read them.

The reference pins differ between the modes. In shift mode the open timer
passes no rising clock edge through a clock gate whose test enable is held
at 1 (see "What was not checked"), so the shift file counts from a register
outside the clock gates. The driving cells are given by cell name alone,
without the library of one corner, so that a session at any corner reads
them.

Scan
----

``scan_en`` at 1 shifts all 16 chains. Both clocks must then come from the
tester at 10 ns, in phase. Every chain starts at ``scan_in[n]`` and ends at
``scan_out[n]`` on the bottom edge. The chains are stitched again with each
layout, so the tester's patterns must be taken from the shift simulation's
report of the released netlist (``make dft-route``), which gives each
chain's length and inversion. For the released layout it reads:

=================== ======= ========== ===============
chains              flops   inverting  lockup latches
=================== ======= ========== ===============
0, 2, 10, 12, 14    1,818   no         0
6, 8                1,818   no         2
1, 9, 11, 13, 15    1,819   yes        0
4, 7                1,819   yes        2
5                   1,821   yes        2
3                   1,824   no         2
=================== ======= ========== ===============

A chain inverts when its length is odd, since the scan flops have only an
inverted output. In functional use ``scan_en`` must be tied to 0.

Power
-----

The workload draws 43.2 mW at TT at 800 ps in release 1.2 (42.5 mW at
851 ps in release 1.1), split as follows (sign-off's power check, runs R26
and R23, by scripts/power_analysis.py).

=============================== ========== ========== ===========================================
part                            1.1 mW     1.2 mW     what it is
=============================== ========== ========== ===========================================
8 tile banks (256x64)           19.0       19.3       12.0 of it the specification's estimate
4 tag arrays (64x28)             3.6        3.7       1.6 of it the specification's estimate
clock network                    5.9        5.4       2,435 clock buffers and 526 clock gates
registers                        9.4        9.8
other logic                      4.7        5.1
outside the SRAM macros         20.0       20.3       goal at most 22.5 mW at 800 ps
=============================== ========== ========== ===========================================

Since release 1.1 each SRAM's clock is gated with its access enable, a
clock gate stands at the root of every unit, and synthesis puts up to 64
registers behind one register gate (run R22). With no traffic, both clocks
running and the configuration written, release 1.2 draws 1.22 mW outside
the SRAM macros and 1.55 mW in them at 800 ps (1.03 and 1.55 mW in
release 1.1), from ``make idle-power``. The leakage outside the SRAM
macros is 0.143 mW.

The sign-off command adds the specification's estimates (1.5 mW per bank,
0.4 mW per tag array) to the power of the kit's fakeram Liberty. That
Liberty charges 1.345 pJ on every clock edge that reaches the macro,
enabled or not, and 0.13 mW of leakage, with the same figures for every
fakeram size. We read them as placeholders rather than as a model of
these arrays. With the estimate added on top, the SRAM power is counted
twice, so the 43.2 mW is an upper bound. Of the 42.5 mW that release 1.1
saved against release 1.0.1, 30.7 mW is the SRAM gates' saving of the
kit's per-edge charge: a compiled SRAM stops its own clock when it is not enabled, so
with real macros that saving would mostly not appear, and the parent
should not count on it.

What rests on the SRAM models
-----------------------------

The kit's fakeram macros have a typical timing view only, with no layout.
The following figures therefore rest on that view, derated by 10% (twice
the derate of the standard cells), or on the kit's placeholder power.

- Setup and hold of every path into and out of an SRAM inside the block,
  at SS and FF, and the SRAM clock arrival.
- The power and the static drop above, and the SRAM gates' saving, which
  comes from the kit's per-edge charge.
- The SRAM gates' delay to each macro's clock pin, which sets the SRAM
  clock against its registers (see "Clocks"), rests on the kit's clock
  pin capacitance of 26 fF.
- The GDS holds each SRAM as an empty cell of the macro's name: the
  parent's merge must supply the real macros' layouts, and DRC and LVS of
  the merged chip then cover them.

The parent should repeat timing, power and drop with the real macros'
data when it has them.

Release 1.3
-----------

Release 1.3 adds a rate limit for each view in CONTROL (Magpie-TSU
interface note, section "Register port") and is built as a functional ECO
on release 1.2's placed and routed block. No cell of release 1.2 moved,
was removed or changed size, and the ports, pins, pin order and outline
are release 1.2's, so the parent keeps its floorplan and release 1.2's LEF
abstract, which is equal to release 1.3's byte for byte. The parent takes
the other views again from ``build/eco/rate_limit/views/``: the GDS, the
final netlist, the Liberty models at SS and FF, the SPEF and the SDC of
both modes.

The ECO adds 149 cells, 34 of them scan flops. The port registers'
insertion moves by under 0.1 ps on ``gpu_clk`` (312.85 ps at SS, 186.71 ps
at FF) and by 1.7 and 1.0 ps on ``cfg_clk`` (105.17 and 64.42 ps), so a
tree balanced to release 1.2's models needs no change, and the parent's
flat timing should still be repeated with the new netlist and SPEF. The
worst setup slack inside the block is +32.1 ps at SS, in the walker's new
cap, and the worst hold slack +6.1 ps at FF; the power outside the SRAM
macros is 20.33 mW in the workload and 1.24 mW idle (run R27).

The new registers joined chains 1, 3, 4 and 11, which now hold 1,823,
1,840, 1,829 and 1,823 flops; no chain changed its inversion or lockup
latches, and the tester's patterns must be taken again from release 1.3's
shift simulation (``make eco-dft``).

Software must write CONTROL's bits that are not listed as 0. Releases 1.1
and 1.2 ignore writes to bits 7:2 and 15:12, and release 1.3 takes them as
the limit fields, so a driver that wrote ones there before would now limit
the rate. With those bits at 0, release 1.3 behaves as release 1.2.

Release 1.4
-----------

Release 1.4 is a new base layout of the block at 800 ps. Its RTL carries
release 1.3's rate limit, so its function, registers and software notes
are release 1.3's. The outline, ports, pins and pin order are release
1.2's, and the LEF abstract is equal to release 1.2's byte for byte, so the
parent keeps its floorplan and its copy of the abstract. It takes the
other views again from ``build/views/``: the GDS, the final netlist, the
Liberty models at SS and FF, the SPEF and the SDC of both modes.

The clock tree is new. Two buffers between ``gpu_clk``'s pin and the
tree's root bring the port registers' insertion back to release 1.2's,
so a tree balanced to release 1.2's models needs no change on
``gpu_clk``. ``cfg_clk``'s insertion rose:

========================= ============= ============= ===============
port registers, corner    release 1.2   release 1.4   1.4 against 1.2
========================= ============= ============= ===============
gpu_clk SS, hand-off      312.8 ps      317.3 ps      +4.5 ps
gpu_clk FF, hand-off      186.7 ps      186.7 ps      0.0 ps
cfg_clk SS, hand-off      103.5 ps      122.5 ps      +19.0 ps
cfg_clk FF, hand-off      63.4 ps       76.2 ps       +12.8 ps
========================= ============= ============= ===============

The figures are the hand-off Liberty models' mean clock arrival at the port
registers (``build/views/clock_arrival_*.txt``, run R29). On ``gpu_clk``
every input group's hold slack at FF in the port timing table is at least
the change at FF (0.0 ps; the least is ``prim_data``'s 5.0 ps), and every
output group's setup slack at SS is far above the change at SS (+4.5 ps),
so a parent balanced to release 1.2 keeps its margins there. On
``cfg_clk`` the register port's write data keeps 9.1 ps of hold at FF,
less than the +12.8 ps by which the block's registers are now clocked
later: a parent that keeps its ``cfg_clk`` balance of release 1.2 would
miss hold at ``reg_wdata`` by about 3.7 ps. The parent must balance
``cfg_clk`` to release 1.4's models, which its 5 ns period and the port's
2.25 ns budgets allow, and repeat its flat timing with the new netlist
and SPEF on both clocks.

The layout holds 162 groups of spare cells for metal-only fixes
(doc/images/magpie_tsu_spares.png rings each group at its AO22). Every
spare instance is a top-level instance named ``spare_cell_NN_KIND``, in
LVT: two scan flops, two NAND2, three NOR2, three inverters, a buffer, an
OAI21, an AO22 and a tie cell of each polarity. Gate inputs are tied to
the group's own tie cells and gate outputs are open. The 324 spare flops
sit on the scan chains, with D tied and their clocks on gated branches
that stop when the block is idle (319 below units' clock gates on
``gpu_clk``, 5 below the register side's update data gate on ``cfg_clk``).
The chains now hold 1,840 to 1,844 flops, and the tester's patterns must be taken
again from release 1.4's shift simulation (``make dft-route``). A fix that
uses a spare is a metal-only change of the block, and the parent takes its
views again as for any release.

Release 1.5
-----------

Release 1.5 mends the register side's counter copies after a
``gpu_rst_n`` reset (Magpie-TSU interface, section "Register port") and
deepens the cache's job queue at three and four plane lanes. At one lane,
as laid out, the queue is unchanged, and the block's function, registers
and software notes are release 1.4's apart from the counter copies. The
block is laid out again from a new synthesis. The outline, ports, pins and
pin order are release 1.2's, and the LEF abstract is equal to release
1.4's byte for byte, so the parent keeps its floorplan and its copy of the
abstract. It takes the other views again from ``build/views/``.

One buffer between ``gpu_clk``'s pin and the tree's root keeps the port
registers' insertion at release 1.2's, and ``cfg_clk``'s insertion is back
near release 1.2's:

========================= ============= ============= ============= ===============
port registers, corner    release 1.2   release 1.4   release 1.5   1.5 against 1.2
========================= ============= ============= ============= ===============
gpu_clk SS, hand-off      312.8 ps      317.3 ps      314.0 ps      +1.2 ps
gpu_clk FF, hand-off      186.7 ps      186.7 ps      187.7 ps      +1.0 ps
cfg_clk SS, hand-off      103.5 ps      122.5 ps      100.6 ps      -2.9 ps
cfg_clk FF, hand-off      63.4 ps       76.2 ps       62.6 ps       -0.8 ps
========================= ============= ============= ============= ===============

The figures are the hand-off models' mean clock arrival at the port
registers (run R30). Every input group's hold slack at FF in the port
timing table is at least the change at FF (the least is ``prim_data``'s
2.4 ps on ``gpu_clk`` and ``reg_wdata``'s 13.5 ps on ``cfg_clk``), and
every output group's setup slack at SS is far above the change at SS, so a
parent balanced to release 1.2 keeps its margins on both clocks. A parent
that balanced ``cfg_clk`` to release 1.4's models sees the register port's
registers clocked 21.9 ps earlier at SS and 13.6 ps earlier at FF, which
the port's 2.25 ns budgets and its output hold slack of at least 52.7 ps
cover. The parent repeats its flat timing with the new netlist and SPEF.
The spare cells keep their names, kinds and groups, and the tester's
patterns are taken again from release 1.5's shift simulation (``make
dft-route``).

Hand-off views
--------------

``make views`` builds the views under ``build/views/`` from the routed
database and checks each one: every view written and readable, the
abstract's size, notch, obstructions, pins, clock pins, symmetry and
origin, the GDS's notch, the models' area and the FF model faster than
the SS model on every arc. Each hand-off SDC must hold plain SDC alone,
give every port a minimum and a maximum delay with its clock and
reference pin (the clock ports, the resets and ``scan_en`` aside, which
are clocks, bounded by ``set_max_delay`` or held by case analysis), and
be read by the timer with no error or warning at SS and at FF, in a
session that holds the hand-off netlist, its SPEF and the kit's Liberty
alone. The models are then compared with flat timing (below).

======================== ===================================================
view                     built from
======================== ===================================================
magpie_tsu.gds           the routed DEF streamed with the kit's cell
                         layouts; SRAMs as empty cells; die area drawn as
                         the L
magpie_tsu.lef           the layout tool's abstract of the routed database,
                         its obstructions redrawn over the L on M1 to M9;
                         ``ORIGIN 0 0``, ``SYMMETRY X Y`` (unturned or
                         mirrored as a whole), ``gpu_clk`` and ``cfg_clk``
                         given ``USE CLOCK``
magpie_tsu_SS.lib        a timing model of the routed database with the
                         flow's extraction, SS libraries alone; its area is
                         the L's 37,515.7 um2
magpie_tsu_FF.lib        the same at FF, in a session of its own
magpie_tsu.v             the final netlist, with the scan chains
magpie_tsu.spef          the flow's extraction of the routed design
magpie_tsu_func.sdc      the functional constraints, resolved on the routed
                         DEF (see "Port budgets and the Liberty models")
magpie_tsu_shift.sdc     the scan shift constraints, resolved alike
magpie_tsu.def           the routed design
======================== ===================================================

The Liberty models are written from the functional constraints without the
input driving cells, so that the parent's own drivers are not counted
twice. Each corner is written in a session with only its own libraries
loaded, since with both loaded the fast model takes the slow clock-to-output
delays.

The models give the L's area, 37,515.7 um2, which a parent's area report
takes as the floor that the macro covers. The cells and macros inside take
23,483.8 um2, and the notch, which is the rasterizer's, is not counted.
The models carry no power groups, so a parent's power analysis sees none
of the block's power. The workload draws 43.2 mW at TT, 1.69 mW of it
leakage (run R26; see "Power").

Models against flat timing
--------------------------

The Magpie-TSU models against flat timing table, which ``make views``
writes, sets every arc of every data port at SS and FF against flat timing
of the routed block: the hand-off netlist and SPEF with the kit's Liberty,
under the hand-off functional constraints. The flat timing runs in the
layout tool's timer, which wrote the models, at the corner of each table,
so no interpolation enters. The models keep the constraints' derates in
their setup and hold tables and leave them out of clock-to-output, and
none counts the clock uncertainty, which the parent adds.

The check allows 0.01 ps, one unit of the models' last printed place. The
writer rounds each figure to 0.01 ps (0.005 ps at most), the flat figures
are written to 0.0001 ps, and single-precision sums along a port arc's 40
or so delays at arrivals up to 2.4 ns lose at most 0.0048 ps, which
together make 0.00985 ps. Setup and hold must agree within it both ways.
A clock-to-output arc fails only where the model is optimistic, since the
writer's clock-to-output is up to 1.05 ps pessimistic at SS and 0.49 ps at
FF for a reason not found. On the release 1.0.1 views every arc is within
the bound, and the check failed on a model with one setup arc changed by
0.02 ps (run R20). On release 1.2's views, built at 800 ps, every arc is
within the bound again (``make views`` in run R26).

The table also shows, without judging them, what the parent's own
conditions change. The setup and hold arcs already carry the derates' share
(8 to 23 ps at SS, 4 to 13 ps at FF), while clock-to-output leaves it to the
parent's derates, which move it by 9 to 28 ps at SS. The drivers of the constraints change the checks by -11 to +12 ps and
clock-to-output by up to 14.5 ps at SS, and reading the models between
their index points at those slews is off by -0.8 to +2.3 ps. The open
timer (OpenSTA) reads setup and the earliest clock-to-output within about
0.4 ps of the models, but ``desc*_valid``'s latest clock-to-output 7.6 ps
later at SS and 3.6 ps later at FF, where the models are optimistic
against it, and ``desc*_ready``'s hold 13 to 14 ps lower, where they are
pessimistic.

What was not checked
--------------------

- Flat timing of the chip with this block: the models are checked against
  the budgets and against flat timing of the block alone, not against the
  parent. Hold inside a block can read a few ps worse in flat timing, and
  the block's worst hold slack is 9.4 ps at FF in release 1.2 (5.3 ps in
  release 1.1; runs R26 and R23).
- The models were compared with flat timing in the timer that wrote them.
  The open timer reads some arcs up to 14 ps apart (see "Models against
  flat timing"), and the parent's own timer may differ again.
- The port timing table now reads clock-to-output at the pin's own load
  in the model plus 4 fF. On the release 1.0.1 views flat timing at 4 fF
  is -0.8 to +1.1 ps from the models read there. The earlier reading at
  4 fF in all was up to 81 ps optimistic on the longest output nets
  (``desc0_data``). The table does not compare itself with flat timing.
- Shift-mode timing in the open timer: the kit's clock gate gives its
  rising clock arc no condition and its falling arcs conditions on the
  enable and test enable, and with the test enable held at 1 the open
  timer passes no rising edge through it. In shift mode it finds a rising
  clock at 2,363 of the 28,805 ``gpu_clk`` registers that it clocks in the
  functional mode, and 44,372
  unconstrained endpoints, 1,386 of them output ports, with the project's
  constraints as with the hand-off ones. The scan hops are timed in the
  functional mode, where the clock passes the gates, and the shift
  simulation of the routed netlist covers the chains.
- The abstract against the GDS beyond the project's view check.
- Antenna figures for the pins: the abstract carries none, so nets that
  the parent routes into the block's pins are not judged for antennas.
- Global routing leaves 1 gcell edge one track over its adjusted
  capacity. Detailed routing is clean.
- The SRAM clocks were read against their registers with the flow's
  extraction (run R25), not sign-off's. The parent's flat timing should
  judge the SRAM paths again with the real macros.

The sign-off run also prints notes on what its own checks leave out. Those
that the chip team needs are listed below with release 1.2's figures
(run R26).

- DRC: each draw reads 95 of the 475 windows of the die. Within them the
  deck reports 82,234 markers in 14 rules that the kit's stock
  blocks carry too and that the deck does not judge, so that the chip's
  own deck can be set for them:

  ================ =======
  rule             markers
  ================ =======
  V7.M8.AUX.2       15,110
  V4.M5.AUX.2       14,870
  V6.M7.AUX.2       11,274
  V5.M6.AUX.2       11,256
  M1.S.2             9,726
  LIG.S.4-5          9,369
  V2.M3.AUX.2        7,039
  M4.S.5             2,465
  M5.S.5               459
  LIG.LISD.S.7         328
  V0.S.1               257
  M4.S.3                49
  M4.S.4                21
  GATE.S.1              11
  ================ =======

- LVS: the kit has no LVS deck. The GDS's metal and vias were traced to
  the cells' pins and set against the netlist, no device was extracted, and
  the SRAMs were taken as their LEF pins.
- Equivalence: sign-off compares the netlist with the RTL with ``scan_en``
  at 0 and leaves the ``scan_out`` ports out. The shift simulation of the
  routed netlist covers the chains.
- Power: the switching activity comes from a simulation without cell
  delays, so glitches are not counted.
- IR drop: static, with ideal supplies at the 78 feed points of each rail.
