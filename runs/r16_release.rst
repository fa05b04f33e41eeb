R16 sign-off at the release bars, layout of commit 60feabf
=========================================================

The layout is the flow of commit 60feabf (run R15). A clean clone of that
commit rebuilt it to the same routed DEF and passed the project's checks
(floorplan, scan, Vt, walker loop, routed clocks, scan shift, four-state,
equivalence, hand-off views). Sign-off ran in two passes, since the
figures had moved:

- ``signoff run --record --only placement,routing,power,slack,size,goals``
  renewed those checks' figures in runs/signoff.csv. Its goals item failed
  as expected, because the bench was not in that pass.
- ``signoff run --release -j 5`` then ran every check, with the project's
  faults, in about 65 minutes.

Verdict::

  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       4 of 4 items passed, 153 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS magpie_tsu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Faults, each planted in a copy of the project::

  unreset_fill_ready      the command exited with 2 and printed 'FAIL fill0_rsp_ready'
  turned_tag_macros       the command exited with 2 and printed 'is placed R180'
  walker_primitive_pause  caught by bench:run/test=workload: BENCH FAIL [35265.865 ns,
                          cycle 41440] walker 0 took 0.973 coarse entries per cycle, under one
  cut_scan_chain          the command exited with 2 and printed 'pattern never seen at scan_out'

Figures
-------

=============================== ======================= =======================
figure                          R13                     R16
=============================== ======================= =======================
setup at SS, func / shift       +58.2 / +649.8 ps       +48.6 / +644.2 ps
hold at SS / TT / FF            +27.2 / +16.1 / +9.4 ps +23.4 / +13.3 / +8.3 ps
clock pin slew at TT            25.5 ps                 25.7 ps
gpu_clk port spread at SS       10.5 ps                 13.6 ps
IR drop VDD / VSS               2.38 / 2.89%            2.38 / 2.89%
power, workload at TT           84.99 mW                84.95 mW
cell area                       17,771.6 um2            17,679.0 um2
wire length                     711,603 um              714,497 um
coverage, lines / branches      99.8 / 99.8%            99.8 / 99.8%
mutants, all / control          28 of 30 / 20 of 20     28 of 30 / 20 of 20
DRC markers, judged rules       0, five draws           0, two draws
=============================== ======================= =======================

Power by part, from the run's per-instance table, in mW::

  group                  internal  switching  leakage  estimate   total
  clock network             6.41      9.21      0.02      0       15.65
  registers                10.19      0.79      0.08      0       11.06
  other logic               1.41      3.51      0.04      0        4.96
  8 tile banks             25.34      0.15      1.03     12.00     38.51
  4 tag arrays             12.66      0.00      0.52      1.60     14.77
  all                      56.00     13.65      1.70     13.60     84.95

The macros' internal power is the kit's fakeram Liberty, which charges
1.345 pJ on every clock edge, enabled or not. The sign-off command adds the
specification's estimate to it. On the R13 layout, a rerun of the static
drop with the estimates alone on the macros read 0.84% on VDD and 0.68% on
VSS, against 2.38% and 2.89%, with the worst points moved from the tag
arrays to the logic.

What was not read
-----------------

- The DRC deck ran on 95 of the die's 475 windows, as the command
  documents. A second draw, ``signoff run --only drc --seed 2``, passed on
  the same GDS in 908 s. The two draws read 158 distinct windows that hold
  cells (told apart by the centre of their contacts), about a third of the
  die; the five draws on the R13 layout do not speak for this one.
- The rtl check rests 17 of 89,482 compare points on 20,000 random cycles
  rather than a proof.
- The SRAM macros' timing and power are the kit's typical-only models with
  the specification's estimates, so every figure that touches them is an
  estimate.
