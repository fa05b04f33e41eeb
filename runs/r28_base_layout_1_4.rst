R28 release 1.4 base layout trials
==================================

Release 1.4 is a new base layout at 800 ps. Release 1.3's rate limit is
folded into rtl/ (commit 8e18e97), the layout gets spare cells, and the
hold buffers that the routed design does not need are not built in. The
outline, ports, pins and pin order are release 1.2's. Each trial below was
built from an empty layout folder with the flow of its commit, and judged
on the routed design in the flow's own extraction unless sign-off is
named. The layout flow takes about five minutes here.

The fold
--------

The three patches of release 1.3 applied to main as they stood. The
patched bench and model equal the locked copies, and ``signoff run --only
lock,design,bench`` passed with lock 3 of 3, design 14 of 14 and bench 16
of 16. The new RTL fault ``limit_axis_swap`` (each walker caps its run's y
axis by its view's x limit) fails the bench: a clone with the patch
applied failed ``signoff run --only bench``. Synthesis of the folded RTL
gives 87,027 cells and 29,138 registers, against release 1.2's 87,316 and
29,104.

Hold buffers on release 1.2's layout
------------------------------------

We counted first how many of release 1.2's 7,474 routed hold buffers the
layout could lose: a buffer is not needed when every endpoint behind it
keeps 3.5 ps at SS, TT and FF in both modes without it, a chain losing its
buffers from the driver's end as the flow's removal does (``make
report-hold`` tables, ``scripts/hold_classes.py --margin 3.5``). N is 4,149
in the flow's extraction and 3,946 in sign-off's, so the target is at most
7,474 - 4,149 = 3,325.

===================== ======= ====== ========== ========== ==============================
class                 buffers needed not needed not needed cause
                                     (flow)     (sign-off)
===================== ======= ====== ========== ========== ==============================
functional data       3,081   236    2,845      2,711      padding at global routing
                                                           and in the routed ECO
input ports           1,809   1,746  63         42         0 ps input budget against
                                                           about 190 ps of insertion at FF
scan between leaves   1,891   668    1,223      1,180      capture leaf later than the
                                                           launch leaf; padding
SRAM inputs           62      44     18         13         SRAM clocked ahead of its
                                                           registers
ahead of a gate       613     613    0          0          chain drives logic
mixed, lockup latch   18      18     0          0          chain branches or crosses
total                 7,474   3,325  4,149      3,946
===================== ======= ====== ========== ========== ==============================

By stage, the tree stage added 3,867 (1,019 not needed), global routing
2,483 (2,136) and the routed ECO 1,124 (994). The stage's buffers were
told apart by name, comparing the hold buffers of each stage's database.
The largest cause is padding: the layout tool's hold repair also pads
endpoints that already meet its margin. At global routing it inserted
2,362 buffers while 8 endpoints were under 5.5 ps, and the routed ECO's
log reads "1142 endpoints meet hold too narrowly ... They are padded" for
its 1,124. The measured loss from one estimate to the next is larger than
the margins allow for (99th percentile at FF 6.2 ps from the tree's
estimate to global routing and 6.2 ps from global routing to the routed
extraction), so the margins themselves were kept. From the flow's to
sign-off's extraction the median loss is 0.36 ps and the 99th percentile
2.15 ps, but 13 endpoints, all on input port paths, lost more than 3.2 ps
(9.3 ps at ``u_input.port_data[683]``).

Trials
------

========= ==================================================== ======= ====== ======= ======== ======
trial     change                                               setup   hold   hold    overflow spare
                                                               SS ps   FF ps  buffers edges    groups
========= ==================================================== ======= ====== ======= ======== ======
1         folded RTL; 57 groups on a 23 um grid; release 1.2's +13.2   +9.6   7,880   6        57
          hold flow
2         routed removal at 3.5 ps in both modes before the    +13.1   +6.1   6,234   6        57
          routed ECO's repair
3         groups on a 12.1 um grid; scan hops climb through    +30.9   +6.9   6,474   17       176
          every other leaf of a window
4         repair only where an endpoint misses the margin (no  +20.8   +3.6   3,135   21       176
          padding)
5         input ports repaired at 3.5 ps in a session of FF    +20.8   +3.6   3,262   21       176
          alone
6         the placement cursor no longer moves the grid        +12.6   +3.6   2,905   4        210
7         grid spread evenly over the core                     +26.8   +3.6   3,040   6        211
8         checkerboard of 12.1 um with groups added where a    +19.6   +3.6   3,034   8        162
          kind is out of reach; spare clocks by domain
no spares trial 4's flow without spares                        n/a     n/a    2,862   12       0
========= ==================================================== ======= ====== ======= ======== ======

Trial 2 removed 3,321 buffers from the routed design, but its repair put
2,480 back: with padding still on, every endpoint that the removal left
under the margin by a little, and many that met it, got buffers again.
Trial 4 turned the padding off at every stage; its global routing ended
with 4,343 hold buffers where trial 3 had 7,075, and its routed ECO
removed 1,429 and added 221. Trial 3's reorder leaves 3,478 hops
between clock leaves (22,664 before it). With the new order and no
padding, the scan hop class fell from release 1.2's 1,891 buffers to 710 on
trial 8.

Sign-off's ``--only slack,electrical,clocks`` on trial 4 failed hold at FF
in both modes: 8 of 59,559 endpoints, all input port paths into the fill
and primitive port registers, by up to -0.68 ps
(``fill0_rsp_data[211]`` into ``u_view0.u_fill.rsp_data[211]``). The same
endpoint kept +3.9 ps in the flow's session with SS and FF loaded and
-0.70 ps in a session of FF alone on the same SPEF. The port budgets count
from the register that the constraints pick nearest the mean clock
arrival at every loaded corner: with SS and FF it was
``u_view1.u_cache.c_set[0]``, clocked at 173.7 ps at FF, and with FF alone
``u_regs.u_gpu.count[155]``, clocked at 171.6 ps, as sign-off picks it.
Trial 5 adds a session of FF alone after the routed ECO, which repairs the
input ports' paths at 3.5 ps with every other net held; sign-off's slack
then passed 39 of 39 and electrical 13 of 13.

On trial 3 the floorplan check found the groups of a row 15.4 um apart:
the placement script reused the grid's x as its cell cursor (trial 6 fixes
it). The design review of the spare section (findings C1 to C7) then
found that the check measured to the nearest cell of any kind, while a
fix needs a spare of its own kind: on trial 7 the farthest row point lay
13.6 um from an AO22. Trial 8 puts the single kinds in the group's middle,
stands the groups on a checkerboard and adds groups where a kind is out of
reach; every kind then lies within 12.1 um of every row point (the AO22
within 12.03 um, the farthest), and the floorplan check passes. Trial 8
hangs 319 spare flops on ``gpu_clk`` below unit gates and 5 on ``cfg_clk``
below the update data's register gate.

A whole ``make signoff SIGNOFF_FLAGS=--record`` on trial 7 failed one
check: ``equiv`` left 303 of 29,504 registers' next states undecided, all
spare flops, which have no counterpart in the synthesized netlist. Since
trial 8 the equivalence check takes the synthesized netlist with the
layout's spares added by name (``flow/synth_spares.tcl``); on trial 8
``equiv``, ``crossings``, ``structure`` and ``size`` passed. The rest of
that whole run on trial 7 passed as far as it went (below).

Trial 8's hold buffers by class (``make report-hold``, flow extraction):
functional data 263, input ports 1,417, scan between leaves 710, hops into
or out of a spare flop 36, SRAM inputs 256, ahead of a gate 324, mixed 33,
lockup latch 1. By the rule above, 3 of its 3,040 buffers are not needed.
The SRAM input class grew from 62 to 256: release 1.2's padding had given
those endpoints room that the routed design now gives them buffers for.

Clock insertion
---------------

Trial 8's tree reached the port registers 32.7 ps earlier at SS and 20.4 ps
earlier at FF than release 1.2's (hand-off arrival 280.1 and 166.3 ps
against 312.8 and 186.7 ps, ``make report-arrivals``), and on trial 7 by
30.3 and 16.2 ps; the tree builder's result moved with the placement.
The parent balances to release 1.2's figures, so trials 9 to 13 put buffers
between ``gpu_clk``'s pin and the tree's root, which shifts every register
alike and changes no skew inside the block. Placed where the tool chose,
two BUFx4 drove the long wire from the pin themselves and added 68 and
36 ps. Beside the root buffer:

======= ======================== ============ ============ =======
trial   root delay               SS ps        FF ps        hold
                                                           buffers
======= ======================== ============ ============ =======
9       two BUFx4                330.1        195.1        n/a
10      one BUFx2                299.9        176.9        3,157
11      one BUFx4                304.4        180.0        3,222
12      two BUFx2                317.4        186.7        3,204
13      BUFx3 and BUFx2          315.4        185.7        3,343
======= ======================== ============ ============ =======

The gap is 1.6 times larger at SS than at FF, about a buffer's ratio
between the corners, so only whole buffers were tried. Trial 13 came
closest in insertion but ended over the hold buffer target; trial 12
(+4.6 ps at SS, 0.0 ps at FF) is the release's. The hold buffers move by
a few hundred between such trials, mostly at the input ports, whose
budgets count from a reference register that the repair sessions pick
anew.

Not done
--------

- No metal-only fix was tried on the spares.
- The overflow edges stay listed in signoff/pending: 4 of trial 8's 8 sit
  on the die's bottom gcell row beside the fill port pins and were there
  on the trial without spares too; detailed routing ends with no
  violation.
- The port hold session's cause, the reference register picked with two
  corners loaded, also applies at SS and TT; there the input ports keep
  more than 7 ps and sign-off judges them.
