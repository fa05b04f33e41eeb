Magpie-TSU plan
===============

Magpie-TSU is the stereo variable-rate triangle setup unit of a headset GPU.
It is one hard macro on ASAP7, clocked by ``gpu_clk`` at 1.25 GHz (800 ps)
in the faster speed grade of release 1.2 and at 1.175 GHz (851 ps) in
release 1.1, with about 80,000 placed cells and 12 SRAM macros, hardened as the single
level ``magpie_tsu``. It takes one stereo primitive per transfer, sets up each
view's edges and planes, walks each view's rate map under the primitive's
bounding box, and sends one 664-bit descriptor per run of equal-rate coarse
entries to that view's rasterizer. The ports, fields and registers are in
the Magpie-TSU interface note. This plan is the specification that the
reference model, the RTL and the testbench follow.

We keep one level because the design fits one sign-off run on this machine,
and because the two views sit in the two arms of the L, one horizontal and
one vertical. A view partition would have to be turned by 90 degrees to
serve both arms, which the fixed layer directions of ASAP7 do not allow. With
one level there is no flat timing across a hierarchy to check, and the whole
static IR-drop budget of 3% per rail belongs to this block.

Pipeline
--------

The two views are identical pipelines (``u_view0``, ``u_view1``) behind a
shared input stage.

=================== ================ =============================================
unit                instance         rate
=================== ================ =============================================
input stage         u_input          one primitive when both view queues have room
edge setup          u_view*/u_edge   one primitive every 6 cycles
plane unit          u_view*/u_plane  one primitive every 24/PLANE_LANES cycles
rate cache          u_view*/u_cache  one lookup per cycle
region walker       u_view*/u_walker one coarse entry per cycle
rescale and output  u_view*/u_output one descriptor per cycle
control             u_regs           one register access per handshake
=================== ================ =============================================

``PLANE_LANES`` is the number of FP32 FMA lanes per view (1 to 4). At 3
lanes a view sets up one primitive every 8 cycles.

The input stage registers the port, holds a 2-entry skid buffer, and splits
each primitive into two view parts (the view's three vertices, the ID and the
rate), one queue per view. Configuration updates enter the same queues as
markers (section "Configuration"). Each view part crosses the corner through
one transport register to its arm.

The edge setup computes the edge equations, the doubled area, the clamped
box and the walker's start values in six phases on two shared product
units, which matches the plane unit's fastest interval (four lanes), and gives every primitive that survives
the zero-area drop a sequence number. It hands the plane operands to the
plane unit, and the walk job (box, steps, start values, rate) to the cache's
tile sequencer and to the walker. A primitive reaches the plane unit and the
walker only together with its area, so a zero-area primitive reaches
neither. Markers pass to the sequencer and the walker.

The walker may run ahead of the plane unit. Runs and planes carry the
sequence number. The walker ends every primitive with a last flag, including
one whose box clamps empty or whose entries are all rejected. The output
stage waits for a primitive's planes before its first descriptor, and drops
the planes of a primitive that has no runs.

Edge setup
----------

All arithmetic in this section is exact integer arithmetic. For the view's
vertices ``(x_i, y_i)`` in 16.8 format (signed 24-bit integers in units of
1/256 pixel):

- ``dx1 = x1 - x0``, ``dy1 = y1 - y0``, ``dx2 = x2 - x0``, ``dy2 = y2 - y0``
  (25-bit signed).
- ``area2 = dx1*dy2 - dx2*dy1`` (51-bit signed, units of 2^-16 pixel^2).
  A primitive with ``area2 = 0`` is dropped here.
- Edge coefficients (26-bit signed): ``a0 = dy1 - dy2``, ``b0 = dx2 - dx1``,
  ``a1 = dy2``, ``b1 = -dx2``, ``a2 = -dy1``, ``b2 = dx1``, with
  ``c0 = area2`` and ``c1 = c2 = 0``. Edge ``k`` is the one opposite vertex
  ``k``. At a point ``(X, Y)`` the edge functions
  ``E_k = a_k*(X - x0) + b_k*(Y - y0) + c_k`` add up to ``area2``, and
  ``E_1/area2`` and ``E_2/area2`` are the barycentric weights of vertices 1
  and 2.

The box is taken in coarse entries of 16 x 16 pixels, that is 4096 units of
the 16.8 format. With ``W = 8*(MAP_WIDTH_M1 + 1)`` and
``H = 8*(MAP_HEIGHT_M1 + 1)`` entries:

- ``cx_lo = floor(min(x_i) / 4096)``, ``cx_hi = floor(max(x_i) / 4096)``
  (arithmetic shift right by 12), and the same for ``cy`` from ``y``.
- The box is empty if ``cx_hi < 0``, ``cy_hi < 0``, ``cx_lo > W - 1`` or
  ``cy_lo > H - 1``. Otherwise each bound is clamped to ``[0, W - 1]`` or
  ``[0, H - 1]``.

The walker's reject test uses the oriented coefficients. With ``o = 1`` if
``area2 > 0`` and ``o = -1`` otherwise, ``al_k = o*a_k``, ``be_k = o*b_k``
and ``ga_k = o*c_k``. Inside the triangle every oriented edge function is at
least 0. For entry ``(cx, cy)`` the test value of edge ``k`` is the oriented
edge function at the entry's corner where it is largest:

``T_k(cx, cy) = al_k*(4096*cx + ox_k - x0) + be_k*(4096*cy + oy_k - y0) + ga_k``

with ``ox_k = 4096`` if ``al_k > 0`` and 0 otherwise, and ``oy_k`` the same
from ``be_k``. An entry with ``T_k < 0`` for some ``k`` lies strictly outside
edge ``k`` and cannot be touched.

The walker works with 28-bit accumulators, so the edge setup scales the test
values by a shift ``s`` of the primitive and rounds every term up, which
keeps the test conservative:

- ``m = max over k of max(|al_k|, |be_k|)``, ``L`` = bit length of ``m``
  (0 to 26), ``s = max(0, L - 5)``.
- Steps: ``sx_k = ceil(al_k * 4096 / 2^s)`` and ``sy_k = ceil(be_k * 4096 / 2^s)``
  (at most 2^17 in magnitude, 19-bit signed).
- Start: ``t_k = ceil(T_k(cx_lo, cy_lo) / 2^s)``, clamped to
  ``[-2^26, 2^26]`` (28-bit signed).

For a non-empty box the walker's accumulator for entry ``(cx, cy)`` is
``t_k + (cx - cx_lo)*sx_k + (cy - cy_lo)*sy_k``, computed by adding steps,
and the entry is rejected if any of the three accumulators is negative. Each
term is at least the exact value divided by 2^s, so an entry that the
triangle touches is never rejected. The accumulators stay within 28 bits:
``2^26 + 255*2^17 + 255*2^17 < 2^27``.

The edge setup also converts to FP32, rounding to nearest even:
``D = fp32(area2)``, ``A1 = fp32(a1)*2^8``, ``B1 = fp32(b1)*2^8``,
``A2 = fp32(a2)*2^8`` and ``B2 = fp32(b2)*2^8``. The factor 2^8 is an
exponent increment (zero stays zero), and turns the 16.8 units into
gradients per pixel.

Plane unit
----------

The plane unit runs exactly 24 FP32 fused multiply-adds per primitive on
``PLANE_LANES`` lanes. Every lane rounds once per FMA to nearest even, reads
a denormal input as a zero of the same sign, and flushes a result whose
rounded magnitude is below 2^-126 to a zero of the result's sign. The FMA is
``fma(a, b, c) = round(a*b + c)`` with IEEE 754 rules otherwise: a NaN input
or an invalid operation (infinity times zero, or infinities of opposite sign
added) gives the quiet NaN 0x7FC00000, an overflow gives infinity, and an
exact zero sum is +0 unless both ``a*b`` and ``c`` are negative zeros. A
product alone is written ``a*b``, meaning ``fma(a, b, -0)``, which is exact
apart from its single rounding.

The reciprocal seed ``s0`` of ``D`` is read from a 128-entry table. With
``D``'s sign ``sg``, exponent field ``e`` and fraction bits ``f[22:16]`` as
the index ``i``:

- ``s0 = {sg, 253 - e, T[i], 15'b0}``, where
  ``T[i] = floor((262144 + 257 + 2i) / (514 + 4i)) - 256``.

``T[i]`` is the fraction of 1/(1 + (i + 0.5)/128), rounded to 8 bits. The
operations, with ``z_i``, ``q_i`` the view's depths and 1/w values:

==== ======================================== ==============================
op   result                                   group
==== ======================================== ==============================
0    ``e1 = fma(-D, s0, 1.0)``                reciprocal, Newton step 1
1    ``x1 = fma(s0, e1, s0)``
2    ``e2 = fma(-D, x1, 1.0)``                reciprocal, Newton step 2
3    ``rcp = fma(x1, e2, x1)``
4    ``dz1 = fma(z0, -1.0, z1)``              vertex differences
5    ``dz2 = fma(z0, -1.0, z2)``
6    ``dq1 = fma(q0, -1.0, q1)``
7    ``dq2 = fma(q0, -1.0, q2)``
8    ``l1x = A1*rcp``                         barycentric gradients
9    ``l1y = B1*rcp``
10   ``l2x = A2*rcp``
11   ``l2y = B2*rcp``
12   ``tzx = dz2*l2x``                        depth plane
13   ``zx = fma(dz1, l1x, tzx)``
14   ``tzy = dz2*l2y``
15   ``zy = fma(dz1, l1y, tzy)``
16   ``tqx = dq2*l2x``                        1/w plane
17   ``qx = fma(dq1, l1x, tqx)``
18   ``tqy = dq2*l2y``
19   ``qy = fma(dq1, l1y, tqy)``
20   ``p1x = l1x*q1``                         perspective barycentrics
21   ``p1y = l1y*q1``
22   ``p2x = l2x*q2``
23   ``p2y = l2y*q2``
==== ======================================== ==============================

``-D`` and ``-1.0`` are sign flips, not operations. The planes sent are
``z0``, ``zx``, ``zy``, ``q0``, ``qx``, ``qy``, ``p1x``, ``p1y``, ``p2x``,
``p2y`` and ``rcp``, where ``z0`` and ``q0`` are the inputs with denormals
flushed to signed zero and every other value, NaN included, unchanged. The
flush of results follows tininess after rounding: the result is rounded to 24
bits with an unbounded exponent first, and flushed if that is below 2^-126,
so 2^-126 - 2^-151 gives 2^-126 and 2^-126 - 2^-150 gives +0. The rasterizer gets the perspective-correct weight
of vertex ``k`` (1 or 2) at a point as the p plane divided by the 1/w plane
there.

The chain from the seed to the last plane is about 40 cycles deep with FMAs
of about five stages, against an initiation interval of 8 cycles at three
lanes. The schedule is a fixed table indexed by a slot counter, so several
primitives are in flight and every operand read and result write is known at
design time. The operand store holds each primitive's operands, results and
the descriptor's pass-through fields (ID, ``x0``, ``y0``, edge coefficients
and ``area2``) until its planes leave, and needs no scoreboard. Each lane is
behind its own clock gate, enabled while the lane has an operation in flight.

Rate cache
----------

The map is ``W x H`` coarse entries in tiles of 8 x 8, held in memory at the
tile addresses given in the interface note. Each view's cache holds 256
tiles: 2 ways of 128 sets, which covers 89% of an 18 x 16 tile map (a
2.2k x 2.0k eye buffer at 16 x 16 pixels an entry).

- The set is bits 6:0 of the tile address and the tag its bits 20:7.
- Tags are in two 64x28 macros, one for even and one for odd sets, each word
  holding way 0's tag in bits 13:0 and way 1's in bits 27:14.
- Data is in four 256x64 macros, read together at address ``{way, set}``;
  bank ``j`` holds tile bits ``64*j + 63 : 64*j``.
- Valid bits (256) and LRU bits (128) are flops. An LRU bit names the way to
  replace next. A hit points it at the other way, and so does a fill. A miss
  always replaces the way that the LRU bit names. A reset clears the valid
  and LRU bits, and an invalidate clears the valid bits only. Because a fill
  points the LRU bit away from the way just filled, a set with one valid way
  always replaces the other one.

The cache's job queue holds a walk job for every primitive that the plane
unit keeps in flight, 3, 5, 7 and 9 at one to four lanes, so that the walk
side can run as far ahead of the planes as their latency needs. With a
shorter queue, short primitives fill it while the walker waits for planes,
the edge setup then misses the plane unit's slot, and each lost slot returns
as a gap in planes about 50 cycles later.

The tile sequencer turns each walk job into lookups, one per segment, where a
segment is the part of one box row inside one tile. Segments follow the walk
order. A lookup takes five cycles to the walker's first step: tag read, tag
compare, data read, window load, step. Lookups are pipelined, so one can start
every cycle. The window queue in front of the walker holds at least five
loaded tiles, and lookups in flight count against it, so a box whose rows
cross a tile edge at every entry still walks at one entry per cycle.

The cache is blocking, with one outstanding fill. A miss sends
``fillN_req_addr``, replaces the LRU way, and when the tile returns writes
the tag word (keeping the other way's tag), the valid bit and all four data
banks in one cycle. The missing lookup and every lookup behind it are
cancelled at the miss and start again from the tag read after the fill has
been written, in their original order.

A configuration marker reaching the sequencer waits until every lookup ahead
of it has finished and no fill is outstanding. It then applies the new map
base and size, and clears every valid bit if its invalidate flag is set.
Lookups behind it start only after that.

Each macro sits behind a wrapper (``mem_tile_bank``, ``mem_tag_bank``).
Simulation and sign-off use our own models of both macros, which read
synchronously and replace the word on a write, because the kit ships a stub
for the tag macro and an OR-on-write array for the data macro. Both macros
have typical timing views only, so every figure that involves them is an
estimate carrying the 10% derate.

Region walker
-------------

The walker visits the box's coarse entries in raster order: rows from
``cy_lo`` to ``cy_hi``, and in each row ``cx`` from ``cx_lo`` to ``cx_hi``.
Each visited entry costs one cycle, whether it is emitted or rejected, and
consecutive primitives follow each other with no idle cycle when their
windows are ready.

For each entry the walker reads the map's code ``mc`` from its window (tile
entry ``(cx mod 8, cy mod 8)``) and combines it with the primitive's rate
``pr`` by COMBINE: passthrough gives ``mc``, override gives ``pr``, minimum
gives ``{min(mc[3:2], pr[3:2]), min(mc[1:0], pr[1:0])}`` and maximum the same
with max. From release 1.3 on, the view's rate limit ``lr`` then caps each
axis: the entry's rate is ``{min(c[3:2], lr[3:2]), min(c[1:0], lr[1:0])}``,
where ``c`` is the combiner's result and ``lr`` is all ones while the limit
is off. The cap sits between the combiner and the run register
``merge_rate``, so the run compare, the descriptor and the rescale all see
the limited rate. It adds two gate levels to the window select and combiner
stage, which had 79.5 ps of setup slack at SS in release 1.2. It rejects the
entry by the test of section "Edge setup".

A run is a maximal set of consecutive accepted entries in one row with one
combined rate. A rejected entry, a change of rate and the end of a row each
close the open run. Runs continue across tile edges. The walker sends each
run, with the primitive's sequence number, once it is closed, and flags the
primitive's last item. A primitive with no run sends one item with no run
and the last flag.

The loop that must close in one cycle holds the position, the three
accumulators and the open run (start, length, rate). Its next position and
accumulator steps do not depend on the window read, so the window mux,
combiner and run compare run beside the step logic and meet only at the run
register. The walker's flops are behind one clock gate at its root, under
the unit rule of section "Clock gating": it opens for an offered walk job or
marker, a job or marker in its special stage (where COMBINE and the rate
limit load), a loaded window, an entry or run in flight, a queued item and
the reset.

Rescale and output
------------------

The output stage pairs each run with its primitive's planes and fields, and
scales the eight gradients by the run's combined rate ``cr``: the exponent
field of ``zx``, ``qx``, ``p1x`` and ``p2x`` grows by ``cr[3:2]`` and that of
``zy``, ``qy``, ``p1y`` and ``p2y`` by ``cr[1:0]``. A value whose exponent
field is 0 (zero) or 255 (infinity or NaN) passes unchanged, and one whose
field would pass 254 becomes infinity of its sign. The descriptor leaves
through a port register and a 2-entry skid buffer at the view's notch edge.

Configuration
-------------

The register side holds MAP_BASE, MAP_SIZE and CONTROL on ``cfg_clk``. An
update carries the whole set and the invalidate flag across to ``gpu_clk``
by a four-phase request and acknowledge pair:

- The held data register has no reset and changes only while the handshake
  is idle, when it is loaded with the current set.
- The ``gpu_clk`` side copies it into a staging register when the
  synchronized request rises, asks the input stage to insert the marker, and
  raises its acknowledge once the marker has entered both view queues.
- The register side drops the request when the synchronized acknowledge
  rises, and the ``gpu_clk`` side drops its acknowledge when the request has
  fallen. The write that caused the update is acknowledged on the register
  port then.

The marker takes priority over the next primitive at the input stage, so
``prim_ready`` is 0 in the cycle in which it enters. Each stage that uses
configuration holds one working copy and loads it when the marker reaches
it: the edge setup (MAP_SIZE for the clamp), the sequencer (MAP_BASE,
MAP_SIZE and the invalidate) and the walker (COMBINE and, from release 1.3 on,
the rate limit). Because the marker
travels in order with the primitives and needs none of them, no stage needs
a second copy, and a further update never waits for traffic.

After a ``gpu_clk`` reset the pipeline raises a waiting level, which crosses
to the register side. The register side answers with an update of the full
set, invalidate flag included. ``prim_ready`` stays 0 while the level is
high. After a ``cfg_clk`` reset the register side sends its defaults in the
same way, so the pipeline ends on the configuration that the registers
hold. The handshake returns to idle when either side is reset alone: a
request from before a ``gpu_clk`` reset is served as a new one after it, and
the held data, which has no reset, is still stable then. A request that
falls before its marker has entered, because the register side was reset,
is not acknowledged when that marker enters. The register side then sends
its defaults as a new request, whose marker follows the old one, so the
pipeline ends on the defaults. Primitives accepted between the two markers
use the old marker's set. A marker enters both view queues in the same
cycle.

The rate limit of release 1.3 travels with the same update. The register
side turns each view's LIMIT_ENABLE and LIMIT_RATE into one 4-bit limit,
all ones while the limit is off, as it loads the held data, so the held
data and the staging register each grow by 8 bits (bits 41:34 of the
update). The input stage puts view *v*'s limit into the rate field of the
marker that enters view *v*'s queue, which a marker did not use before. The
edge setup, the cache's job queue and the walk job already carry that field
for a marker, so the limit needs no new register there. The walker loads it
into its working copy beside COMBINE, with the same enable, and resets it to
all ones. Releases 1.1 and 1.2 carry no limit.

The limit adds 34 registers, each a scan flop on the clock of the existing
register of its kind beside it:

================================= ===== ============================ ==========
registers                         bits  clock                        reset
================================= ===== ============================ ==========
LIMIT_ENABLE, LIMIT_RATE0 and 1   10    ``cfg_clk``                  0
held data, bits 41:34             8     ``cfg_clk``, held-data gate  none
staging register, bits 41:34      8     ``gpu_clk``, free            none
walker ``limit``, each view       4     the walker's unit gate       all ones
================================= ===== ============================ ==========

Each group joins a scan chain of its own clock just ahead of a neighbour,
in even numbers, so no chain changes its inversion or needs a lockup
latch.

The counters cross back by a second four-phase pair: the register side
requests, the ``gpu_clk`` side copies the counters into a held register with
no reset and acknowledges, and the register side copies the held register
into its read copies. The pair runs continuously. While the waiting level
is high after a ``gpu_clk`` reset, the register side holds its copies at 0
and keeps its request low, so that the first copy after the wait comes from
a request that the ``gpu_clk`` side saw rise after its reset. The held
register on ``gpu_clk`` keeps no reset, so a copy that the register side is taking as the
reset asserts still reads a stable word.

Clocks, resets and modes
------------------------

======== ======== =================================== ==============
clock    port     functional                          scan shift
======== ======== =================================== ==============
gpu_clk  gpu_clk  800 ps (851 ps up to release 1.1)   10 ns
cfg_clk  cfg_clk  5 ns, asynchronous to gpu_clk       10 ns
======== ======== =================================== ==============

Uncertainty is 25 ps for setup and 8 ps for hold in both modes. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV. The
modes are ``func`` and ``shift``. Shift holds ``scan_en`` at 1 and both
resets inactive by case analysis.

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. Every other flop takes a
synchronous reset, since ASAP7's scan flop has no asynchronous reset. Each
handshake output (``prim_ready``, ``fill*_rsp_ready``, ``desc*_valid``,
``fill*_req_valid``, ``reg_ack``) is gated by its domain's synchronized
reset, whose assertion is asynchronous, so it falls with the reset pin. The
synchronized reset is also ORed into every clock gate's enable, so that
gated flops see their reset.

Clock gates are ICGx*_ASAP7_75t_R behind the wrapper ``clock_gate``. Their
test enable is ``scan_en``, so every gate passes the clock in shift. Section
"Clock gating" gives where they stand and what opens them.

Full scan uses 16 chains, balanced within 10%. The flops are swapped for
scan flops after the floorplan and stitched by location after global
placement. The reset synchronizers sit on chains behind a scan mux. The
chain that carries the ``cfg_clk`` flops passes a lockup latch (DLLx1) at
each change of domain, and no chain ends on a synchronizer's first stage.

Clock gating
------------

The block idles for long stretches. In the sustained workload the walkers
set the pace at about 35 cycles a primitive, so edge setup works in 6 of
them, the plane unit in 24 and the input stage in a few. With no traffic
every unit idles. The clock is therefore gated at three levels, each with the
wrapper ``clock_gate``.

================ ========================================== ==========================================
level            gates                                      enable
================ ========================================== ==========================================
unit             one at the root of each unit's branch:     OR of the load enables of every register
                 ``u_input``, and in each view ``u_edge``,  behind the gate, and the unit's
                 ``u_plane``, ``u_cache``, ``u_fill``,      synchronized reset
                 ``u_walker``, ``u_output``
plane lane       one for each lane, below the plane unit's  the lane's issue and busy flags, and the
                 gate                                       reset
register         inferred by synthesis from load enables,   the registers' load enable
                 below the unit gates
SRAM             one for each macro, on its clock pin       the macro's access enable (``ce_in``) of
                                                            that cycle
================ ========================================== ==========================================

Every register behind a unit gate has its own load enable in the RTL, and
the unit gate's enable covers every one of those load enables and the
reset. A unit gate is therefore closed only in a cycle in which no register
of the unit loads, so it never changes a register's value: held open it
gives the same state, and only the clock power differs. The enable is not
the literal OR of the load enables, which would put late terms such as the
cache's hit compare in front of a gate that samples early. It is a wider
term built from the unit's own stage valid and busy flags and the
neighbours' handshake signals, and each unit asserts in simulation that
every load enable implies it. A register that used to load in
every cycle gets the enable under which its next value can differ from its
present one. The enable of a handshake register includes the handshake
terms that move it (``in_valid`` for an input register, the ready of the
next unit for an output register), so a transfer into or out of an idle
unit opens its gate in that cycle. The plane lanes' gates sit below the
plane unit's gate, and their enables are among the plane unit's load
enables. The walker's gate was already at its root. The register side
(``u_regs``) and the reset synchronizers stay on the free clock: the
counter handshake runs in every cycle and the side is small.

The wide registers load only with valid data: the 704-bit primitive port
register on ``prim_valid & prim_ready`` (it loaded whenever ``prim_ready``
was high, so in idle it loaded in every cycle), and the descriptor, skid and
plane operand registers only when they take a valid item.

The input stage's port registers (``port_valid``, ``sent``, ``port_data``
and ``prim_ready``) are not behind the input stage's unit gate. They take
the free clock, each with its own load enable, and synthesis puts the
704-bit port register behind register gates of its own, as any other
register group. Their load enables are the only ones in the input stage
that ``prim_valid`` reaches, so the unit gate's enable is formed from
registered terms alone::

    ~prim_ready | port_valid | hold | marker_valid | v0_valid | v1_valid
      | ~(room0 & room1) | ~rst_n

``v0_valid`` and ``v1_valid`` are the valid flags of the two transport
registers, which are the last stage of each view queue, ``room0`` and
``room1`` say that a queue's spare entry is free, and ``hold`` and
``marker_valid`` come from the register side on the free clock. The unit
gate then covers the two view queues, whose pushes come from
``port_valid`` or a marker and whose pops from their valid flags. Before
the 800 ps speed grade the port registers sat behind the unit gate, whose
enable took ``prim_valid`` straight from the port; the gate is clocked at
the root of the input stage's branch, about 230 ps ahead of the port
registers that the port's budget counts from, and the path missed setup
by 30 ps at 800 ps (run R24). A primitive offered in the first cycle
after the input stage idles is taken as before: ``prim_ready`` is 1 while
the stage idles, the port register's gate opens with ``prim_valid &
prim_ready`` in that cycle, and ``port_valid`` opens the unit gate for the
queue push one cycle later, the cycle in which the push happens. A register whose
contents are read only with a valid flag may hold stale data. A marker
carries its set in the low bits of a view part and whatever the port
register holds in the rest, and no unit reads those other bits of a marker.

Each SRAM's gate opens in exactly the cycles in which the macro is enabled.
A macro that is not enabled neither reads nor writes, so a gated clock gives
the same contents and read data. The macros belong to the rate cache, so
their gates take the cache's gated clock, and the cache's unit gate counts
every macro's access enable among its load enables. The gate takes the
place of the macro's own clock buffer, hung from the net one level above
the input of the nearest leaf buffer of the cache's own branch, never of
another unit's, so that the macro is still clocked no later than the
registers that launch into it at SS and FF (section "Hold margins"). The
layout script stops if a macro's gate has no such leaf. The SRAM models charge
their clock energy on every edge, so most of this saving rests on the
placeholder macros and is reported apart.

A unit gate samples its enable at the root of the unit's branch, which is
clocked earlier than the unit's registers by the branch's own insertion
delay. The enable is therefore formed from the unit's registers and the
neighbouring units' handshake signals in a few levels of logic. The lanes'
issue flags are already found a cycle early for this reason.

Synthesis turns the remaining load enables into register gates. A gate
costs its own clock-pin energy in every cycle in which its branch is
clocked, and saves the clock-pin energy of its registers in each cycle in
which it is closed, so a gate pays only above a smallest group of
registers, derived in run R21 from the kit's TT Liberty. Synthesis is told
that group size. A register gate's enable includes its registers'
synchronous reset, so queue pointers and valid flags clear in a reset like
any other register.

The gates put up to three gates between the port and a register: a unit
gate, a register gate and, in the plane unit, a lane gate, while the
register side and the reset synchronizers have none, and the input stage's
port registers have at most a register gate. The tree builder
balances the branches below each gate against its skew limit, and the
insertion delay of each gate depth at SS and FF is read from the clock
report after the tree. Paths between units, the port registers and the
walker loop are judged on the built tree by the walker loop report and by
sign-off at every corner.

In reset every unit, lane and register gate is open, so every synchronous
reset takes effect, and a gpu_clk reset in mid-traffic clears every unit,
as before. An SRAM gate opens only with its macro's enable, since a macro
has no reset. A ``cfg_clk``
reset alone does not touch the gpu_clk side's gates. In shift, ``scan_en``
opens every gate, including the SRAM gates, so the chains and the macros
see every edge.

Floorplan
---------

The outline is an L inside a bounding rectangle of width ``W`` and height
``H`` with ``W = 1.3 H``. The notch, the upper-right ``0.4 W`` by ``0.45 H``,
belongs to the rasterizer's macro and holds none of our cells, rows, pins or
wires. The L's area is therefore ``0.82 W H``. The floorplan tools take a
rectangular die, so the die is the bounding rectangle, the rows are cut out
of the notch, and the notch is a hard placement blockage and a routing
obstruction on every layer. The LEF abstract describes the L for the parent.

The size follows from utilization. Cells and macros must fill 62% of the L.
The macros take 5,969 um2 (eight 16.72 x 42.0 um data banks and four
14.63 x 6.0 um tag arrays). The first estimate, before the first synthesis,
was 227 x 175 um. The outline is set from the first placed design and frozen
at RTL freeze (section "Status").

The data flow sets the regions.

- Corner (left ``0.6 W``, lower ``0.55 H``): the input registers along the
  left edge, both edge setups, and the control block near the bottom edge.
- Horizontal arm (right ``0.4 W``, lower ``0.55 H``): view 0. Its four data
  banks stand in a row along the bottom edge, above the fill0 pins, as two
  mirrored pairs (MY and R0) whose pin edges face a shared channel. Its tags
  sit above the channel mouths, with the walker above them and the
  descriptor registers along the notch floor. Its plane lanes fill the space
  toward the corner.
- Vertical arm (left ``0.6 W``, upper ``0.45 H``): view 1, with its data
  banks in the same pairs along the top edge, the tags and walker below them,
  the plane lanes toward the corner and the descriptor registers along the
  notch wall.

The bank row of view 0 needs four banks of 16.72 um, two pin channels of
10 um, 5 um halos at both ends and 10 um of halos between the pairs, which is
96.9 um. The arm is ``0.4 W`` wide (90.8 um at ``W = 227``), so the row starts
about 8 um into the corner. Macros are placed in R0 or MY only, on the
manufacturing grid, with halos of 5 um kept free of cells and soft placement
blockages over the channel mouths. The channels leave room for the hold
buffers on the bank inputs.

Pins are placed by script: the primitive input on the left edge, view 0's
descriptors on the notch floor, view 1's on the notch wall, and the fill,
control, clock, reset and scan pins on the bottom edge. Horizontal edges use
the vertical layers M5 and M7, vertical edges the horizontal layers M4 and
M6.

Ports and budgets
-----------------

Every port is driven or captured by a flop next to its pin, and its budget
counts from the mean clock arrival at the port registers. Where the
specification gives one figure for a port, it applies to both directions,
so the handshake returning against the data has the same outside share of
the cycle.

============== ============ ======== ===========================================
interface      edge         clock    outside share, each way
============== ============ ======== ===========================================
prim_*         left         gpu_clk  425 ps
desc0_*        notch floor  gpu_clk  300 ps
desc1_*        notch wall   gpu_clk  300 ps
fill0_*        bottom       gpu_clk  465 ps
fill1_*        bottom       gpu_clk  465 ps
reg_*          bottom       cfg_clk  2.25 ns
scan_*         bottom       gpu_clk  425 ps in functional use, 2.5 ns in shift
============== ============ ======== ===========================================

The neighbouring blocks drive each input from a flop next to the pin
through a small buffer, so every input is driven by BUFx2_ASAP7_75t_R, which
is weaker than any buffer our repair uses and keeps input slews honest. The
clock ports are driven by BUFx4_ASAP7_75t_R, the size of a leaf buffer in the
parent's tree. Each output sees 4 fF: about 20 um of M5 to M7 wire to the
neighbour's pin at 0.17 fF/um (3.4 fF) plus one flop input of about 0.5 fF.
In shift mode the scan ports get a quarter of the tester's 10 ns period for
its strobe and skew. Every other ``gpu_clk`` port, ``prim_*`` and ``desc*``
included, takes 465 ps outside the block, the widest functional figure, and
the register port keeps its 2.25 ns.

Both resets are asynchronous inputs. Each is bounded by one period of its
own clock, so a gated handshake output falls within the cycle. The two
clock-domain crossings are bounded by one ``gpu_clk`` period into the
synchronizers' first stages and the registers that capture a held word, so
a held word settles before its synchronized request is seen. In functional
use ``scan_en`` is held at 0 by case analysis.

Power and layers
----------------

Signals and clocks route on M2 to M7 and reach the cells' M1 pins by vias
alone, so that no router wire on M1 merges with a cell's own M1 around a
contact inside the cell, which the router cannot see (run R12). M8 and M9
carry only power. The grid
has M1 and M2 rails, straps on M5 and M6 over the logic, and an M8 and M9
mesh, which is also the block's supply pin layer. The macros bring VDD and
VSS as M4 stripes across their whole width, so a macro grid puts M5 straps
over every macro and ties them to M6 and up to the mesh. The static drop is
judged with feed points on the M9 straps at the parent grid's via pitch,
which the integration note states. The macro power estimates (1.5 mW per
256x64 bank, 0.4 mW per 64x28 array) are added to their instances.

The Vt mix is LVT and RVT freely, with SLVT on at most 32% of cells.

Spare cells
-----------

Release 1.4's base layout has spare cells, so that a fault found after the
base layers are made can be fixed in metal alone. The spares come in groups
of one fixed mix that are placed on a regular checkerboard over the whole
L, with more groups where the checkerboard does not reach: both arms,
beside the notch, and in the channels between the macros. The figures
below come from ``scripts/spare_bounds.py``, which reads the kit's Liberty
files and ``setRC.tcl``. Run it from the top of the repository with
``python3 scripts/spare_bounds.py``.

Group
~~~~~

A group holds 15 cells:

========= ===== ==============================================================
cell      count use
========= ===== ==============================================================
SDFHx1    2     pipeline stage or state bit, on a scan chain
NAND2x1   2     AND and OR terms, with an inverter
NOR2x1    3     OR terms with an inverter, and the OR input of an OAI22 or OAI32
INVx2     3     inversion, and the select of the 2:1 select
BUFx4     1     long wire
OAI21x1   1     OR-AND term, the core of an OAI22 or OAI32
AO22x1    1     2:1 select with one inverter
TIEHIx1   1     ties for the group's inputs
TIELOx1   1
========= ===== ==============================================================

The kit has no mux cell, so a 2:1 select is an AO22 with one of the
group's inverters on the select. Every gate input is tied through the
group's own tie cells, and the gate outputs are left open. Each flop has
its D tied, SE on ``scan_en``, SI and QN on a scan chain, and CK on a gated
branch of the clock of its neighbourhood, which the nearest register
gives. On ``gpu_clk`` that is the clock net of the nearest register below a
unit's clock gate, which stops when its unit idles. The register side's
own gates on ``gpu_clk`` run with its free counter handshake and are not
used, nor are the SRAM gates. On ``cfg_clk`` it is the clock net of the
nearest register below a register gate, which opens only on a write (the
held update data). A gate with a constant enable is never used, since a
timer reads it as a stopped clock. The spare flops are therefore not
clocked in idle, and the groups beside the register side have their flops
on ``cfg_clk``, where the stitcher puts them between that chain's lockup
latches.

Release 1.3's rate limit ECO (run R27) is the example we have of a late
change. It added 34 scan flops and 115 gates, 1 flop for 3.4 gates. Built
from spares instead, those gates become 235 spare gates, since OR2, OR3,
OAI22, OAI32, NAND3, NAND4, AND2 and AO322 have to be made from the
group's simple kinds. That is about 7 spare gates for every flop, and the
group has 5.5. Inverters and NOR2 gates run out first, which is why the
group has three of each:

========== ============= ============ ============================
spare      needed by R27 in a group   groups that R27 would empty
========== ============= ============ ============================
INVx2      92            3            31
OAI21x1    26            1            26
NOR2x1     76            3            26
NAND2x1    43            2            22
SDFHx1     34            2            17
AO22x1     8             1            8
BUFx4      2             1            2
========== ============= ============ ============================

A metal fix mostly needs inversion and simple AND and OR terms, sometimes a
2:1 select, a buffer for a long wire, or a flop for a pipeline stage or a
state bit. The flops are the one kind that cannot be built from the others,
so we keep two a group. An AOI22 was the kind that the example used least
(its four AO322 gates), and it is left out: an AO322 is made of NAND2
gates and inverters instead.

Threshold voltage
~~~~~~~~~~~~~~~~~

All spares take one Vt. The delay and leakage of the gates at SS, with a
40 ps input slew into 10 um of wire and two NAND2x1 inputs (3.9 fF), are:

========= ============= ============= ==============
gate      LVT ps        RVT ps        SLVT ps
========= ============= ============= ==============
NAND2x1   39.6          48.5          33.8
NOR2x1    34.1          44.2          28.0
INVx2     23.4          29.6          19.4
AOI22x1   37.2          46.6          31.1
OAI21x1   36.8          46.1          30.8
AO22x1    50.1          64.4          41.8
========= ============= ============= ==============

Leakage at TT is about 0.9 nW per simple gate in LVT, ten times less in RVT
and ten times more in SLVT.

The hardest case is a fix on the walker loop, which keeps +18.0 ps at SS in
the flow's extraction. A fix there is timed on estimated wire before the
metal is routed, so it must keep 5 ps, the 99.9% loss from global routing
to routed extraction measured in run R22. That leaves 13 ps. One spare gate
in series behind a NAND2xp33, the size of the loop's own gates, adds at
least 38.4 ps even with no detour (INVx2 in SLVT), and 39.9 ps in LVT. No
Vt fits. This agrees with run R27, whose two new gate levels took 61.5 ps
from the loop. A fix on the loop must therefore add no level to it, and
must not load a loop net with a spare's wire either: from a net that a
NAND2xp33 drives, 2 um of wire to a spare's input already costs 25.9 ps in
the script's model. The new logic reads the loop's registers, whose
outputs are driven harder (10.9 ps for the same wire), and feeds a side
input, as the rate limit's cap gates do. Swapping a loop gate for a spare
costs 10.2 ps even at no distance and is not planned.

The loop does not decide the Vt, so the spacing does. Per gate, SLVT is
about 5 ps faster than LVT, which gains 0.8 um of reach (below), and leaks
ten times as much. RVT is 9 to 14 ps slower and needs half as many groups
again. The design's flops are SDFHx1 in LVT, and a spare flop of the same
Vt keeps the hold of its scan hop as it is. An SLVT flop would be 4.7 ps
earlier from CK to QN at FF, against the +6.1 ps of hold that sign-off
reads at FF. We take LVT.

Spacing
~~~~~~~

We bound D, the largest distance from any point of a row to the nearest
group, in two ways. A wire's length is Manhattan, so the script works with
the one-way routed reach R from a fix's site to its spare.

We use the following wire model. The fixed net leaves its site, runs R on
M3 and M4 to the spare, and comes the same way back. The driver ahead of
the spare is a NAND2xp33 in RVT, since 57% of the routed netlist's logic
cells are xp33 and most cells are RVT. The sink is one NAND2x1 input. With
``setRC.tcl``'s M3 and M4 figures (28.3 ohm/um and 0.172 fF/um), the
Liberty slew of R27's first layout comes to 368 ps, and the layout read
420 ps: a NOR2xp33 (RVT) drove 48 um into an AO322 input at SS. We scale
the capacitance by 1.15 to meet that point, which gives 0.198 fF/um.

The setup bound is checked against the slack of the control units' gpu_clk
data pins at SS on release 1.3's routed layout in the flow's extraction.
The percentiles were read once by a timer query of every register data pin
on that layout and are constants in the script.
These units are the input stage, register side, fill ports and output
stages, with 7,482 pins:

=========== ======= ======= ======= ======= =======
share below 1%      5%      10%     25%     50%
=========== ======= ======= ======= ======= =======
slack, ps   71.7    93.3    113.0   145.8   245.4
R, LVT, um  1.4     4.6     7.4     12.1    26.0
=========== ======= ======= ======= ======= =======

The bound takes the 25% point, 145.8 ps. A fix keeps 10 ps at SS: the
loop's 5 ps, and 5 ps for the detour that a routed wire takes beside the
straight route. The slowest spare gate then reaches 12.1 um in LVT (9.9 um
in RVT, 12.9 um in SLVT). The reach counts to the spare of the kind that
the fix needs, not to the nearest group, so every kind must lie within
12.1 um of every row point. A fix on a path below the 25% point needs a
nearer group or its own timing.

For the slew bound, the weakest spare gate drives R into two NAND2x1 inputs
at SS with an 80 ps input slew. It must stay within 250 ps, which is 70 ps
under the 0.32 ns limit because R27's first layout overshot the limit by
100 ps. That allows 90.6 um in LVT, so the setup bound decides.

Manhattan distance reaches a diamond around each group, and diamonds cover
the plane with half the points of a square grid: on a checkerboard of
pitch P (the points of a square grid whose column and row add up to an
even number), every point lies within P of a group, Manhattan. So the
pitch is R:

- pitch 12.1 um, every row point within 12.1 um routed of a group centre
- D = 8.6 um in a straight line at the centres of the checkerboard's
  empty squares

A group is 6.6 um long, so its single instances (the BUF, the OAI21, the
AO22 and the ties) stand in its middle and the kinds with two or three
instances at its ends and middle. Macros, their halos and the notch remove
checkerboard points, and row ends beside them lie farther from the groups
that remain. The floorplan script therefore adds groups at the row point
farthest from a spare of some kind until every kind is within 12.1 um of
every row point, and the floorplan check measures each kind again.

Count and cost
~~~~~~~~~~~~~~

The L has 37,520 um2 of area. The macros with 5 um halos all round take
12,692 um2, which leaves 24,828 um2 of rows. Halos on the die edge and
halos shared between mirrored banks are counted whole, so the row area is
slightly understated. At a 12.1 um pitch a square grid over the rows would
have 170 groups; the checkerboard needs half of them before the fill:

=============================================== ==========================
figure                                          LVT
=============================================== ==========================
groups; cells                                   170; 2,550 (2.6% of 98,000)
area                                            302.4 um2 (1.78 um2, 6.6 um
                                                of one row per group)
leakage at TT; at SS                            2.9 uW; 28.4 uW
idle cost (leakage at TT, spare clocks stopped) 0.003 mW of the 0.1 mW allowed
workload cost, every clock edge                 at most 0.737 mW
=============================================== ==========================

The workload figure assumes that each of the 340 spare flops is clocked in
every cycle at 1.25 GHz. Each clock pin draws the TT clock-pin energy
(1.132 fJ per cycle at 20 ps of slew, averaged over its states and summed
over both supplies, as in our power analysis) plus the charge of its pin
and 5 um of leaf wire. The spares sit behind unit gates, so the workload
clocks them less often than that. Even at this bound, the workload figure
is 21.07 mW against 22.5 mW, and leakage outside the macros is 0.146 mW
against 0.45 mW.

On the layout the checkerboard has 160 points over the core, 105 of them
with a row in reach, and the fill adds 57 groups along the notch, the
macros' keep-outs and the die's edges: 162 groups, 2,430 cells (2.4% of
the placed cells, 1.7% of the cell area) and 324 spare flops, 5 of them on
``cfg_clk`` (run R28). The workload bound above scales to about 0.70 mW
for 324 flops. A square grid would need about 210 groups, and a sparser
checkerboard of 13 um leaves row ends near the macros out of reach even
after 100 added groups. A grid of 70 groups, about 1% of the cells, would
have an 18.8 um pitch on a square grid; a fix at its far point needs 193
ps of slack at SS, between the 25% and 50% points of the control pins, so
such a grid serves only fixes on the looser part of the control paths.

The 0.1 mW for the spares' idle cost is the job's allowance inside the
1.5 mW idle bound, which release 1.3 met at 1.244 mW.

Fixes that use a spare flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop is already clocked from the gated branch of the unit next to
it, or of the register side's update data, and it is already on a scan
chain in the stretch of its own clock. A metal-only fix connects D and
QN. It takes the flop off its tie, leaves SE and SI as they are, and times
the new paths on the branch as it is. If the new state belongs to
another unit, or has to be clocked whenever that unit is, we move CK to a
leaf net of that unit's branch. That is a metal change like any other, and
the fix then times setup and hold into and out of the flop on its new leaf,
together with its scan hop, since the hop's launch clock moves too. A flop
that sits behind a stopped gate holds its value, so state kept there must
not be needed while its unit idles.

Placement and checks
~~~~~~~~~~~~~~~~~~~~

The floorplan script places the groups after the rows, macros, keep-outs,
taps and power grid exist, and before global placement, so that the logic
is placed around them (``flow/spare_cells.tcl``, settings in
``flow/settings.tcl``). It finds the rows and their free spans by query,
puts each group in one row as near its grid point as a free span allows,
within 6 um, and gives every spare a fixed status. The checkerboard has as
many columns and rows as the pitch needs to cover the core, spread evenly
and centred (20 columns and 16 rows, 12.09 by 11.59 um apart), so that the
points at the edges and corners reach as far as those inside. A point with
no row in reach, inside a macro's keep-out or the notch, gets no group.
The script then measures each kind's farthest row point and adds a group
there, in the nearest free span, until every kind is in reach. Every
spare instance, tie cells included, is a top-level instance named
``spare_cell_NN_KIND``; the input queues already use ``spare_`` for their
skid entries, so scripts and configuration match the whole prefix. The
spare gates and ties are marked do-not-touch, so that repair leaves them as
they are. The spare flops are not, because the tree builder must be free to
take them as sinks. After global placement each spare flop takes its clock
net, and the scan stitcher then takes it into a chain with the others.

The project's floorplan check holds the layout to this section: the count
and kinds of each group, a group at every checkerboard point with a row in
reach, each kind's largest routed distance from any row point, every tied
input, open gate outputs, the flops' clocks, scan enables and scan inputs,
and fixed, legal spares. It
reports the spares' share of the utilization apart. The power report gives
the spares a row of their own, where their cost is measured.

Verification
------------

The reference model (a SystemVerilog package) follows this plan to the bit.
Its FMA and reciprocal are checked against exact rational arithmetic by a
script. The top-level testbench compares every descriptor of each view, in
order, and every fill address against the model, and reads the registers
back. Its runs are listed in the review table next to the cases they cover,
and one of them is the sustained workload that measures the walker rate and
the primitive interval and gives the activity for power.

Status
------

``PLANE_LANES`` is 1. The first whole-top synthesis gave 171,000 cells at
three lanes, and the reworked RTL gives about 90,000 synthesized and about
96,000 placed cells at one lane, the value nearest the planned 80,000. One
lane sets up a stereo primitive every 24 cycles, and the walkers still step
one coarse entry per cycle. The planned size is corrected to about 100,000
placed cells before hold buffers. The excess over 80,000 is scan flops and
the registers that the six-phase edge setup, the seventh FMA stage and the
flopped window need to meet the clock. No function was cut for size.

The limits hold the block to at most 160,000 cells. That figure is a
ceiling, set at twice the estimate because synthesis settings alone move a
cell count by half, and it is not the planned size. The sign-off size check
compares the synthesized netlist with it, and the corrected planned size of
about 100,000 placed cells is the figure that this plan tracks.

The outline is 243.9 x 187.6 um (W x H), set from the placed design.

RTL freeze is declared. The RTL last changed in commit 09cd0dd (the own
synchronizer for the output gating, since the sign-off crossing check
refused a reset synchronizer whose first stage fed two second-stage
copies); the layouts since then, up to run R16, called for
no RTL change: every miss they showed was in the layout. Commit 4eaa467
moved the default of ``PLANE_LANES`` into the package as
``PLANE_LANES_DEFAULT``, so that the testbench prints the design's lane
count (run R17); synthesis gave the same netlist byte for byte. At freeze the
outline is 243.9 x 187.6 um, and on the placed design of commit f8445b4
(run R10) cells, taps and macros fill 61.7% of the L (17,190.5 um2 of cells
and taps and 5,969.0 um2 of macros over 37,515.7 um2), measured by the
project's floorplan check. The routed design fills 63.7%, with the tree and
the hold buffers. Any later RTL change needs a reason from a report, a
review or a failing test, and is listed with it in the runs table.

For release 1.1 the RTL changed once more, in commit d75bfd2, for power:
the unit and SRAM clock gates and the registers' own load enables of
section "Clock gating", with the reasons of run R21 and the review cases G1
to G7. The outline, ports and function are unchanged. RTL freeze is
declared again at that commit.

For release 1.2, the 800 ps speed grade, the RTL changed once more, in
commit 0387159: the input stage's port registers left its unit gate, for
the reason of run R24 and with the review cases I1 to I9. The outline,
ports, function and cycle timing at the ports are unchanged, and the
bench, coverage and mutants passed on that RTL before it was committed
(run R25 says how that overlapped the first layout trial). RTL freeze is
declared again at that commit.

Release 1.3 leaves rtl/ as it is. Its rate limit is a patch applied to a
copy of the RTL, and its layout is an ECO on release 1.2's routed database
(section "Configuration" and run R27), so release 1.2's RTL freeze and
outline stand for it.

For release 1.4 the RTL changes once more, at the commit that folds release
1.3's rate limit into rtl/: the patches of release 1.3 (commit 562a948) are
applied as they stand, so that the functional change of release 1.3 enters
the RTL of record and the next full layout carries it without an ECO. The
model and bench are release 1.3's patched files, which the lock now holds,
and the bench runs the limit test with the eleven earlier runs. The walker's
limit gates stay where release 1.3 put them, before the run register. The
outline, ports and pins are unchanged. RTL freeze is declared again at that
commit; any later RTL change needs a reason from a report, a review or a
failing test, as before.

For release 1.5 the RTL changes for two failing tests (run R30): the
cache's job queue takes its depth from the plane unit's jobs in flight
(section "Rate cache"), which leaves one lane unchanged, and the register
side's counter copies wait out the pipeline's waiting level after a
``gpu_clk`` reset (section "Configuration"). The outline, ports and pins are
unchanged. RTL freeze is declared again at commit 2aea880.

The layout flow, in the order that matters for closure: scan flops are
swapped in after the floorplan and stitched by location after global
placement; after the clock tree each chain is reordered so that flops on
one leaf net of the tree follow each other, and within each window of
eight leaves the leaves climb in clock arrival through every other leaf
and come down through the rest (since release 1.4; before, they ran from
the latest arrival to the earliest, which left one climb over the window's
whole range at every window's end); the SRAM
clock pins are taken off the macro tree and each gets its own buffer, hung
one level above a nearby leaf buffer so that the SRAM is clocked no later
than its registers (since release 1.1 each SRAM's own gate hangs there, on a
leaf of the cache's branch, and since release 1.2 behind a clock buffer of
their own where that level is the cache's unit gate output); the constraints are sourced again after the tree so
that the port budgets count from the built tree. Hold is repaired after
the tree, after global routing and in the routed ECO, each with the margin
derived below. Since release 1.2 the global routing stage first removes
the tree stage's hold buffers whose endpoints keep its own margin without
them at SS, TT and FF, on the global routes, before its own repair: a
chain on endpoints loses its buffers from the driver's end for as long as
every endpoint keeps the margin, and a chain that drives logic, branches,
crosses clocks or passes a lockup latch stays whole. A chain into a clock
gate is judged at the gate's enable. Since release 1.4 every repair adds
buffers only where an endpoint misses the stage's margin, and the routed
ECO first removes, at its own margin and in both modes, the buffers that
the routed design does not need (section "Hold margins"). Since release 1.4,
buffers between ``gpu_clk``'s pin and the tree's root, placed beside the
root buffer, keep the port registers' insertion at release 1.2's, to which
the parent balances; they shift every register alike. Release 1.4 needed
two BUFx2 (run R28) and release 1.5's tree one (run R30).

Hold margins
~~~~~~~~~~~~

Each repair stage aims above zero by what the next estimate can take away.
We measured that loss per endpoint on the R13 layout, at FF, over the
endpoints within 15 ps of a miss at the later stage (run R15):

=====================================  ==========  ==========  =======  =======
from, to                               median, ps  99%, ps     99.9%    largest
=====================================  ==========  ==========  =======  =======
tree (placement), global routing       0.0         1.8         24.4     32.3
global routing, routed extraction      0.0         1.7         3.5      4.5
routed extraction, sign-off            0.3         1.1         2.4      3.2
=====================================  ==========  ==========  =======  =======

The routed ECO is the last repair, so it keeps the largest loss to
sign-off, rounded up to 3.5 ps. Global routing keeps that plus the 99%
figure of its own loss, 5 ps, and the tree stage 5 ps plus 1.8 ps, rounded
to 7 ps. The tail of the first row comes from endpoints that global
routing itself repaired, and the few ends past the 99% figure are caught by
the next stage. The earlier flat margin of 10 ps at both stages padded
1,990 of the 2,366 buffered scan hops that sign-off shows would have met
hold without their buffers, and at most 1,337 of the 1,351 buffered
functional inputs.

We measured the loss again on the unit-gated layout of release 1.1 at FF (run R22). The count covers the endpoints
within 15 ps of a miss at the later stage, and each stage is read from its own database
under its own estimate, as in run R15:

=====================================  =========  ==========  =======  =======  =======
from, to                               endpoints  median, ps  99%, ps  99.9%    largest
=====================================  =========  ==========  =======  =======  =======
tree (placement), global routing       4,541      0.1         4.2      22.6     34.7
global routing, routed extraction      3,226      0.0         2.0      5.0      6.9
=====================================  =========  ==========  =======  =======  =======

Sign-off's own extraction of this layout is not available yet, so the row from the routed
extraction to sign-off is left out, and the routed ECO keeps 3.5 ps from run R15 until it can be
measured. By the rule above, global routing then needs 3.5 + 2.0 = 5.5 ps and the tree stage
5.5 + 4.2 = 9.7 ps, rounded to 10 ps, so the present 5 ps and 7 ps no longer hold. The tail of
the first row lies on the SRAM data inputs of view 1's rate cache, now clocked through their
own gates, and on a few input port registers.

Release 1.1 keeps the margins of 7 and 5 ps, since its layout was built
with them before this measurement, and sign-off judges hold at every
corner. Release 1.2 takes 10 and 5.5 ps. Compared on one netlist
under both estimates, rather than each stage on its own database, the
99% losses are 9.3 and 6.9 ps, because each stage's own repair lifts the
endpoints it fixed out of the window; run R15 does not say which reading
it used.

Release 1.4 counts its hold buffers against need on the routed design. On
release 1.2's routed design, 4,149 of the 7,474 buffers could go with every
endpoint keeping 3.5 ps at SS, TT and FF in both modes in the flow's
extraction (3,946 in sign-off's extraction), so the target is at most
3,325. Most of the surplus was not the margins themselves. The layout
tool's hold repair also pads endpoints that already meet its margin by a
little: at global routing it added 2,362 buffers while 8 endpoints were
under 5.5 ps, and the routed ECO padded 1,142 narrow endpoints with 1,124
buffers. The measured losses also exceed what the margins allow for at
FF, 6.2 ps from the tree's estimate to global routing and 6.2 ps from
global routing to the routed extraction at the 99th percentile, so the
margins stay as they are and pay for themselves at the next stage.

We therefore change three things and keep the margins of 10, 5.5 and
3.5 ps:

- Each stage repairs only the endpoints that miss its margin, with no
  padding of those that meet it.
- The routed ECO first removes the hold buffers that the routed design
  does not need. A chain loses its buffers from the driver's end for as
  long as every endpoint keeps 3.5 ps at SS, TT and FF in the functional
  constraints, and no more than a session in the shift constraints allows
  for the same chain on the same routes. The changed nets are routed again
  and extracted, and the ECO's repair then adds buffers only where an
  endpoint misses 3.5 ps on those routes.
- Scan hops between clock leaves are ordered so that no hop climbs far in
  clock arrival (section "Status" gives the order).
- Two last sessions with the fast corner alone, one in each mode, repair
  the input ports' paths at 3.5 ps. The port budgets count from a
  reference register that the constraints pick nearest the mean clock
  arrival when they are read, over every corner loaded. Sign-off reads the
  parasitics first and times one corner a session, and so do these
  sessions, so they pick sign-off's register. With SS and FF in one
  session, or with the constraints read before the parasitics, the pick
  was clocked up to 9 ps apart from it at FF: 8 input endpoints missed hold
  in sign-off by up to 0.68 ps without the session (run R28), and the scan
  inputs by up to 2.7 ps in shift mode with the session in functional mode
  alone (run R30).

Up to 3.2 ps was lost from the routed extraction to sign-off (finding P2),
but on release 1.2 the largest loss was 9.3 ps, on an input port path, and
13 endpoints lost more than 3.2 ps, all on input port paths. Sign-off judges
hold at every corner in both modes.

The margins stay at 10, 5.5 and 3.5 ps although the measured 99% losses
are larger than the 4.5 and 2 ps that they leave for the next estimate. The
next stage repairs what the estimate takes away, and the routed ECO then
removes what the routed design does not need, so the margins now decide
where buffers go first rather than how many stay. The routed ECO began at
-4.4 ps of hold at FF on the first spare layout and ended at +3.6 ps.
