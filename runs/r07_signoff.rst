R07 full sign-off run of the rebuilt layout
===========================================

``signoff run`` on the layout of commit ee4e652 (routed DEF, GDS and
synthesized netlist), six cores. The session ended before the run did, so
this record holds the checks that had reported by then.

Reported
--------

These passed: lock, size, design, structure, placement, grid, bench, LVS,
equivalence of the final netlist with the synthesized one, crossings,
coverage, macros, parasitics, slack (39 of 39 items: setup and hold in both
modes at SS, TT and FF with the sign-off command's own extraction), corners,
power, static IR drop, routing, DRC, mutants, the RTL comparison and gate-level
simulation (every bench run on the synthesized and the final netlist, from
random and all-ones starts). Antenna, frozen and rebuilt are not
applicable. The static drop, at the 78 feed points of each supply on the M9
straps, read::

  VDD  Worstcase IR drop: 1.67e-02 V   Percentage drop  : 2.38 %
  VSS  Worstcase IR drop: 2.03e-02 V   Percentage drop  : 2.89 %

against the 3% limit. Every figure that involves the SRAM macros rests on
their typical-only timing and on the macro power estimates, so timing,
power and the drop are estimates.

One check failed, with three items::

  FAIL  electrical   10 of 13 items passed
        fail slew/func/SS: 8 pins over; worst u_view1.u_cache.slot_tile[1][50]$_DFFE_PP_/SE
             0.3204 ns (at most 0.32)
        fail slew/shift/SS: the same 8 pins
        fail port_buffers: 2 ports meet logic with no buffer or pad between: cfg_rst_n, gpu_rst_n

Not reported before the end of the session: clocks, sdc,
constrained, exceptions, goals, faults and record. The same layout passed the early run's sdc, constrained
and exceptions checks in CI on their own. The mutants left two survivors
over all modules, both a plane lane's clock gate held open, and none in
control logic.

Diagnosis
---------

- The scan enable's slew misses by 0.4 ps at eight leaves of its tree in
  view 1's cache: repair sizes the tree to the limit with no margin.
- The two reset ports are left out of the port buffer step, which takes
  only nets of the signal type, and the reset nets are typed as resets.

Both are listed in signoff/pending with these figures. The next step is a
slew margin for the scan enable's repair and the port buffer step taking
every net that is not a supply or a clock, then a whole run again.
