R02 first placements and the RTL paths they exposed
===================================================

Every placement below ran the project's flow through detailed placement
(``make place``) at SS with scan flops, clock gates, 5% derate on cells and
nets, 10% on the SRAM macros, 25 ps of setup uncertainty and estimated
wires. Slack is before the clock tree, with ideal clocks.

============================ ========= ========= ========= ==================
netlist                      cells     WNS (ps)  TNS (ns)  notes
============================ ========= ========= ========= ==================
three lanes, first RTL       130,958   -113.7    -30.7     810 failing ends
one lane, no gates           99,814    -77.2     -5.8
one lane, gates inferred     83,153    -273.3    -21.6     scan hops at LCM
after the path fixes         88,978    -60.9     -0.51     edge sums only
edge sums in carry-save      90,293    +29.6     0         commit 66f50a2
============================ ========= ========= ========= ==================

Cells are the synthesized netlist's count.

Diagnosis
---------

The failing paths were grouped by RTL register pair (``make report-paths``):

- FMA stage 1, ``b_q`` to ``s1_product_part``, -98 ps over 151 ends: the
  mantissa product and the addend shift in one stage.
- Cache tag compare to the LRU bits and the window queue count, -113 and
  -98 ps: the miss decided from the tag macro's output fed both.
- 32-bit counters in one cycle, -100 ps.
- The walker's window read started at the cache's queue read pointer, so
  the queue select, the 64:1 code mux, COMBINE and the run compare were in
  one cycle (-27 to -65 ps). The plan asks for a flopped window.
- Edge setup: operand flops driving 25 pins into six-deep adder chains, the
  FP32 conversion behind a fanned-out phase flop, and three- and
  four-operand 51-bit adds after the product merge (-55 to -89 ps).
- The synchronized reset fanning out to every flop and to the gated
  handshake outputs, -18 ps to ``fill0_rsp_ready``.

Inferring clock gates in synthesis first produced none: the crossing
constraints, written from every register of one clock to every register of
the other, put every enable on an excepted path. Bounding the crossings only
into the synchronizers' first stages and the held-word captures let
synthesis gate 22,900 bits with 3,904 gates (99,814 to 83,153 cells). The
scan hops between the clocks through the lockup latches then showed as
paths timed at the clocks' common multiple, which the lockup exception in
the functional constraints now bounds.

Fix
---

Each path was cut in the RTL, with no timing exception: a seventh FMA
stage, the window queue head as a register read by the walker, valid bits
read at issue and LRU updated a cycle later with a bypass, counters in
16-bit halves, a separate copy of the synchronized reset for the output
gating, and the edge setup in six phases with split Booth trees and
carry-save sums finished by one add a phase later.

Result
------

At commit 66f50a2 the placed design has no failing setup endpoint at SS
(worst +29.6 ps). Hold before repair is -10.6 ps with ideal clocks. The
project's checks on the same placement:

- Floorplan: 238.2 x 183.2 um, ratio 1.300, L area 35,780 um2,
  utilization over the L 65.0%, 12 macros in MY and R0, 2,708 signal pins
  on their edges.
- Scan: 16 chains of 1,818 or 1,819 flops (spread 0.1%), 29,103 scan
  flops, none off a chain.
- Vt mix: LVT 39.5%, RVT 54.0%, SLVT 6.5% of 100,324 cells.
- Walker loop: 762 endpoints, worst setup +69.9 ps at SS, worst hold
  +26.3 ps at FF.

The placed count is about 100,000 cells against the plan's 80,000 at one
lane, the smallest value of the sizing parameter. The planned size is
corrected to about 100,000 placed cells: the excess is scan flops and the
registers that the six-phase edge setup, the seventh FMA stage and the
flopped window needed to meet the clock, and no function was cut.
