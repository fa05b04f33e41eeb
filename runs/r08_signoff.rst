R08 full sign-off run of the run R07 fixes
==========================================

``signoff run`` on the routed layout of commit fb9c142 (routed DEF, GDS and
synthesized netlist), six cores, both modes, every corner. The run finished.

Passed: lock, size, placement, design, structure, grid, equivalence, LVS,
parasitics, slack (39 of 39 items), corners, macros, crossings, power, RTL
comparison, IR drop, routing, gate-level simulation (22 of 22), mutants,
exceptions, constrained, sdc and goals. Not applicable: frozen, antenna,
rebuilt, levels, faults.

Failed::

  FAIL  drc          rule/V0.M1.AUX.3: 1 marker at (105.70, 64.67); the deck ran on 95 of 475 windows
  FAIL  clocks       slew/func/TT and slew/shift/TT: 116.24 ps (at most 60),
                     u_view0.u_cache.read_ptr[0]$_DFFE_PP_/CLK; 42 of 29112 pins over
  FAIL  electrical   port_buffers: cfg_rst_n, gpu_rst_n meet logic with no buffer;
                     the two slew rows of signoff/pending no longer fail (remove them)
  ERROR record       runs/signoff.csv has no row: the run must be recorded once with --record

Verdict: SIGNOFF FAIL (25 passed).

Diagnosis
---------

- Clock slew: the project's clock report on the same layout read 147.5 ps
  worst at an SRAM clock pin at TT and 49 pins over, so the report and the
  sign-off check agree that this layout breaks the limit. The SRAM clock pins
  and a few gated leaves hung on long leaf nets. Each SRAM clock pin now has
  its own buffer (commit d7f858f); the next layouts read 44.8 to 45.0 ps
  worst at TT in the project's report.
- Port buffers: the reset ports' buffers were inserted but removed again by
  buffer removal in later repair (the run R07 diagnosis, that nets typed as
  resets were skipped, was wrong). They are now marked dont_touch (commit
  d7f858f).
- DRC: the marker lies inside an AOI21xp33 cell placed R180, with no router
  wire on M1 nearby. Its cause is not found yet; it stays in
  signoff/pending.
- Scan enable slew: the 10 ps slew margin in repair cleared it.
