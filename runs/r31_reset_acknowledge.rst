R31 register port acknowledge after a reset
===========================================

The interface note gave the register port's acknowledge edges for a block
long out of reset. This run read them in the first cycles after each reset
on release 1.5's RTL (commit 6f7cf34), to give the note's figures there. No
layout, sign-off or committed test was run: the bench was written for this
reading and not kept, as the interface figures of run R30 were.

Bench
-----

The simulator ran the RTL with the bench models of the SRAMs and the clock
gate cell, ``cfg_clk`` at 5 ns, ``gpu_clk`` at 800 ps and at 746.2 ps (to
move its phase against ``cfg_clk``), the pipeline idle, every ready at 1
and ``prim_valid`` at 0. Each request was held until ``reg_ack`` rose, then
dropped, and the next one raised once ``reg_ack`` had fallen and 30 cycles
had passed. E1 is the first rising ``cfg_clk`` edge after the reset pin
rises; C1 the first rising ``cfg_clk`` edge after the ``gpu_clk`` edge at
which a marker entered.

- ``cfg_rst_n`` low for 2, 3 and 4 cycles, released 0.3 to 4.3 ns after an
  edge (15 releases), with a read of PRIM_COUNT, a write to index 9 and a
  write to CONTROL, each raised during the reset, just after the release,
  or just after E1 to E5 (reads, read-only writes) or E1 to E9 (CONTROL
  writes).
- ``gpu_rst_n`` low for 3, 8 and 60 ``gpu_clk`` cycles at four phases, with
  a write to CONTROL raised during the reset, or after the re-sent update
  had entered, at once or just after C1 to C5.
- Power-up with ``cfg_rst_n`` released 100 ns before ``gpu_rst_n`` and
  100 ns after it, with a write to CONTROL raised just after E1, E2 or E3.
- Three pairs of writes to CONTROL, the second raised as the first one's
  ``reg_ack`` fell.

Readings
--------

Every case gave the same edge at both ``gpu_clk`` periods and at every
release phase and length:

=========================================== ===================================
request                                     ``reg_ack`` rises at
=========================================== ===================================
read or read-only write, during the reset,  E4
after the release, after E1 or after E2
the same after E3, E4, E5                   E5, E6, E7
CONTROL write, during the reset up to       E12 (C9 after the default update
after E6                                    entered, which it did before E4)
CONTROL write after E7, E8, E9              E13, E14, E15 (the sixth edge that
                                            samples ``reg_req`` at 1)
CONTROL write during a ``gpu_rst_n`` reset, C9 after the re-sent update
at the re-sent update's entry, after C1,    entered
C2 or C3
CONTROL write after C4, C5                  C10, C11 (the sixth sampling edge)
power-up, either order, CONTROL write after C9 after the default update
E1 to E3                                    entered (E12 with ``gpu_rst_n``
                                            released first, E29 with it
                                            released 100 ns later)
second write of a pair                      the sixth sampling edge
=========================================== ===================================

Every write was acknowledged at the third rising ``cfg_clk`` edge after its
own marker entered. The RTL gives the same edges by count: the register
side's reset synchronizer releases its logic for E3, so E1 and E2 take no
sample; an update's handshake closes once the acknowledge has crossed to
the register side (two edges), the request has fallen and crossed back
(within one ``cfg_clk`` cycle at these clocks) and the acknowledge's fall
has crossed again (two edges), so the next update starts at C6, enters
before C7 and is acknowledged at C9. The bench samples no synchronizer
late, so the note's extra cycle for one that resolves late was not seen
here.

The interface note, sections "Register port" and "Configuration updates",
and its table of shared resources now give these edges.
