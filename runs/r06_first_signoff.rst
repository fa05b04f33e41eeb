R06 first full sign-off run
===========================

The first whole ``signoff run`` (commit b03b1d1 layout, four cores) read
the routed database, the GDS and the synthesized netlist. It was stopped
after 55 minutes, once the layout had been rebuilt under it for the fixes
below, so the checks it had not reached by then (static IR drop, DRC,
gate-level simulation, clocks and the goals) have no result from it.

Results before the stop
-----------------------

These passed: lock, size, design, structure, placement, equivalence of the
final netlist with the synthesized one, grid, LVS, crossings, macros,
parasitics, corners, coverage, power and the RTL comparison. Antenna was
not applicable (the kit has no antenna rules). Three items failed::

  FAIL  electrical   10 of 13 items passed
        fail slew/func/SS: 9 pins over; worst u_view1.u_cache.slot_tile[1][55]$_DFFE_PP_/SE 0.3665 ns (at most 0.32)
        fail port_buffers: 13 ports meet logic with no buffer or pad between: cfg_rst_n, desc0_ready,
             desc0_valid, desc1_ready, desc1_valid and 8 more
  FAIL  slack        36 of 39 items passed
        fail hold/shift/SS: -0.13098 ns, u_regs.u_cfg.update_data[9]$_DFFE_PP_/QN to
             u_regs.u_gpu.marker_cfg[9]$_DFFE_PP_/D; 36 of 62880 endpoints miss

Diagnosis and fix
-----------------

- Slew: the nine pins are scan enables. ``scan_en`` is held at 0 by case
  analysis in functional mode, so placement repair left its buffer tree
  unsized. Repair now lifts that case analysis for its own pass, since the
  net switches in shift.
- Port buffers: the gated handshake outputs, the ready inputs, the resets
  and a few read-data bits met logic gates at their pins. Every signal port
  whose net reaches more than buffers and inverters now gets a buffer at its
  pin before placement repair (1,260 ports).
- Shift hold: the held-word captures of the configuration crossing were
  timed as synchronous paths in shift, where both clocks run at 10 ns from
  the tester. Their functional inputs are not selected in shift, so the
  shift constraints now bound the crossings as the functional ones do.

The rebuilt layout (commit ee4e652) places with +4.4 ps of setup slack at
SS and routes with +10.7 ps setup at SS, +4.6 ps hold at FF and no router
violation, in the flow's own timing. Its sign-off run is R07.
