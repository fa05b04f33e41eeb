Runs
====

One row per run that decided something. Slack is in ps at SS for setup and
at FF for hold (before the clock tree: ideal clocks, estimated wires).
Cells and area are the synthesized netlist's, area including the macros.

====== ======================== ======== ======= ======= ======= ========= ===== ========= =========
run    what                     stage    WNS     TNS ns  hold    overflow  DRC   cells     area um2
====== ======================== ======== ======= ======= ======= ========= ===== ========= =========
R01    three lanes, first RTL   synth    -229    n/a     n/a     n/a       n/a   171,389   30,418
R01    one lane, reworked RTL   synth    -154    n/a     n/a     n/a       n/a   83,168    18,906
R02    three lanes, first RTL   place    -113.7  -30.7   -9.3    n/a       n/a   130,958   24,199
R02    one lane, gates inferred place    -273.3  -21.6   -7.2    n/a       n/a   83,153    18,994
R02    after the path fixes     place    -60.9   -0.51   -9.6    n/a       n/a   88,978    19,950
R02    edge sums in carry-save  place    +29.6   0       -10.6   n/a       n/a   90,293    20,213
R03    outline for 62%          place    +10.7   0       -10.9   n/a       n/a   90,293    20,213
R03    outline for 62%          route    +48.1   0       +1.9    0         0     90,293    20,213
R06    port buffers, shift SDC  place    +4.4    0       +15.9   n/a       n/a   90,262    20,211
R06    port buffers, shift SDC  route    +10.7   0       +4.6    0         0     90,262    20,211
R07    sign-off of that layout  signoff  met     0       met     n/a       0     90,262    20,211
R08    sign-off, fb9c142        signoff  met     0       met     n/a       1     90,262    20,211
R09    port buffer on port      place    +33.9   0       +17.3   n/a       n/a   90,262    20,211
R09    adjustment 0.15          route    +46.2   0       +10.0   0         0     90,262    20,211
R10    sign-off, f8445b4        signoff  +56.4   0       +9.5    0         0     90,262    20,211
R11    sign-off, pending fixed  signoff  +56.4   0       +9.5    0         0     90,262    20,211
R12    router wires on M2-M7    route    +49.5   0       +9.9    0         0     90,262    20,211
R13    sign-off, d50941b        signoff  +58.2   0       +9.4    0         0     90,262    20,211
R14    make signoff, clean      signoff  +58.2   0       +9.4    0         0     90,262    20,211
R15    hold buffers by cause    route    +38.5   0       +8.0    4         0     90,262    20,211
R16    release, 60feabf         signoff  +48.6   0       +8.3    4         0     90,262    20,211
R19    release 1.0, ba63983     signoff  +48.6   0       +8.3    4         0     90,262    20,211
R20    release 1.0.1, f3e75c0   signoff  +48.6   0       +8.3    4         0     90,262    20,211
R22    gates of 64, old RTL     route    +43.6   0       +9.4    11        0     86,275    19,231
R22    unit and SRAM gates      route    +17.7   0       +9.5    17        0     86,099    19,220
R22    port nets kept, ed065b5  route    +8.7    0       +9.1    10        0     86,099    19,220
R22    margins 10/5.5, 31a811d  route    +15.2   0       +10.2   12        0     86,099    19,220
R22    SRAM gates sized, same   route    +18.9   0       +10.0   5         0     86,099    19,220
R22    rows two short, 02820d1  route    +15.8   0       +7.4    15        0     86,099    19,220
R22    same, SRAM gates sized   route    -9.0    -0.016  +7.1    14        0     86,099    19,220
R22    same, also 10/5.5        route    -9.1    -0.013  +9.2    15        0     86,099    19,220
R23    release 1.1, d9138a3     signoff  +16.9   0       +5.3    15        0     86,099    19,220
R24    release 1.1 at 800 ps    signoff  -30.1   n/a     n/a     15        0     86,099    19,220
R25    A: 800 ps, 1.1's RTL     groute   -91.2   n/a     +8.8    19        n/a   86,741    19,263
R25    B: port regs free clock  route    +18.0   0       +9.8    3         0     87,328    19,318
R25    C: margins 10/5.5, prune route    +28.0   0       +9.9    2         0     87,328    19,318
R25    D: cache gates ICGx5     route    +25.5   0       +9.7    1         0     87,328    19,318
R25    E: cache gates ICGx8DC   route    +25.6   0       +9.9    2         0     87,328    19,318
R25    F: SRAM gates buffered   route    +40.4   0       +9.7    1         0     87,328    19,318
R26    release 1.2, cee6e1d     signoff  +49.3   0       +9.4    1         0     87,316    19,318
R27    rate limit ECO, first    route    -362.5  -2.16   -98.8   1         0     87,027    n/a
R27    ECO, selects at queues   route    +15.4   0       +6.2    1         0     87,027    n/a
R27    ECO sign-off, 4e977fd    signoff  +32.1   0       +6.1    1         0     87,015    n/a
R28    1: fold, 57 spare groups route    +13.2   0       +9.6    6         0     87,027    19,291
R28    2: routed removal        route    +13.1   0       +6.1    6         0     87,027    19,291
R28    4: no hold padding       route    +20.8   0       +3.6    21        0     87,027    19,291
R28    5: FF port session       route    +20.8   0       +3.6    21        0     87,027    19,291
R28    8: spare checkerboard    route    +19.6   0       +3.6    8         0     87,027    19,291
R29    release 1.4, 9feecc7     signoff  +31.4   0       +1.7    10        0     87,027    19,291
R30    first layout, 29d426e    route    +32.4   0       +3.5    8         0     87,407    19,334
R30    trial 2, 1f4ef89         route    +26.8   0       +3.6    10        0     87,407    19,334
R30    release 1.5, 1f4ef89     signoff  +29.9   0       +1.5    10        0     87,407    19,334
====== ======================== ======== ======= ======= ======= ========= ===== ========= =========

Records: R01 trial synthesis and the choice of PLANE_LANES; R02 first
placements and the RTL paths they exposed; R03 first routing; R04 scan
shift simulation; R05 the project's own checks, each seen to fail; R06 first full sign-off
run; R07 full sign-off run of the rebuilt layout; R08 full sign-off run after the
R07 fixes (DRC counts sign-off markers); R09 output port buffers and the last
global-route overflow; R10 full sign-off run of the R09 layout, rebuilt
from a clean state; R11 the same layout with the pending list of R10; R12
the cause of the R08 DRC marker and router wires on M2 to M7; R13 full
sign-off run of the R12 layout, SIGNOFF PASS; R14 make signoff from a clean
clone, SIGNOFF PASS; R15 hold buffers classified by cause, the fixes, and a
fault in the scan reorder's chain end; R16 sign-off at the release bars on
the R15 layout, with the project's faults; R17 the walker rate and
primitive interval, measured again from the entries that settle each
descriptor; R18 the hand-off views and the walker loop report; R19 release
1.0, make signoff and the release run from a clean clone; R20 release 1.0.1,
the hand-off views that a chip team reads alone and make signoff from a
clean clone; R21 where release 1.0.1's power goes, by unit and kind, with
the SRAM access rates, the clock gates and the idle power; R22 the clock
gating of release 1.1 (register gates of up to 64 registers, unit and SRAM
gates, each for the causes that R21 found) and its power, clocks and hold;
R23 release 1.1, make signoff and the release run, with the sign-off record
renewed; R24 release 1.1's routed layout timed at the 800 ps speed grade,
by unit, with each group's worst path taken apart; R25 the layout at 800 ps,
trials A to F with the measure of each and the stage at which it was
judged; R26 release 1.2, the 800 ps speed grade, make signoff and the
release run from a clean clone, with the sign-off record renewed; R27 release 1.3, the
rate limit as a functional ECO on release 1.2's routed database, with its
own sign-off configuration and record; R28 release 1.4's base layout
trials (the fold, the spare cells, the hold buffers by need on release
1.2 and on the new layouts, the clock root delay); R29 release 1.4, make
signoff recording, then comparing the record, and the release run, from a
clean clone; R30 release 1.5, the job queue at three and four lanes, the
counter copies after a ``gpu_rst_n`` reset, the Vt check's status, the
input port sessions, the clock root delay and the release run from a clean
clone; R31 the register port's acknowledge edges in the first cycles after
each reset, on release 1.5's RTL, read in a bench that was not kept.

runs/signoff.csv is generated: the sign-off command writes it with
``signoff run --record``. Its present figures were written by run R29's
``make signoff SIGNOFF_FLAGS=--record`` on release 1.4's layout (commit
9feecc7, built from an empty folder), except the routed wire length, which
run R30's ``signoff run --record --only routing`` wrote on release 1.5's
layout (commit 1f4ef89); every other figure of release 1.5 lay within the
record's 2%. Later runs compare their main figures with it.
runs/r30_power_analysis.txt is the power analysis of release 1.5's sign-off
run (``make power-report``), as runs/r29_power_analysis.txt and
runs/r26_power_analysis.txt are release 1.4's and 1.2's. The rows of release 1.3's configuration (magpie_tsu_rate_limit)
stay as run R27 wrote them.
