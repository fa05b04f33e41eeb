R20 release 1.0.1
=================

Release 1.0.1 is commit f3e75c0. It changes the hand-off views and the
integration notes and keeps the layout of release 1.0: no RTL, constraint
or layout setting changed. On that commit, a clean clone with an empty
build folder ran ``make -j4 signoff`` on this machine. It rebuilt synthesis
and the layout to GDS, built the views, passed every project check and
ended its whole sign-off run with SIGNOFF PASS (135 minutes, with the project's checks run four at a time beside a CI rehearsal).

The rebuilt routed DEF equals release 1.0's byte for byte (SHA-256
4d30cac7...a00e32f, the same in a build of commit 73ff062 on this machine).
The kit's platform path is now set once in the Makefile, from
``FLOW_HOME``, and the flow scripts read it from the environment; the path
itself did not change, and neither did any stage's result.

Views against release 1.0
-------------------------

Both sets were built on this machine from the same routed DEF, 1.0's by
``make views`` at commit 73ff062 and 1.0.1's by the release run.

======================== ================================================================
view                     what changed, and why
======================== ================================================================
magpie_tsu.def, .v,      equal byte for byte, as is magpie_tsu_raw.lef
.spef
magpie_tsu.gds           equal shape for shape (KLayout's layout comparison); only the
                         time stamps of the cells differ
magpie_tsu.lef           ``ORIGIN 0 0`` and ``SYMMETRY X Y`` added, ``gpu_clk`` and
                         ``cfg_clk`` changed from ``USE SIGNAL`` to ``USE CLOCK``, so that
                         a parent places the block unturned or mirrored and treats the
                         clock pins as clocks; nothing else differs
magpie_tsu_SS.lib,       ``area`` 23,483.763 changed to 37,515.7224 um2, the L, since a
magpie_tsu_FF.lib        parent's area report takes a hard macro's area as the floor that
                         it covers; nothing else differs
magpie_tsu_func.sdc,     were copies of the project's constraints, 101 and 71 lines that
magpie_tsu_shift.sdc     source the sign-off command's helper and test a flow variable;
                         now 8,593 and 8,570 lines of plain SDC written by the open timer
                         on the routed DEF, with every command resolved
======================== ================================================================

Hand-off constraints
--------------------

The first sessions wrote the files from the layout tool's database in the
layout tool. Read back by the open timer (OpenSTA 3.1.0) with the hand-off
netlist and SPEF alone, the functional file timed as the project's own
constraints do, with the same worst slacks (+38.53 ps setup, +24.23 ps hold
at SS in that session). The shift file did not: the layout tool had chosen
``u_view1.u_cache.prep_tx_lo[0]`` as the reference pin, a register behind a
clock gate, and the open timer finds no rising clock edge there in shift
mode, so every port path of the file vanished::

    (gpu_clk ^) r ---:--- f ---:---
    (gpu_clk v) r ---:--- f 5270.48:5313.60
    No paths found.

The kit's clock gate has its rising clock arc without a condition and its
falling arcs with conditions on the enable and test enable. With the test
enable held at 1 the open timer passes no rising edge, and finds a rising
clock at 2,363 of the 28,805 ``gpu_clk`` registers that it clocks in the
functional mode. The layout tool passes the edge. The files are therefore
written by the open timer from the routed DEF, with the SS, TT and FF
libraries loaded (the open timer cannot read the layout tool's database),
which picks a register outside the gates in shift mode. The driving cells
are written without the library of one corner, which an FF session lacks.

=========== ======== ================================ ======== ========= =========
mode        clock    reference pin                    SS       TT        FF
=========== ======== ================================ ======== ========= =========
func        gpu_clk  u_view0.u_cache.valid_way1[79]   +0.11 ps -0.11 ps  +0.09 ps
func        cfg_clk  u_regs.u_cfg.count_copy[94]      -0.09 ps -0.04 ps  -0.06 ps
shift       gpu_clk  u_view1.u_cache.valid_way0[48]   -0.05 ps -0.04 ps  +0.04 ps
shift       cfg_clk  u_regs.u_cfg.wdata_q[11]         +0.00 ps +0.03 ps  +0.04 ps
=========== ======== ================================ ======== ========= =========

The columns give the pin's clock arrival less the mean of the registers.
The view check read both files in the timer alone at SS and at FF::

    CHECK magpie_tsu_func.sdc: 2703 ports with minimum and maximum delays, clock and reference pin; without delays: cfg_clk (the source of clock cfg_clk), cfg_rst_n (bounded by set_max_delay from the port), gpu_clk (the source of clock gpu_clk), gpu_rst_n (bounded by set_max_delay from the port), scan_en (held at 0 by case analysis)
    CHECK magpie_tsu_func.sdc at SS: read alone by the timer with no error or warning; worst slack setup 38.53 ps, hold 24.23 ps; without an input delay: cfg_rst_n, gpu_rst_n; unconstrained endpoints 0, 0 of them ports
    CHECK magpie_tsu_func.sdc at FF: read alone by the timer with no error or warning; worst slack setup 226.45 ps, hold 8.02 ps; without an input delay: cfg_rst_n, gpu_rst_n; unconstrained endpoints 0, 0 of them ports
    CHECK magpie_tsu_shift.sdc at SS: read alone by the timer with no error or warning; worst slack setup 637.20 ps, hold 34.72 ps; without an input delay: none; unconstrained endpoints 44372, 1386 of them ports

The shift figures equal those of the project's own shift constraints in
the same session, 44,372 unconstrained endpoints included, which come from
the clock gates above and are listed in the integration notes.

Models against flat timing
--------------------------

``make views`` now times the flat block at SS and FF in the timer that
wrote the models and sets every data port arc against the models, at the
index points of their tables (doc/model_timing.rst). Every setup and hold
arc agreed within 0.0053 ps and no clock-to-output arc was optimistic by
more than 0.005 ps, against the bound of 0.01 ps derived in the
integration notes. The clock-to-output arcs are up to 1.05 ps pessimistic,
which is shown and not judged.

Checks seen to fail
-------------------

Each was run once on a bad input in a scratch copy, never committed.

=========================== ============================================ ==========================================
check                       bad input                                    what it reported
=========================== ============================================ ==========================================
views                       release 1.0's SDC of both modes              ``commands outside SDC: ['if', 'set',
                                                                         'source']``, for each file
views                       a port renamed in one command and one        ``port 'desc0_readyy' not found`` at SS
                            port's maximum delay removed                 and FF; ``3 port delays missing or
                                                                         incomplete``; ``the timer finds 1 ports
                                                                         without an input delay``
views                       release 1.0's LEF                            ``ORIGIN missing, SYMMETRY missing``
views                       ``gpu_clk`` given ``USE SIGNAL``             ``clock pins are not all USE CLOCK``
views                       release 1.0's SS model                       ``area 23483.763 um2, not the L's
                                                                         37515.7224 um2``
models                      one setup arc of ``prim_data[0]`` lowered    ``flat - model +0.0212 ps, beyond
                            by 0.02 ps                                   0.01 ps``
=========================== ============================================ ==========================================

Sign-off
--------

The whole sign-off run of ``make signoff``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 89 s
    PASS  placement    4 of 4 items passed, 102 s
    PASS  structure    7 of 7 items passed, 112 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  grid         7 of 7 items passed, 281 s
    PASS  crossings    6 of 6 items passed, 772 s
    PASS  lvs          7 of 7 items passed, 773 s
    PASS  equiv        6 of 6 items passed, 1126 s
    PASS  bench        15 of 15 items passed, 2091 s
    PASS  power        4 of 4 items passed, 2174 s
    PASS  rtl          7 of 7 items passed, 2348 s
    PASS  macros       11 of 11 items passed, 2390 s
    PASS  parasitics   3 of 3 items passed, 2401 s
    PASS  electrical   13 of 13 items passed, 2401 s
    PASS  slack        39 of 39 items passed, 2410 s
    PASS  corners      11 of 11 items passed, 2410 s
    PASS  coverage     3 of 3 items passed, 2501 s
    PASS  ir           2 of 2 items passed, 2626 s
    PASS  routing      6 of 6 items passed, 4586 s
    PASS  gatesim      22 of 22 items passed, 4905 s
    PASS  drc          3 of 3 items passed, 6241 s
    PASS  mutants      2 of 2 items passed, 6540 s
    PASS  exceptions   3 of 3 items passed, 6687 s
    PASS  clocks       16 of 16 items passed, 6688 s
    PASS  constrained  19 of 19 items passed, 6689 s
    PASS  sdc          21 of 21 items passed, 6692 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 319 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS magpie_tsu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its notes name the DRC markers in 16 rules that the deck does not judge
(81,601, listed in the integration notes), the LVS trace without device
extraction, the equivalence with ``scan_en`` at 0 and the ``scan_out`` ports
left out, and the static drop with ideal supplies at 78 points a rail.

Figures against the README
--------------------------

The README's figures before this run came from run R19 on release 1.0,
with the same routed DEF.

=========================== ================== ==================
figure                      README (R19)       R20
=========================== ================== ==================
setup at SS, func, shift    +48.6, +644.2 ps   +48.6, +644.2 ps
hold at SS, TT, FF          +23.4, +13.3,      +23.4, +13.3,
                            +8.3 ps            +8.3 ps
clock pin slew, port skew   25.7, 13.6 ps      25.7, 13.6 ps
IR drop VDD, VSS            2.38%, 2.89%       2.38%, 2.89%
power                       85.0 mW            85.00 mW, 1.70 mW
                                               leakage
SRAM, clock, registers,     53.3, 15.7, 11.1,  53.3, 15.7, 11.1,
logic                       5.0 mW             5.0 mW
cell area                   17,679 um2         17,679 um2
cells placed, synthesized   103,260, 90,250    103,260, 90,250
DRC markers judged          0                  0
coverage, lines, branches   99.8%, 99.8%       99.8%, 99.8%
mutants, all and control    28 of 30, 20 of 20 28 of 30, 20 of 20
walker rate, views 0 and 1  1.000, 1.000       1.000, 1.000
primitive interval, lanes   24, 1              24, 1
faults caught               5 of 5             5 of 5
record                      20 of 20           20 of 20
=========================== ================== ==================

Every figure equals the README's. The generated files that ``make
signoff`` writes again (the walker loop report, the pin table and the port
timing table) came out equal to the committed ones except for their commit
line, and the new table of the models against flat timing equals the one of
the development build on the same layout.

A clean clone of commit f3e75c0 also passed ``.ci/run`` with an empty
home folder in 26 minutes, beside this run.

Not checked
-----------

The DRC deck read its usual draw of 95 of the 475 windows. The release
bars (``signoff run --release``) were not run on this commit; release 1.0's
release run (run R19) judged the same layout. The models were compared with
flat timing in the layout tool's timer alone; the open timer's figures are
shown beside them and not judged.
