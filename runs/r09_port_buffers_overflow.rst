R09 output port buffers and global-route overflow
=================================================

Layouts of commits f3b9980 and 0307528 through GDS, eight threads.

Failing figure
--------------

The CI run of commit 62de235 stopped at the placed-slack gate::

  FAIL place_setup_slack -50.4, and signoff/pending does not list it

The worst paths ended at u_regs.u_gpu.count[94] and count[95]. Their start,
count[80], also drives scan_out[6] as a chain end, and the port buffer step
had buffered that whole net at the die-edge pin, so the counter's carry
chain went out to the edge and back (76 ps in the port buffer alone).

Fix
---

An output port's buffer now drives the port alone (insert_buffer on the
port as the load); input ports keep a buffer that drives their whole net.
22 output ports share their driver with logic.

============================ ============ ============
figure                       before       after
============================ ============ ============
placed setup at SS           -50.4 ps     +33.9 ps
routed setup at SS           +30.1 ps     +46.2 ps
routed hold at FF            +9.4 ps      +10.0 ps
router violations            0            0
global route overflow        1 edge       1 edge
============================ ============ ============

The one overflowing gcell edge, one track over at (79.8, 92.3) in the
middle of the die, survived every repair. With the M4 to M7 global-route
adjustment at 0.15 in place of 0.2 it was gone, with the same slack
(+46.2 ps setup at SS, +10.0 ps hold at FF) and no router violation. The
overflow count is now written by the routing stages from reports removed
before each route, and the CI gate holds it to zero.

On the first of these layouts the project's checks on the routed design
pass: floorplan (63.7% over the L, every wire on M1 to M7), scan (16
chains, 1,818 to 1,820 flops), Vt mix (SLVT 5.5%), clocks at SS, TT and FF
(worst clock pin slew 44.8 ps at TT), walker loop with extracted parasitics
(762 endpoints, +90.5 ps setup at SS, +17.2 ps hold at FF), scan shift in
2,028 cycles, the four-state check, and equivalence of the final netlist
with the RTL (scan held off). The scan shift first failed there: repair
had resized clock gates to cells with Liberty state tables, which the
model writer could not read; it now can (commit d4afc76).

No sign-off run has read these layouts yet.
