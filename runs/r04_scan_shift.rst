R04 scan shift simulation: clock gates closed in shift
======================================================

The first shift simulation of the placed netlist (all 16 chains, a
one-hot, an alternating and a random word) saw every ``scan_out`` unknown
for all 2,005 cycles, and failed on every chain.

Diagnosis
---------

Synthesis had turned register enables into 4,208 clock gates and tied
their test enable low. Only the four gates of the ``clock_gate`` wrapper
took ``scan_en``. With ``scan_en`` at 1, 24,712 of the 28,745 scan flops
sat behind a gate whose enable came from functional logic, so their clocks
stopped in shift and the chains carried unknowns.

Fix
---

The scan swap after the floorplan connects the test enable of every clock
gate to ``scan_en``, and removes the tie cells left driving nothing
(commit e1ff0d1). In functional use ``scan_en`` is 0, so the gates are
unchanged there.

Result
------

=============================== ============== ==============
figure                          before         after
=============================== ============== ==============
gates on scan_en                4 of 4,212     4,254 of 4,254
chains shifting                 0 of 16        16 of 16
chain lengths (measured)        none           1,818 and 1,819
=============================== ============== ==============

Measured lengths and inversions equal those traced from the netlist. The
check was seen to fail with one scan input cut (chain 2 never seen at its
output, 1,526 flops reported on no chain).

The simulation has no delays, so it does not exercise hold in shift or the
lockup latches, whose count only the trace checks.
