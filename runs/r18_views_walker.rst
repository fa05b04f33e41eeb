R18 hand-off views and the walker loop report
=============================================

Two deliverables of the statement of work, the views that chip integration
receives and the report of every walker loop endpoint, are built from the
released layout (the routed design of run R15, rebuilt unchanged) by
``make views`` and ``make walker-report`` at commit 8790fde.

Views
-----

The layout tool's abstract drew every shape of the layout: 117,418
obstruction shapes on 16 layers, implants and the pad layer among them, in
5.2 MB, which would let a parent router use the block's free tracks. The
abstract now blocks M1 to M9 over the L with 3,909 rectangles, with one
free track around each signal pin on its layer and the M9 supply straps
left open, and has no shape in the notch. The GDS had the die area as the
bounding rectangle and carried the DEF's placement blockages, the notch
among them, on a layer that no mask uses. Its die area is now the L, and
the blockages are left out.

``make views`` then checks every view. Its lines on the released layout:

::

    CHECK abstract SIZE 243.9 x 187.6 um is the DEF's die
    CHECK notch: none of 2738 pin shapes and 3909 obstruction rectangles enters it
    CHECK M4 obstruction covers 99.86% of the L, 99.87% with the block's own pins there
    CHECK M9 obstruction covers 77.66% of the L, 97.06% with the block's own pins there
    CHECK 2708 signal pins in the LEF are exactly the netlist's ports
    CHECK left edge: 706 pins on M4 M6
    CHECK magpie_tsu.gds: no shape of its 46 layers enters the notch
    CHECK corners: 5394 arcs in both Liberty views (0 in one only), 16490 tables; FF not below SS
          at 0 of 199110 delay points, 0 of 162176 setup and 0 of 162048 hold points with the clock
          insertion added back
    PASS views

Setup and hold in the models are referred to the block's clock pin, and
the clock insertion shrinks more from SS to FF than most data paths do, so
115,655 setup and 2,072 hold points are not lower at FF as read. The check
compares them with the clock's largest insertion added back, and every
point is then faster at FF.

Every port group meets its budget in both models (doc/port_timing.rst).
The smallest setup slack is 129.8 ps (``fill1_rsp_data``) and the smallest
hold slack 13.1 ps (``reg_we``). No data port reaches an SRAM pin without
a register between, so no arc of the models rests on the SRAMs' models.

Walker loop
-----------

The report (runs/walker_loop.rpt) lists the 762 loop endpoints with their
setup and hold slack at SS and at FF on the routed design with the flow's
extraction, then the worst paths of the loop's stages and the worst loop
path in full.

=============== ========== ========== ========== ==========
design          setup SS   hold SS    setup FF   hold FF
=============== ========== ========== ========== ==========
placed          +71.4 ps   +63.8 ps   +433.3 ps  +27.7 ps
routed          +81.8 ps   +45.1 ps   +445.3 ps  +16.0 ps
=============== ========== ========== ========== ==========

The worst setup path is accumulator 2 of view 0, from ``acc[2][0]`` to
``acc[2][26]`` through 17 cells. The worst hold at FF is the position
register's reload of ``cx`` from ``cx_lo``. The check finds no exception
on the loop in three ways: every endpoint's worst setup and hold paths are
plain ``gpu_clk`` checks captured one period after launch (setup) or at
launch (hold), with no path delay; no multicycle, false path, path delay
or disabled arc in the constraints meets the loop; and no loop pin is
made constant by case analysis (16,430 loop pins; the 1,672 scan enable
pins of the walker's flops are held at 0 and none lies on the loop).

Checks seen to fail
-------------------

Each was run once on a bad input in a scratch copy, never committed.

=========================== ============================================ ==========================================
check                       bad input                                    what it reported
=========================== ============================================ ==========================================
views                       abstract with an obstruction rectangle       1 shapes lie in the notch
                            in the notch
views                       ``desc0_valid`` moved 1 um off the notch     off the notch floor edge
                            floor
views                       FF model copied from the SS one              holds library magpie_tsu_SS; 523334
                                                                         points are not faster at FF
views                       truncated SPEF, empty shift constraints,     FAIL views for each
                            truncated Liberty
views                       the GDS before its die area was drawn as     shapes in the notch on 2 layers
                            the L                                        (235/0 and 31/0)
port timing table           no list of the ports' reach into the SRAMs   fails, missing file
walker loop report          multicycle of 2 on one accumulator bit       multicycle path at SS on 1 loop
                            (the fault of the sign-off configuration)    endpoint, captured 1677 ps after launch
walker loop report          false path to the same bit                   false path, no setup check
walker loop report          max delay of 600 ps to the same bit          path delay, negative setup slack
walker loop report          case analysis on ``seg_start``'s output      16 loop pins made constant
walker loop report          false path from ``acc[26]`` to ``acc[27]``   the constraint reaches the loop
=========================== ============================================ ==========================================

Not checked: the abstract against the GDS beyond the view check's own
tests, and the models against flat timing of a parent.
