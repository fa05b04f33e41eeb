Magpie-TSU integration notes
============================

These notes are for the chip team that places Magpie-TSU in the GPU. The
ports, fields and registers are in the Magpie-TSU interface note. The
figures here are from the signed-off layout: the routed design of the flow
at commit 60feabf (run R15), judged by sign-off run R16 at the release
bars, unless a figure names another run.

Outline and pins
----------------

The block's bounding rectangle is 243.9 x 187.6 um. The upper-right
0.4 W by 0.45 H (97.56 x 84.46 um) belongs to the rasterizer's macro: our
layout holds no cell, row, pin or wire there. The die in our database is
the full rectangle with the notch blocked on every layer, and the abstract
for the parent describes the L.

======================= ============ ========== ==================================
pins                    edge         layers     notes
======================= ============ ========== ==================================
prim_*                  left         M4, M6     spread along the edge
desc0_*                 notch floor  M5, M7     the horizontal edge inside the L
desc1_*                 notch wall   M4, M6     the vertical edge inside the L
fill0_*, fill1_*        bottom       M5, M7
reg_*, clocks, resets   bottom       M5, M7
scan_en, scan_*         bottom       M5, M7
VDD, VSS                over all     M8, M9     the mesh straps
======================= ============ ========== ==================================

Signal wires use M2 to M7 only, with M1 for the cells and rails. M8 and
M9 carry power, so the parent may route over the block on M8 and above only
where its own grid allows.

Clocks and resets
-----------------

``gpu_clk`` runs at 851 ps and ``cfg_clk`` at 5 ns, asynchronous to each
other. Each port's budget counts from the mean clock arrival at the block's
port registers, so the parent should balance its tree to the block's clock
pins with the block's own insertion delay taken into account. The clock
report of each layout gives that insertion delay. In sign-off run R16 the
mean clock arrival at the port registers is 285 ps at SS, 206 ps at TT and
162 ps at FF for ``gpu_clk``, and 121, 87 and 69 ps for ``cfg_clk``, with
at most 13.6 ps of spread among the ``gpu_clk`` port registers. The SRAM
macros are clocked from the register tree one level above a leaf buffer. At
FF their clock pins see the edge at 163 ps (median, flow's extraction, run
R15) against 172 ps at the registers, where the R13 layout had them at 190
ps (sign-off's extraction).

Both resets are asynchronous and active low. They must overlap for at
least two ``cfg_clk`` edges at power-up, with both clocks running, so that
neither side sees a stale handshake from the other before its own reset.
After that, each reset may be asserted alone at any time, with the outcomes
given in the interface note.

Scan
----

``scan_en`` at 1 shifts all 16 chains. Both clocks must then come from the
tester at 10 ns, in phase. Every chain starts at ``scan_in[n]`` and ends at
``scan_out[n]`` on the bottom edge. The chains hold 1,818 to 1,820 flops,
and a chain inverts when its length is odd, since the scan flops have only
an inverted output: in the layout of run R15, chains 1 to 4, 6 and 11 to 15
invert and the other six do not, and chains 5 to 8 each pass two lockup
latches. The shift simulation on the final netlist reports each chain's
length and inversion (``build/dft_route/scan_sim.log``), and the tester's
patterns must be taken from that report, since the chains are stitched
again with each layout. In functional
use ``scan_en`` must be tied to 0.

Power
-----

The block's supply pins are its M8 and M9 mesh straps. The static drop is to
be judged with feed points on the M9 straps at the parent grid's via pitch.
Run R16 read 2.38% on VDD and 2.89% on VSS with feed points on the M9
straps at that pitch, against the 3% limit per rail, which is this block's
share. The parent's own grid drop adds to it, so the parent must hold its
share to its own limit.

The workload draws 85.0 mW at TT (run R16), split as follows.

=============================== ========== ===========================================
part                            mW         what it is
=============================== ========== ===========================================
8 tile banks (256x64)           38.5       26.5 kit Liberty, 12.0 specification estimate
4 tag arrays (64x28)            14.8       13.2 kit Liberty, 1.6 specification estimate
clock network                   15.7       826 clock buffers and 4,254 clock gates
registers                       11.1
other logic                     5.0
=============================== ========== ===========================================

The sign-off command adds the specification's estimates (1.5 mW per bank,
0.4 mW per tag array) to the power of the kit's fakeram Liberty. That
Liberty charges 1.345 pJ on every clock edge of every macro, enabled or not,
which is 3.16 mW per macro, plus 0.13 mW of leakage, and the kit gives the
same figures for every fakeram size. We read them as placeholders rather
than as a model of these arrays. With the estimate added on top, the SRAM
power is counted twice, so the 85.0 mW is an upper bound. The drop is
highest at the tag arrays, each of which carries 3.7 mW in 14.6 x 6 um.
With the specification's estimates alone on the macros, the same grid and
feed points read 0.84% on VDD and 0.68% on VSS on the R13 layout, so the
drop figures are pessimistic by about a factor of three. The parent should
budget the SRAMs from the real macros' data when it has them.

Hand-off views
--------------

``make views`` builds the hand-off views under ``build/views/`` from the
routed database: the GDS, DEF, final netlist and SPEF, the LEF abstract of
the L, Liberty timing views at SS and FF (each written in a session with
only its own corner loaded), and the functional and shift constraints. The
Liberty views are written from the functional constraints without the
input driving cells, so that the parent's own drivers are not counted
twice.
