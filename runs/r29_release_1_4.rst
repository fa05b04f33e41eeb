R29 release 1.4
===============

Release 1.4 is the base layout of run R28's trial 12: release 1.3's rate
limit in the RTL, 162 groups of spare cells, hold buffers only where the
routed design needs them and two buffers at ``gpu_clk``'s root. We cloned
main at 9feecc7 into an empty folder and ran ``make signoff
SIGNOFF_FLAGS=--record``. The layout rebuilt to a routed DEF equal byte for
byte to trial 12's. The first sign-off stopped at once in ``equiv``: make
signoff did not build the synthesized netlist with the spares that the
configuration now names. Commit 39c189e adds it to make signoff's
prerequisites and changes nothing else, so the clone was fast-forwarded to
it and ``make signoff SIGNOFF_FLAGS=--record`` ran again on the same build,
which the flow's content stamps kept as it was.

That run renewed runs/signoff.csv and ended SIGNOFF FAIL with 27 checks
passed and one failed: ``faults``. Four of the seven fault runs could not
copy the project, because the disk was full of earlier trial folders, and
the spare group fault looked for "spare groups, fewer than the", which the
check no longer prints once groups are added where a kind is out of reach.
Its copy with group 05 removed failed the check with eight findings, all
other than that one (a checkerboard point without a group, and six kinds
out of reach, up to 15.05 um). Commit feaec85 makes the fault look for
"above spare_max_reach". Idle power (1.169 mW) and the power report's
leakage bound (0.143 mW) passed in the same make run.

After the trial folders were removed, ``signoff run --release`` ran in the
same clone at feaec85, which differs from 39c189e in the record and the
fault's message only: it ended SIGNOFF PASS at the release bars, 29 checks passed, among them faults 7 of 7 and record 21 of 21, in 42.8 minutes. The lock check was not applicable in the clone, which has no lock copy beside it ("there is no ../shared/lock, so nothing was compared"); ``signoff lock`` passes on main.

The release run's verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 25 s
    PASS  placement    4 of 4 items passed, 27 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  design       14 of 14 items passed, 61 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  lvs          7 of 7 items passed, 157 s
    PASS  grid         7 of 7 items passed, 340 s
    PASS  parasitics   3 of 3 items passed, 662 s
    PASS  electrical   13 of 13 items passed, 663 s
    PASS  slack        39 of 39 items passed, 665 s
    PASS  corners      11 of 11 items passed, 665 s
    PASS  crossings    6 of 6 items passed, 681 s
    PASS  macros       11 of 11 items passed, 849 s
    PASS  bench        16 of 16 items passed, 853 s
    PASS  power        4 of 4 items passed, 950 s
    PASS  coverage     3 of 3 items passed, 979 s
    PASS  rtl          7 of 7 items passed, 1293 s
    PASS  ir           2 of 2 items passed, 1313 s
    PASS  routing      6 of 6 items passed, 1348 s
    PASS  gatesim      24 of 24 items passed, 1968 s
    PASS  drc          3 of 3 items passed, 2207 s
    PASS  exceptions   3 of 3 items passed, 2231 s
    PASS  clocks       16 of 16 items passed, 2231 s
    PASS  constrained  19 of 19 items passed, 2231 s
    PASS  sdc          21 of 21 items passed, 2232 s
    PASS  mutants      2 of 2 items passed, 2268 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       7 of 7 items passed, 276 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS magpie_tsu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Figures
-------

=============================== ========================= ========================= ==========================
figure                          release 1.2 (R26)         release 1.3 (R27)         release 1.4 (R29)
=============================== ========================= ========================= ==========================
setup at SS, func and shift     +49.3, +594.4 ps          +32.1, +563.3 ps          +31.4, +586.2 ps
hold at SS, TT, FF, both modes  +28.1, +15.8, +9.4 ps     +23.3, +13.0, +6.1 ps     +9.0, +4.9, +1.7 ps
walker loop, SS setup, FF hold  +79.5, +16.2 ps           +18.0, +13.6 ps           +62.8, +14.6 ps
hold buffers, routed            7,474                     7,474                     3,204
spare cells                     none                      none                      162 groups, 2,430 cells
standard-cell area              16,967.3 um2              n/a                       17,039.1 um2
power outside the SRAM macros   20.28 mW                  20.33 mW                  20.26 mW
idle power outside the SRAMs    1.22 mW                   1.244 mW                  1.169 mW
leakage outside the SRAMs       0.143 mW                  0.143 mW                  0.143 mW
total power, workload           43.24 mW                  43.29 mW                  43.24 mW
insertion, gpu_clk SS and FF    312.8, 186.7 ps           312.85, 186.71 ps         317.3, 186.7 ps
insertion, cfg_clk SS and FF    103.5, 63.4 ps            105.17, 64.42 ps          122.5, 76.2 ps
port skew                       16.6 ps                   16.5 ps                   16.1 ps
clock pin slew at TT            26.9 ps                   38.6 ps                   27.5 ps
static IR drop, VDD and VSS     0.78%, 0.96%              0.78%, 0.96%              0.75%, 0.92%
SLVT share                      6.2%                      6.2%                      5.6%
overflow edges; router DRC      1; 0                      1; 0                      10; 0
DRC, judged rules               0 in 95 windows           0 in 95 windows           0 in 95 windows
scan chains                     1,818 to 1,824            1,818 to 1,840            1,840 to 1,844
LEF abstract                    release 1.2's             equal to 1.2's            equal to 1.2's
=============================== ========================= ========================= ==========================

The cell area grew by 71.8 um2: the spares add 288.2 um2, and the hold
buffers and the other cells together take 216.4 um2 away. Of the 0.143
mW of leakage outside the SRAMs, the spares take 0.002 mW, and of the idle
power 0.0024 mW (their clocks stop with their gates), against the plan's
0.1 mW. In the workload they draw 0.082 mW, mostly the 324 flops' clock
pins.

The hold buffers by class (``make report-hold`` on the same layout, run
R28): input ports 1,597, scan hops between clock leaves 640 and 22 into or
out of spare flops, ahead of a gate 362, SRAM inputs 279, functional data
276, mixed 28. One of the 3,204 is not needed at 3.5 ps by the rule that
counted N on release 1.2.

Hold at FF is +1.65 ps in sign-off against +3.6 ps in the flow's
extraction, on the register port's write data (``reg_wdata`` into
``u_regs.u_cfg.wdata_q``). The flow's input port session keeps 3.5 ps
there, and the extraction takes the rest.

The hand-off LEF equals release 1.2's byte for byte (``cmp`` of
build/views/magpie_tsu.lef against release 1.2's). In the port timing
table, ``gpu_clk``'s insertion moved by +4.5 ps at SS and 0.0 ps at FF,
within the 5 ps target, and every input group keeps at least 5.0 ps of
hold at FF. ``cfg_clk``'s moved by +19.0 and +12.8 ps, and ``reg_wdata``
keeps 9.1 ps of hold at FF, less than that change; signoff/pending lists
it, and the integration notes tell the parent to balance ``cfg_clk`` to
release 1.4's models.

Not run
-------

- ``make signoff`` without flags, comparing the record, after the record
  run: the release run compares the record instead (above).
- A metal-only fix with the spares.
