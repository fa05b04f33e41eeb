R10 full sign-off run of the run R09 layout
===========================================

The build folder was empty at the start of this run, so the flow was run
again from a clean state at commit f8445b4: synthesis, floorplan, placement,
clock tree, routing, ECO, fill and the GDS. It gave the run R09 figures
again to the last digit (setup +46.2 ps at SS, hold +10.0 ps at FF, 104,641
placed cells, 0 gcell edges over capacity, 0 router violations, in the
flow's own extraction). The project's checks on that layout: floorplan
(61.7% of the L placed, 63.7% routed), scan (16 chains of 1,818 to 1,820
flops), Vt mix (SLVT 5.5% routed), clock pin slew (worst 44.8 ps at TT,
66.4 ps at SS where the limit is not judged), walker loop on the routed
layout with extracted parasitics (762 endpoints, worst setup +91.4 ps at SS,
worst hold +16.9 ps at FF), scan shift on the routed netlist (16 chains in
2,028 cycles), four-state check (8 outputs known from each reset on) and the
equivalence proof of the routed netlist against the RTL with scan held off
(EQUIVALENT).

``signoff run --record`` on that layout (routed DEF, GDS and synthesized
netlist), six cores, both modes, every corner, 50 minutes.

Verdict: SIGNOFF FAIL, 25 checks passed. Every failing item was a pending
row that no longer failed::

  FAIL  electrical   pending/port_buffers: nothing fails under the pending row
                     magpie_tsu:electrical:port_buffers: remove the row
  FAIL  clocks       pending/slew/func/TT, pending/slew/shift/TT: nothing fails
                     under the pending row: remove the row
  FAIL  drc          pending/rule/V0.M1.AUX.3: nothing fails under the pending
                     row: remove the row
  N/A   record       18 figures were written to runs/signoff.csv, not compared

Figures of the run (sign-off's own extraction):

=============================== ==========================================
item                            result
=============================== ==========================================
setup, func, SS                 +56.4 ps (u_view0 lane FMA, b_q to s0_product_word)
setup, func, TT and FF          +175.4 ps and +222.2 ps
hold, func, FF                  +9.5 ps (a scan connection into u_view1.u_edge)
hold, func, SS and TT           +27.2 ps and +15.8 ps
setup, shift, SS                +646.1 ps; hold as in func
clock pin slew at TT            25.5 ps worst (at most 60), 0 of 29,112 pins over
port skew, gpu_clk              9.7 ps at SS (at most 42.6), 2,622 port registers
clock arrival, gpu_clk          282 ps at SS, 205 ps at TT, 161 ps at FF (mean)
electrical                      0 slew or capacitance misses; 0 ports without a buffer
static IR drop                  VDD 2.38%, VSS 2.89% (at most 3%)
power, workload, TT             85.0 mW, of which 53.3 mW the SRAM estimates
DRC                             0 markers of judged rules in 95 of 475 windows
routing                         711,833 um of wire, 0 opens, 0 shorts, 0 violations
coverage                        lines 99.8%, branches 99.8%
mutants                         28 of 30 (93.3%), 20 of 20 in control
size                            90,102 cells, buffers and ties aside
=============================== ==========================================

Diagnosis
---------

- Clock slew: the SRAM clock buffers (commit d7f858f) took the worst clock
  pin from 116.2 ps (run R08) to 25.5 ps at TT in sign-off's extraction.
  The project's own clock report reads 44.8 ps at TT on the same layout,
  where its worst pin is an SRAM clock pin: its estimate of the pin's slew
  is more pessimistic than sign-off's.
- Port buffers: the reset ports' buffers, marked dont_touch, survive repair.
- DRC: the R08 marker (V0.M1.AUX.3 inside an AOI21xp33 placed R180) does
  not appear. The deck checks a sample of 95 of the die's 475 windows, and
  the R08 layout differs from this one, so a sample with no marker does not
  show that the cause is gone; the cause was not found. Two further draws
  on this layout (``signoff run --only drc --seed 2`` and ``--seed 3``,
  each in its own folder) passed too, with 0 markers of judged rules; the
  three draws together checked 209 distinct windows of the 475, counted from
  the window files that the runs left.

- Mutants: the two survivors of the draw over all modules are number 16
  (a lane clock gate's test enable stuck at 1) and number 20 (the lane's
  busy term in the gate's enable stuck at 1). Both only keep a plane lane's
  clock running, which no port shows. The clock gate test of ``make ci``
  (gated clocks probed inside the RTL) answers them: it fails on a copy of
  the RTL with mutant 20 applied by hand (400 rising edges in 400 idle
  cycles on both views' lanes, run in this session), as it failed on a copy
  with the test enable tied to 1 when it was written. One mutant in control
  logic was proved equivalent by the sign-off command.

Fix: the port buffer and DRC rows were removed from signoff/pending; the
two clock slew rows were left in by mistake, which run R11 showed.
