R12 router wires on M2 to M7, and the cause of the run R08 DRC marker
=====================================================================

Cause of the marker
-------------------

The run R08 layout (commit fb9c142) was built again in a folder of its own
and gave the same placement (AOI21xp33 ``_119296_`` at (105.516, 64.530),
orientation S). Reading its GDS around the marker at (105.70, 64.67): net
``_059815_`` comes on M2 from the left to (105.705, 64.683), drops by a
VIA12 onto pin A2 of ``_119296_``, runs 36 nm down that pin on M1, and
climbs by a second VIA12 at (105.705, 64.647) to continue on M2 to the
right. The cell has a contact (V0, 105.696 to 105.714 by 64.657 to 64.675)
under the pin's horizontal M1 stub, which is exactly as tall as the contact.
The router's M1 and its vias' M1 enclosures merge with the stub, so the
merged M1 reaches past the contact on all four sides, while rule
V0.M1.AUX.3 wants M1 exactly as wide as the contact across its length. The
router's technology view has no V0, so it cannot see this. That layout had
39,857 router wire segments on M1, and the run R10 layout 17,168, each one a
chance of the same fault in the windows that the sign-off deck did not
sample.

Change
------

The detailed route and the routed ECO take M2 as their bottom routing
layer: pins on M1 are reached by vias alone and no router wire lies on M1.
On the first run of that flow, one net kept two end-of-line violations on
M2 through three rounds of rerouting from fresh wires::

  violation type: Lef58EolKeepOut
        srcs: net:_071811_ inst:u_regs.u_cfg.count_copy\[65\]$_DFFE_PP_
        bbox = (69.4850, 6.8580) - (69.5140, 6.8580) on Layer M2

The net's pin A1 of OAI31xp67 ``_130414_`` lies at the cell's right edge,
which abuts the scan flop's M2. Two further rounds that opened M1 to that
net alone were tried: they left an open on it, and were dropped. Mirroring
``_130414_`` in its site (FS to S) takes A1 to the other edge; the net and
the cell's four other nets then routed clean. The repair script
(flow/route_repair.tcl) now runs after the detailed route and after the
ECO's route: up to three rounds of rerouting the violating nets, then up to
two rounds that mirror each cell, other than the one that a violation
blames, holding a pin of a violating net within 0.1 um of the violation, and
reroute its nets. Its report reader stops with an error on a violation that
it cannot read (seen on a report with a violation that has no box).

Figures (flow's own extraction, commit d50941b)
-----------------------------------------------

============================= ================= =================
figure                        run R09/R10       run R12
============================= ================= =================
router wire segments on M1    17,168            0
setup at SS                   +46.2 ps          +49.5 ps
hold at FF                    +10.0 ps          +9.9 ps
router violations (route/ECO) 0 / 0             0 / 0
gcell edges over capacity     0 / 0             0 / 0
placed cells, hold buffers    104,641, 6,765    104,638, 6,762
detailed route + ECO, wall    25 s + 52 s       27 s + 17 s
============================= ================= =================

The router still reports one end-of-line keep-out among cells that it does
not count (DRT-9916), as it did with M1 open; the sign-off deck judges the
drawn layout. Run R13 is the whole sign-off of this layout.
