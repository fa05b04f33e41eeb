R15 hold buffers by class, their causes, and the fixes
=====================================================

The R13 layout carried 6,762 hold buffers (6.5% of its cells) and still
signed off at +9.4 ps of hold at FF. ``make report-hold`` classifies every
endpoint behind a hold buffer (scripts/report_hold.tcl, one session a
corner and mode, then scripts/hold_classes.py). For each endpoint it gives
the buffers on its chain, its hold slack, the chain's delay, the slack
without the chain, the clock latencies and the credit for the shared clock
path. An endpoint needs its buffers at a corner and mode where its slack
without the chain is negative.

Classes on the R13 layout
-------------------------

Read from the R13 routed DEF with sign-off's own extraction at each corner,
in both modes. Buffers are counted once, in the class of the loads they
drive. Skew is the capture clock latency less the launch latency at
FF, before the credit for the shared path. Slack columns are medians at FF.

===================== ========= ======= ===== ======= ===== ====== ======================================
class                 endpoints buffers slack without skew  credit needed at (endpoints)
===================== ========= ======= ===== ======= ===== ====== ======================================
scan between leaves   2,366     2,489   22.9  5.8     23.9  11.8   none 1,990; FF 191; FF, TT 163; all 22
input ports           1,251     2,104   28.4  -19.9   21.4  0      FF, TT 649; all 508; FF 35; none 59
functional data       1,351     1,381   25.1  10.2    24.8  4.5    none 1,337; FF, TT 8; FF 4; all 2
SRAM inputs           507       649     32.3  -29.3   42.1  8.7    FF, TT 323; FF 150; none 34
ahead of a gate       148       107                                (hold buffer on a gate's input)
mixed loads                     32
===================== ========= ======= ===== ======= ===== ====== ======================================

No hop between two flops of one clock leaf had a hold buffer, nor did a
lockup latch, an output port or a clock gate enable. Each endpoint needed
its buffers in both modes or in neither, since the hold checks and the
clocks are the same in func and shift. For functional data inputs with
several fan-in paths, the slack without the chain is that of the worst
path, which need not run through the chain, so "none" is an upper bound
there. For scan inputs, with one fan-in, it is exact.

Causes
------

- Margin. A buffered scan hop would have met hold at every corner without
  its buffer in 1,990 of 2,366 cases. The flat 10 ps margin after the tree
  and after global routing asked for more than the estimates miss by: the
  per-endpoint loss from each stage's estimate to the next is 1.8 ps (tree
  to global routing), 1.7 ps (global routing to routed extraction) and
  1.1 ps (routed extraction to sign-off) at the 99th percentile, and at most
  3.2 ps from the routed extraction to sign-off (scripts/compare_hold.py on
  dumps of scripts/report_hold_estimate.tcl; table and derivation in the
  plan, section "Hold margins"). The smallest delay cell (HB1xp67, about 20 ps at
  FF) then overshoots, so buffered ends sit 20 to 30 ps above zero.
- Skew between chain neighbours. The buffered hops all join two leaves,
  nearly all behind clock gates, whose capture clock came 23.9 ps after the
  launch clock at FF; the shared path credits back 11.8 ps of the derate.
- SRAM clock branch. Each SRAM's clock buffer hung beside a leaf buffer, up
  to 76 um away, and the SRAMs were clocked 42 ps after their launching
  registers at FF, against the macros' 50 ps hold time.
- Input ports. The port budget counts from the mean register arrival, as
  the reference pin's early arrival, while the capture register's late
  arrival has no shared path to credit the 5% derate back: 21.4 ps of skew
  at FF before 8 ps of uncertainty and the hold time.

Changes tried
-------------

Each row is a full layout from the same synthesis, with the flow's own
figures after the routed ECO. Row R13 is the flow of commit d50941b.

====== ================================================ ======== ======== ======== ======== ======= ========
run    change against R13                               buffers  buffers  buffers  setup SS hold FF gcell
                                                        tree     GR       final    ps       ps      over
====== ================================================ ======== ======== ======== ======== ======= ========
R13    margins 10 / 10 / 5 ps                           4,989    6,350    6,762    +49.5    +9.9    0
a      margins 2 / 4 / 3                                4,350    6,511    6,786    +50.0    +7.6    0
b      a, SRAM clock a level up                         3,587    6,017    6,318    +26.4    +7.6    4
c      a, tree setup margin 25, GR setup only on a miss 4,306    6,763    7,133    +10.9    +8.0    1
d      c, SRAM clock a level up                         3,589    6,040    6,321    +13.0    +7.7    3
e      f, input port registers clocked a level early    5,036    7,240    7,681    +39.3    +8.6    2
f      margins 7 / 5 / 3.5, SRAM clock a level up       3,686    6,005    6,301    +37.6    +9.0    1
g      f, GR setup repair on failing paths only         3,686    6,006    6,343    +4.6     +8.9    4
h      g, no hold repair after the tree                 82       4,817    5,856    +7.3     +8.8    1
i      g, scan leaves by clock arrival                  3,760    5,388    5,731    +17.6    +8.0    1
j      f, scan leaves by clock arrival                  3,760    5,386    5,696    +48.5    +8.0    1
k      j without the SRAM change                        4,107    6,678    7,272    +32.0    +8.2    2
l      j, routability-driven global placement           3,842    6,043    6,495    +30.8    +6.2    1
n      j, placement density 0.65                        4,878    7,406    7,872    +32.7    +8.7    6
R15    j, with the scan reorder's end fixed (below)     3,760    5,381    5,701    +38.5    +8.0    4
====== ================================================ ======== ======== ======== ======== ======= ========

Row j is the flow of this run: margins of 7, 5 and 3.5 ps, the SRAM clock
buffer driven from the net one level above the leaf buffer's input, and in
each run of a chain the leaves taken in windows of eight, latest clock
arrival first. Row R15 is the same flow with the fault below mended, and
is the layout that run R16 signs off.

Findings from the rows:

- The SRAM change halves the SRAM inputs' buffers (649 to 323, flow's
  extraction). It takes setup slack from the paths into the SRAMs, which
  had 113 ps at SS on R13.
- Global routing adds 1,600 to 2,500 buffers whatever the margins. Its
  setup repair resizes about 6,000 cells for a miss of a few picoseconds,
  but repairing only the failing paths (g against f) left the count where
  it was and cost 33 ps of setup, so it was not kept. Leaving all hold
  repair to global routing (h) gave the lowest count but left setup at
  +7.3 ps and 1,039 buffers to the ECO, and was not kept.
- Clocking the input ports' registers a level early (e) made things worse:
  their fan-out paths and scan hops then took more buffers than the ports
  saved. The input ports' need stays a cost of the port budget, which the
  specification sets.
- Runs that differ only in margins or order vary by several hundred
  buffers (a against k, j against k), so each finding above rests on the
  class counts rather than on the totals alone.

A fault in the scan reorder
---------------------------

The first layout of row j failed the workload on the routed netlist in
sign-off's power run (view 1's descriptors differed from the model), and
the equivalence check of the routed netlist against the RTL ended without
a proof, with 9,872 registers unpaired. Rows a and f passed the same run
and row k failed it, which put the fault in the new leaf order. On the
placed design the chain ends through a repeater that repair had also given
a functional load (chain 1: ``load_slew8393`` drove the scan_out port's
buffer and a load of ``u_view1.u_fill.rsp_data[16]``). Once the leaf order
changed the chain's last flop, the reorder moved that repeater's input to
the new last flop, and the functional load with it. The reorder now moves
only the repeaters between the port and the chain that feed nothing else.
The old order could have met the same fault whenever a chain's last flop
changed; the R13 netlist was proved equal to the RTL, so that layout was
not affected.

Classes after (flow's extraction, R15 layout)
---------------------------------------------

===================== ========= ======= ===== ======= ====================================================
class                 endpoints buffers slack without needed at (endpoints)
===================== ========= ======= ===== ======= ====================================================
scan between leaves   2,051     2,246   24.1  6.4     none 1,777; FF 162; FF, TT 96; all 16
input ports           1,227     1,712   22.3  -20.6   all 696; FF, TT 226; FF 161; FF, SS 119; none 25
functional data       1,217     1,248   26.4  11.0    none 1,214; FF 2; all 1
SRAM inputs           317       323     36.1  -7.4    FF 183; FF, TT 57; none 77
ahead of a gate       115       84
output ports          77        79      31.8  5.3     none 77
mixed loads                     9
===================== ========= ======= ===== ======= ====================================================

Totals
------

Sign-off figures of the R15 layout are those of run R16 (the release run
on this layout).

=========================== ================ ================
figure                      R13              R15 layout (R16)
=========================== ================ ================
hold buffers                6,762            5,701
placed cells                104,638          103,260
cell area, sign-off         17,771.6 um2     17,679.0 um2
power (workload, TT)        84.99 mW         84.95 mW
worst hold, sign-off        +9.4 ps (FF)     +8.3 ps (FF)
worst setup, sign-off       +58.2 ps (SS)    +48.6 ps (SS)
=========================== ================ ================

The hold buffers fell by 1,061 (16%), the cells by 1,378 and the cell area
by 93 um2 (0.5%). Power moved by 0.04 mW: hold buffers switch little, and
the macros and the clock network dominate the figure. Setup at SS gave up
9.6 ps; its worst paths are FMA product paths.

Not fixed, and unchecked
------------------------

- Global routing, before and after the ECO, leaves gcell edges a track
  over their adjusted capacity among the pin-dense FMA cells near the die
  centre, with free tracks under them: four on the R15 layout, and one to
  six in the rows above. Detailed routing and the ECO's routing end with no
  violation. Adjustments of 0.1 on M4 to M7 and 0.45 on M2 only moved the
  edge, and routability-driven placement (l) and a lower density (n) did
  not clear it, so the project's CI gate lists both overflow figures as
  open in signoff/pending.
- The scan hops remain the largest class. Most of their buffers still
  serve only the 7 ps margin after the tree (median slack without the
  chain 6.4 ps), and the repair's smallest cell overshoots by 20 ps or so.
- The input ports' buffers stay; their cause is the port budget itself.
- The class "ahead of a gate" counts hold buffers that drive a gate's input
  rather than an endpoint; their endpoints are not traced.
