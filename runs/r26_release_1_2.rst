R26 release 1.2
===============

Release 1.2 is Magpie-TSU at the 1.25 GHz speed grade: ``gpu_clk`` at
800 ps with the function, ports, outline, modes, corners and power saving
of release 1.1. Its release commit is cee6e1d. Its layout is that of
commit 4c574cd: the one commit between them writes only the sign-off
record (runs/signoff.csv), the generated walker loop report and hand-off
tables, and the text of signoff/pending, none of them an input of
synthesis or the layout.

How it was run
--------------

All runs are in one clone of the main branch on this machine, whose build
folder started empty at commit 4c574cd.

1. ``make -j4 signoff SIGNOFF_FLAGS=--record`` at commit 4c574cd rebuilt
   synthesis and the layout to GDS, built and checked the hand-off views
   (``make views``, PASS), passed every project check (floorplan, scan,
   Vt, walker loop on the placed and routed design, clock report at SS, TT
   and FF, scan shift and four-state simulation of the routed netlist,
   equivalence of the routed netlist), and ended SIGNOFF PASS: 29 checks
   passed, the record written and not compared, none open. The idle power
   check and the power report then passed. It took 54.5 minutes.
2. The recorded runs/signoff.csv, the walker loop report and the hand-off
   tables were committed as cee6e1d, and the clone was brought to it.
3. ``signoff run --release`` at commit cee6e1d: SIGNOFF PASS, 30 checks passed, the
   record compared (21 of 21) and the five faults caught (5 of 5), in 42
   minutes:

   ::

     PASS  slack        39 of 39 items passed
     PASS  clocks       16 of 16 items passed
     PASS  goals        5 of 5 items passed
     PASS  faults       5 of 5 items passed
     PASS  record       21 of 21 items passed
     figures: ... power_mw=43.242 period_ns=0.8 setup_slack_ns=0.049275 hold_slack_ns=0.009396 ... logic_power_mw=20.28
     SIGNOFF PASS magpie_tsu: 30 passed; not applicable: frozen, antenna, rebuilt, levels
4. ``make signoff`` at commit cee6e1d, which compares the record: SIGNOFF PASS, 30 checks
   passed with the record compared (21 of 21) and the five faults; the
   idle power check (1.220 mW against 1.5 mW) and the power report
   (leakage outside the SRAMs 0.143 mW against 0.45 mW) passed. The build
   was up to date, so only the views' tables, the walker loop report and
   the sign-off ran again, in 44 minutes. The walker loop report differed
   from the committed one only in its layout commit line (cee6e1d against
   4c574cd), and the committed one was kept.

The sign-off command refuses ``--record`` together with ``--release``, as
in run R23.

Before and after
----------------

Release 1.1's figures are those of run R23 at 851 ps, and of run R24 where
that layout was timed at 800 ps. Release 1.2's are sign-off's in run R26
unless a row names another source.

============================== ======================== ======================= ==========================
figure                         release 1.1 (R23)        release 1.1 at 800 ps   release 1.2 (R26)
============================== ======================== ======================= ==========================
gpu_clk period                 851 ps                   800 ps                  800 ps
setup at SS, functional        +16.9 ps                 -30.1 ps, 67 failing    +49.3 ps
                                                        endpoints (R24)
setup at SS, shift             +636.3 ps                n/a                     +594.4 ps
hold at SS, TT, FF             +27.5, +13.9, +5.3 ps    unchanged               +28.1, +15.8, +9.4 ps
walker loop at SS, setup       +80.5 ps                 +29.5 ps                +79.5 ps
walker loop at FF, hold        +17.9 ps                 +17.9 ps                +16.2 ps
power outside the SRAMs        19.97 mW                 n/a                     20.28 mW (goal 22.5)
idle power outside the SRAMs   1.03 mW                  n/a                     1.22 mW (bound 1.5)
leakage outside the SRAMs      0.148 mW                 n/a                     0.143 mW (bound 0.45)
total power, workload at TT    42.5 mW                  n/a                     43.2 mW
SLVT share of cells            5.7%                     5.7%                    6.2%
hold buffers                   9,094                    9,094                   7,474
insertion at the port          283.9, 169.4 ps          n/a                     312.8, 186.7 ps
registers, SS and FF
port skew at SS                21.2 ps of 42.6          n/a                     16.6 ps of 40.0
clock pin slew at TT           32.3 ps                  n/a                     26.9 ps
static IR drop, VDD and VSS    0.77%, 0.95%             n/a                     0.78%, 0.96%
cells synthesized, routed      86,087; 103,913          n/a                     87,316; 103,231
gcell edges over at global     15                       n/a                     1
routing
DRC markers of unjudged rules  82,162 in 15 rules       n/a                     82,234 in 14 rules
mutants; coverage              30/30, 20/20; 99.8%      n/a                     30/30, 20/20; 99.8%
walker rate; primitive         1.000, 1.000; 24 x 1     n/a                     1.000, 1.000; 24 x 1
interval
============================== ======================== ======================= ==========================

The worst setup path at SS runs inside view 1's edge setup, from
``x_in[1][14]`` to ``u_x1[21]``, and the worst at TT and FF from
``prim_valid`` into a register gate of the primitive port register
(``clockgate$_15``). The worst hold path at FF is a scan hop in view 1's
plane unit (``final_q[1][1][14]`` to ``final_q[2][2][0]``, SI), and at SS
one in view 1's output stage.

Setup by group
--------------

Run R24 found 231 endpoints within 30 ps of a miss at 800 ps on release
1.1's layout, 67 of them failing, in ten groups; run R25's trial F, the
released layout, has 127 endpoints within 60 ps and none within 40 ps, in
OpenROAD with the flow's extraction:

============================== ================= ================
group                          R24 (release 1.1) R25 trial F
============================== ================= ================
prim_valid into u_input gates  -30.1 ps          +56.5 ps
view 0 plane unit              -21.9 ps          +44.0 ps
view 1 edge setup              -20.0 ps          +40.5 ps
view 0 edge setup              -16.2 ps          +42.7 ps
view 1 rate cache              -15.9 ps          over +60 ps
view 1 plane unit              -10.4 ps          +51.5 ps
fill1_req_ready into u_fill    -9.6 ps           +52.1 ps
view 0 rate cache              -5.7 ps           +57.3 ps
============================== ================= ================

Sign-off's own extraction reads the layout's worst at +49.3 ps, 8.8 ps
above the flow's extraction.

Power
-----

By kind, workload at TT (runs/r26_power_analysis.txt, generated from this
run's sign-off folder; release 1.1 from run R22's analysis):

====================== ======= =======
kind                   1.1 mW  1.2 mW
====================== ======= =======
clock buffers           4.881   4.829
clock gates             0.981   0.538
register clock pins     5.488   5.807
register data           3.778   3.912
logic                   3.791   4.125
hold buffers            0.308   0.284
port buffers            0.593   0.642
leakage                 1.695   1.690
SRAM macros            21.009  21.415
total                  42.525  43.242
====================== ======= =======

Release 1.1's 19.97 mW outside the SRAMs scales to 21.24 mW at 800 ps;
release 1.2 draws 20.28 mW. The clock gates draw 0.44 mW less, with the
DC variants kept out of the layout, and the register clock pins and the
logic draw more with the faster clock. The leakage outside the SRAMs fell
from 0.148 to 0.143 mW although SLVT rose by half a point. The unit
breakdown is in the generated analysis.

Idle, at TT (``make idle-power``):

===================== ======= =======
idle, at TT           1.1 mW  1.2 mW
===================== ======= =======
clock buffers           0.450   0.621
clock gates             0.038   0.032
registers               0.482   0.507
other cells             0.061   0.060
outside the SRAMs       1.030   1.220
SRAM macros             1.547   1.547
===================== ======= =======

Release 1.1's idle figure scales to 1.10 mW at 800 ps. The rest of the
rise is in the clock buffers: the primitive port registers now take the
free clock, so the branch to them and their register gates runs in
every idle cycle (review finding I7).

Clocks
------

The port registers' mean arrival in the hand-off views moved by +28.9 ps
at SS and +17.3 ps at FF (312.8 and 186.7 ps): a parent that balanced to
release 1.1's models must balance again (integration notes, section
"Clocks"). Sign-off's port skew is 16.6 ps at SS, at ``prim_ready``
(305.5 ps against a mean of 322.1 ps). Every SRAM is clocked before the
registers that launch into it (run R25), so release 1.1's open item on
view 0's data banks is closed.

What was not checked
--------------------

- Sign-off's ``rtl`` check notes that 20 of 89,501 compare points
  (``prep_first`` bits of view 0's rate cache among them) rest on 20,000
  random cycles rather than a proof. The ``equiv`` check of the routed
  netlist passed with no such note.
- The DRC deck read 95 of the die's 475 windows, as in every run.
- The flow's hold margins came from release 1.1's measurement (run R22)
  and were not measured again on this layout.
