R17 walker rate and primitive interval
=======================================

The workload run measures the walker rate and the primitive interval on
the RTL. Before this run it read 1.001 and 1.003 coarse entries per cycle,
which a walker that steps at most once a cycle cannot reach. The count ran
from a phase's first descriptor to its last, but by the first descriptor
the walker had already walked the entries of the first run and those behind
it, while the plane unit was still working on the phase's first primitive.

Measurement
-----------

The bench sees only the ports, so the walker's steps are counted from the
descriptors. Each descriptor is settled by one entry of the walk: the entry
that opens the next run of its primitive, or the primitive's last entry
(a run that holds the last entry closes one step past the box, as every row
end does). The reference model gives, for each descriptor, the count of the
view's entries walked up to its settling entry. A walker that never pauses
sends each descriptor a fixed number of cycles after its settling entry, so
the cycles that it worked on the measured phase are the phase's entries
plus the growth of that delay from the warm-up's last descriptor to the
phase's last descriptor. The rate is the entries over those cycles, and
the growth itself is printed as the cycles without a step.

The measured phase is defined as follows.

- 120 boxes of 32 to 40 coarse entries: 6 x 6 boxes centred on a tile
  corner, 16 x 2 and 32 x 1 boxes that cross tile edges along their rows,
  2 x 16 boxes that cross them down their columns, and 8 x 5 and 7 x 5
  boxes at random offsets. They stay in tile rows 0 to 6, whose 126 tiles
  fall in distinct cache sets.
- The same 120 boxes are sent once as a warm-up, so that every lookup of
  the measured phase hits, and the measured phase follows the warm-up with
  no pause. The plane unit therefore runs ahead of the walkers when the
  phase begins, as it does under sustained traffic.
- Descriptor ready is held high on both views and the fill port answers
  after 8 cycles. The primitive port offers a primitive in every cycle.

The primitive interval is measured on 240 one-entry primitives inside the
warm tiles, from the 40th accepted primitive to the 200th. The lane count
is now the design's own default, which the bench reads from the package,
in place of a figure derived from the measured interval.

The bench fails when either walker misses a step in the measured phase,
and also when the delay shrinks, since that would mean that the
measurement itself is wrong.

Results
-------

The sign-off command's bench check on the RTL (``signoff run --only
design,bench``) printed these lines from the workload run.

::

    walker 0: 4140 coarse entries in 4140 cycles, 0 cycles without a step
    walker 1: 4140 coarse entries in 4140 cycles, 0 cycles without a step
    FIGURE walker0_entries_per_cycle 1.000
    FIGURE walker1_entries_per_cycle 1.000
    FIGURE prim_interval_cycles 24.000
    FIGURE plane_lanes 1
    workload: 1200 primitives, 28184 descriptors, 147 fills checked

======================= ================ ==================
figure                  before           after
======================= ================ ==================
walker 0                1.001 per cycle  1.000 per cycle
walker 1                1.003 per cycle  1.000 per cycle
cycles without a step   not printed      0 and 0
primitive interval      24 cycles        24 cycles
plane lanes             1 (derived)      1 (the design's)
======================= ================ ==================

With the walker pause fault of the sign-off configuration applied (the
walker takes its next primitive only after its last entry has left), the
workload run, built by Verilator outside the sign-off command, printed
``walker 0 took no step in 120 cycles of the measured phase, 0.972 coarse
entries per cycle`` and the same for walker 1, one cycle for each of the
120 primitives, with the first ten late descriptors listed. The sign-off
command's faults check of run R19 caught the fault with the same line. With the measured phase started from an empty pipeline (a drain
between the warm-up and the phase), the first descriptors of each view
waited for the first primitive's planes, and the delay shrank by 1 and 5
cycles: that is why the phase now follows the warm-up directly.

The lane count moved into the package as ``PLANE_LANES_DEFAULT``, which the
top level's ``PLANE_LANES`` takes as its default. Synthesis of the changed
RTL gave a netlist byte for byte equal to the one before, so the layout of
run R15 stands.

This run did not include the gate-level simulation. The sign-off runs of
run R19 ran the same bench, the workload among its runs, on the
synthesized and the final netlists, and every run passed.
