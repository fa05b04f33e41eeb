R14 make signoff from a clean clone: SIGNOFF PASS
=================================================

``make signoff`` in a fresh clone of commit 652d6dc, beside the project, with
an empty build folder: synthesis, the layout flow through the routed ECO,
fill and the GDS, the hand-off views, the project's checks on the placed
and routed layout (floorplan, scan, Vt mix, clock pin slew at SS, TT and
FF, walker loop with extracted parasitics, scan shift and four-state
simulation on the final netlist, equivalence of the routed netlist with
the RTL), and then the whole ``signoff run`` on four cores, both modes,
every corner. It took 80 minutes in all and exited with 0.

The routed DEF came out byte for byte equal to that of runs R12 and R13,
and every project check passed with the R13 figures. The sign-off
command's verdict, with the locked limits compared against the shared lock::

  SIGNOFF PASS magpie_tsu: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

Beyond run R13, ``record`` passed too (20 of 20 figures within 2% of
runs/signoff.csv, written by run R13). The figures are those of run R13:
setup +58.2 ps at SS, hold +9.4 ps at FF, clock pin slew 25.5 ps at TT,
IR drop 2.89%, 0 DRC markers of judged rules in the sampled windows.

This is the sign-off of record: the level rebuilt from a clean checkout
gives SIGNOFF PASS and the project's scripts pass.
