R03 first routing
=================

The flow went on from placement through the clock tree, repair at SS and
FF, global and detailed routing, fill and extraction (``make route``).

Failures on the way
-------------------

- The first detailed route stopped on 1,372 SRAM pins that had no access
  point (DRT-0073): the macros had been placed at exact coordinates that
  left their M4 pins off the routing tracks. Macros are now placed on the
  track grid and their keep-outs follow the place they take.
- The second route left 2,665 violations where the descriptor pins touch
  the notch's obstruction. The obstruction now stands 0.1 um back from the
  notch floor on M5 and M7 and from the wall on M4 and M6.
- Fill stopped on gaps that no filler could take (DPL-0050), because only
  one Vt flavour of filler was listed. Each flavour now has its own.
- The scan check reported broken chains after routing, because repair puts
  inverter pairs on the scan connections. The check now traces through
  them.

Result
------

At commit 335505c (outline 243.9 x 187.6 um), from the flow's own
reports with extracted wires:

================================ =========== ===========
figure                           placement   routed
================================ =========== ===========
setup WNS at SS (ps)             +10.7       +48.1
setup TNS at SS (ps)             0           0
hold WNS at FF (ps)              -10.9       +1.9
hold WNS at SS (ps)              n/a         +11.1
global route overflow            n/a         0 (2 edges over the adjusted capacity, none over the real one)
router violations                n/a         0
placed cells                     95,971      114,188
hold buffers                     0           17,350
utilization over the L           61.6%       65.1%
================================ =========== ===========

Placement slack is with ideal clocks. The routed design has 740 clock
buffers and inverters and 4,254 clock gates.

Open points
-----------

- Hold repair added 17,350 buffers, mostly on the scan connections from
  one flop's output to the next one's scan input. The chains were ordered
  by location before the clock tree. Ordering them by the tree's leaves
  would need fewer.
- The clock report with extracted wires, and the port registers' spread
  against the mean arrival, have not finished a run yet.
- The sign-off command has not yet run on this layout.
