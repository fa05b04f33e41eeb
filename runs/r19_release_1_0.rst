R19 release 1.0
===============

Release 1.0 is commit ba63983, tagged ``v1.0``. On that commit, a clean
clone with an empty build folder ran ``make signoff`` and then ``signoff
run --release`` with its own output folder, one after the other on this
machine.

- ``make signoff`` (75 minutes) rebuilt synthesis and the layout to GDS,
  built the hand-off views and the walker loop report, passed every
  project check on the placed and routed design (floorplan, scan chains, Vt
  mix, clocks at SS, TT and FF, walker loop, views, scan shift, four-state
  check, equivalence of the routed netlist), and ended its whole sign-off
  run with SIGNOFF PASS.
- ``signoff run --release -j 5`` (50 minutes) on the same build ended
  SIGNOFF PASS at the release bars: 30 checks passed, with the project's
  five faults caught and the record within its bounds.

The rebuilt routed DEF equals the one of runs R15 and R18 byte for byte.
The generated files that ``make signoff`` writes again (the walker loop
report, the pin table and the port timing table) came out equal to the
committed ones except for their commit line.

Release run
-----------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  crossings    6 of 6 items passed, 265 s
    PASS  lvs          7 of 7 items passed, 419 s
    PASS  electrical   13 of 13 items passed, 685 s
    PASS  slack        39 of 39 items passed, 691 s
    PASS  ir           2 of 2 items passed, 1631 s
    PASS  gatesim      22 of 22 items passed, 2023 s
    PASS  drc          3 of 3 items passed, 2518 s
    PASS  mutants      2 of 2 items passed, 2620 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       5 of 5 items passed, 167 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS magpie_tsu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The four checks that do not apply: no view is listed for a rebuild
comparison, the configuration freezes nothing, the kit has no antenna
rules, and the block holds no hardened block.

Figures against the README
--------------------------

The README's figures before this run came from runs R16 (sign-off) and R17
(bench), on the same layout.

=========================== ============== ============== ==============
figure                      README         make signoff   --release
=========================== ============== ============== ==============
setup at SS, func           +48.6 ps       +48.6 ps       +48.6 ps
setup at SS, shift          +644.2 ps      +644.2 ps      +644.2 ps
hold at SS, TT, FF          +23.4, +13.3,  +23.4, +13.3,  +23.4, +13.3,
                            +8.3 ps        +8.3 ps        +8.3 ps
clock pin slew              25.7 ps        25.7 ps        25.7 ps
port skew                   13.6 ps        13.6 ps        13.6 ps
IR drop VDD, VSS            2.38%, 2.89%   2.38%, 2.89%   2.38%, 2.89%
power                       85.0 mW        85.00 mW       85.00 mW
SRAM, clock, registers,     53.3, 15.7,    53.3, 15.7,    53.3, 15.7,
logic                       11.1, 5.0 mW   11.1, 5.0 mW   11.1, 5.0 mW
cell area                   17,679 um2     17,679 um2     17,679 um2
cells placed, synthesized   103,260,       103,260,       103,260,
                            90,250         90,250         90,250
wire length                 not given      714,497 um     714,497 um
DRC markers, router         0, 0           0, 0           0, 0
violations
coverage, lines, branches   99.8%, 99.8%   99.8%, 99.8%   99.8%, 99.8%
mutants, all and control    28 of 30,      28 of 30,      28 of 30,
                            20 of 20       20 of 20       20 of 20
walker rate, views 0 and 1  1.000, 1.000   1.000, 1.000   1.000, 1.000
primitive interval, lanes   24, 1          24, 1          24, 1
faults caught               4 of 4 (R16)   5 of 5         5 of 5
=========================== ============== ============== ==============

Every figure equals the README's. The workload's power reads 85.00 mW
against 84.95 mW in run R16, since the measured phase now follows its
warm-up with no drain (run R17); the README gives 85.0 mW for both. The
fifth fault, the exception planted on the walker loop, was added after run
R16, and both runs caught it (``FAIL walker: multicycle path at SS``).

Not checked: the DRC deck read its usual sample of 95 of the 475 windows
in each run. The release run's draw is the default one, as in run R16.
