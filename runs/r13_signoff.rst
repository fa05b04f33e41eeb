R13 full sign-off run of the run R12 layout: SIGNOFF PASS
=========================================================

``signoff run --record`` on the routed layout of the flow at commit d50941b
(router wires on M2 to M7; run R12), with the pending list of commit
1034c79: routed DEF, GDS and synthesized netlist, six cores, both modes
(func and shift), every corner, 50 minutes. The layout's placement is that
of runs R09 to R11; only the routing changed.

The sign-off command's summary, with its notes left out::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 35 s
  PASS  design       14 of 14 items passed, 51 s
  PASS  structure    7 of 7 items passed, 62 s
  PASS  placement    4 of 4 items passed, 66 s
  PASS  crossings    6 of 6 items passed, 253 s
  PASS  grid         7 of 7 items passed, 276 s
  PASS  equiv        6 of 6 items passed, 280 s
  PASS  lvs          7 of 7 items passed, 414 s
  PASS  bench        15 of 15 items passed, 467 s
  PASS  coverage     3 of 3 items passed, 476 s
  PASS  parasitics   3 of 3 items passed, 690 s
  PASS  electrical   13 of 13 items passed, 690 s
  PASS  slack        39 of 39 items passed, 694 s
  PASS  corners      11 of 11 items passed, 694 s
  PASS  macros       11 of 11 items passed, 1000 s
  PASS  power        4 of 4 items passed, 1095 s
  PASS  rtl          7 of 7 items passed, 1332 s
  PASS  ir           2 of 2 items passed, 1374 s
  PASS  routing      6 of 6 items passed, 1534 s
  PASS  gatesim      22 of 22 items passed, 1888 s
  PASS  drc          3 of 3 items passed, 2091 s
  PASS  mutants      2 of 2 items passed, 2230 s
  PASS  exceptions   3 of 3 items passed, 2977 s
  PASS  clocks       16 of 16 items passed, 2977 s
  PASS  constrained  19 of 19 items passed, 2978 s
  PASS  sdc          21 of 21 items passed, 2979 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS magpie_tsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes that the command printed and that bear on the result: paths that
touch the SRAM macros are estimates (their timing views are typical only);
one set of RC rules serves the slow and the fast corner; the DRC deck ran
on 95 of the die's 475 windows, and 81,881 markers lie in rules that stock
blocks break too and are not judged; equivalence was compared with
``scan_en`` at 0 and the scan outputs left out; the SRAMs are black boxes
in LVS, and the kit has no LVS deck, so the GDS's metal and vias were traced
to the cells' pins with no device extracted; power and IR drop of the SRAMs
come from the specification's estimates.

Figures (sign-off's own extraction):

=============================== ==========================================
item                            result
=============================== ==========================================
setup, func, SS                 +58.2 ps (u_view0 lane FMA, b_q to s0_product_word)
setup, func, TT and FF          +173.2 ps and +221.2 ps
setup, shift, SS                +649.8 ps (lockup latch to a cfg_clk flop)
hold, SS, TT and FF             +27.2, +16.1 and +9.4 ps, the same in both modes
output setup and hold at SS/FF  +131.0 ps (fill0_rsp_ready), +37.9 ps (desc0_data)
clock pin slew at TT            25.5 ps worst (at most 60), 0 of 29,112 pins over
port skew, gpu_clk              10.5 ps at SS (at most 42.6), 2,622 port registers
clock skew, latency             33.9 ps; 282 ps mean arrival at SS
electrical                      0 slew or capacitance misses; 0 ports without a buffer
static IR drop                  VDD 2.38%, VSS 2.89% (at most 3%)
power, workload, TT             85.0 mW, of which 53.3 mW the SRAM estimates
DRC                             0 markers of judged rules in 95 of 475 windows
routing                         711,603 um of wire, 995,100 vias, 0 opens, 0 shorts
coverage                        lines 99.8%, branches 99.8%
mutants                         28 of 30 (93.3%), 20 of 20 in control
size                            90,102 cells, buffers and ties aside
=============================== ==========================================

The project's own checks on the same layout (``make checks checks-route
check-walker-route dft-route equiv-route``): floorplan 63.7% of the L
routed, 16 scan chains of 1,818 to 1,820 flops shifting in 2,028 cycles on
the routed netlist, SLVT 5.5%, clock pin slew 44.9 ps worst at TT in the
project's own report, walker loop 762 endpoints with worst setup +86.7 ps at
SS and hold +16.6 ps at FF, four-state check passing, and the routed
netlist EQUIVALENT to the RTL with scan held off.

Four further draws of the DRC sample on the same layout (``signoff run
--only drc --seed N`` for N = 2 to 5, each in its own folder) passed, each
with 0 markers of judged rules. Together with the run's own draw they read
at least 255 distinct windows that hold cell contacts, of the die's 475
(counted from the window files that the runs left; the notch and the macro
areas hold none).

A clean clone of commit 1034c79 ran ``.ci/run`` with an empty HOME on this
machine and passed.

runs/signoff.csv now holds this run's figures.
