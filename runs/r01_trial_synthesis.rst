R01 trial synthesis and the choice of PLANE_LANES
=================================================

The first whole-top synthesis of the complete RTL (commit b5053de) at SS,
with LVT, RVT and SLVT cells and a bare two-clock constraint, gave far more
cells than the plan's 80,000:

=============================== ========= =========== ===================
netlist                         cells     registers   area (um2)
=============================== ========= =========== ===================
PLANE_LANES = 3                 171,389   45,505      30,418
PLANE_LANES = 1                 136,299   38,009      25,991
PLANE_LANES = 1, gating         119,094   38,009      24,895
=============================== ========= =========== ===================

Synthesizing each unit alone showed where the cells were, per view unless
stated: edge setup 29,021 (4,571 registers), plane unit 28,774 at three
lanes and 12,482 at one, rate cache 13,984 (4,560 registers), output stage
8,197 (3,267 registers), walker 3,530, and once per block the input stage
11,186 (4,411 registers) and the control block 2,182.

Diagnosis
---------

- The edge setup was built for one primitive per cycle, with twelve 25 x 13
  products and a four-stage pipeline carrying about 1,200 bits of passing
  fields. The plane unit downstream takes a primitive at most every six
  cycles, so that rate bought nothing.
- Flops dominated elsewhere: a 2 x 704-bit skid buffer at the input port,
  an eight-entry job queue and six window slots in each cache, and three
  descriptor-wide registers plus two plane entries in each output stage.

Fix
---

- Edge setup sequenced over five cycles with two shared Booth product units
  (commit a164b17). Its rate stays above the plane unit's at every lane
  count.
- Input port register holds a primitive instead of a skid buffer, cache job
  queue of three entries and five window slots (the plan's minimum), output
  port register as one of its two skid entries and one planes entry
  (commit e30a5c6). Each unit's benches still show one primitive per cycle
  at the input, one coarse entry per cycle at the walker, and one
  descriptor per cycle at the output.

Result
------

=============================== ========= =========== ===================
netlist (commit a164b17)        cells     registers   area (um2)
=============================== ========= =========== ===================
PLANE_LANES = 1                 99,287    25,843      19,813
PLANE_LANES = 1, gating         83,168    25,787      18,906
PLANE_LANES = 2, gating         98,564    30,507      21,337
=============================== ========= =========== ===================

PLANE_LANES is set to 1, the value nearest the plan's 80,000 cells. One lane
sets up a stereo primitive every 24 cycles, which the locked goal allows
(interval times lanes at most 24). The bench measures 24.000 cycles.

The counts come from the synthesis tool run by hand in a scratch folder,
before the project's synthesis script existed. They are estimates of the
netlist only: placement adds buffers, scan lockups, the clock tree and hold
buffers.
