Magpie-TSU interface
====================

Magpie-TSU takes stereo primitives on one valid/ready port, fetches rate-map
tiles over one fill port per view, and sends sub-primitive descriptors on one
valid/ready port per view. Software programs it through a 32-bit
request/acknowledge register port on ``cfg_clk``. Everything else runs on
``gpu_clk``. This note gives every port, field and register, and the outcome
wherever two requests meet on one resource. The arithmetic behind the fields
is in the Magpie-TSU plan, sections "Edge setup", "Plane unit" and "Region
walker".

Ports
-----

All ports are synchronous to ``gpu_clk`` unless the table says otherwise.
Every output is driven by a flop next to its pin, and every input is captured
by one.

=================== ===== ======= ==========================================
port                dir   width   meaning
=================== ===== ======= ==========================================
gpu_clk             in    1       pipeline clock, 1.25 GHz (800 ps)
gpu_rst_n           in    1       pipeline reset, active low, asynchronous
cfg_clk             in    1       register clock, 200 MHz, asynchronous
cfg_rst_n           in    1       register reset, active low, asynchronous
prim_valid          in    1       a primitive is offered
prim_data           in    704     the primitive (layout below)
prim_ready          out   1       the block takes the primitive this cycle
desc0_valid         out   1       a view 0 descriptor is offered
desc0_data          out   664     the descriptor (layout below)
desc0_ready         in    1       the rasterizer takes it this cycle
desc1_valid         out   1       the same for view 1
desc1_data          out   664
desc1_ready         in    1
fill0_req_valid     out   1       view 0 tile request is offered
fill0_req_addr      out   21      tile address (units of 32 bytes)
fill0_req_ready     in    1       the L2 takes the request
fill0_rsp_valid     in    1       a tile returns
fill0_rsp_data      in    256     the tile (layout below)
fill0_rsp_ready     out   1       the block takes the tile
fill1_*             ...           the same for view 1
reg_req             in    1       cfg_clk: an access is requested
reg_we              in    1       cfg_clk: 1 write, 0 read
reg_addr            in    4       cfg_clk: register index
reg_wdata           in    32      cfg_clk: write data
reg_ack             out   1       cfg_clk: the access is done
reg_rdata           out   32      cfg_clk: read data, valid while reg_ack is 1
scan_en             in    1       scan shift enable, 0 in functional mode
scan_in             in    16      scan chain inputs
scan_out            out   16      scan chain outputs
=================== ===== ======= ==========================================

A valid/ready transfer happens on a rising edge of ``gpu_clk`` where both are
1. A valid output, once raised, holds its data until the transfer. The block
never waits for a ready before raising valid. The block needs no such rule
from its inputs: ``prim_valid`` and ``fill*_rsp_valid`` may fall, and their
data change, before the transfer, since the block acts only on an edge where
valid and ready are both 1. While ``desc*_valid`` or
``fill*_req_valid`` is 0, its data keeps the value of its last transfer, so
the wide buses do not toggle between transfers. Before the first transfer
after a reset the data is not defined.

Primitive input
---------------

Each primitive holds three vertices, each with both views' position, depth
and 1/w. The block for view ``v`` and vertex ``i`` starts at bit
``B = (3*v + i) * 112``.

============================ ===== ==========================================
bits                         width field
============================ ===== ==========================================
B+23 : B                     24    x, signed 16.8 fixed point (pixels)
B+47 : B+24                  24    y, signed 16.8 fixed point (pixels)
B+79 : B+48                  32    z, FP32
B+111 : B+80                 32    q = 1/w, FP32
699 : 672                    28    primitive ID
703 : 700                    4     primitive shading rate code
============================ ===== ==========================================

A rate code holds log2 of the coarse pixel width in bits 3:2 and log2 of its
height in bits 1:0, so code 4'b0101 is a 2x2 coarse pixel.

Descriptors
-----------

Each descriptor covers one run: consecutive coarse entries (16 x 16 pixels
each) in one row of the rate map that the triangle may touch and that have
the same combined rate. Descriptors of one view leave in input primitive
order, and within a primitive in raster order (rows from the top of the box,
left to right in a row). A primitive with no entry in its box that the
walker's reject test passes sends no descriptor (Magpie-TSU plan, section
"Edge setup"). The test is conservative, so an entry just outside an edge
can pass it and give a run. The two views are independent: view 0 may run ahead of view 1
by any number of primitives.

============ ===== ==========================================================
bits         width field
============ ===== ==========================================================
27 : 0       28    primitive ID, as received
31 : 28      4     combined rate code of the run
39 : 32      8     run_x, coarse x of the run's first entry
47 : 40      8     run_y, coarse y of the run
55 : 48      8     run_len_m1, entries in the run minus one
56           1     first, 1 on the primitive's first descriptor
80 : 57      24    x0, vertex 0 x (16.8)
104 : 81     24    y0, vertex 0 y (16.8)
130 : 105    26    a0, edge 0 x coefficient (signed)
156 : 131    26    b0, edge 0 y coefficient
182 : 157    26    a1, edge 1 x coefficient
208 : 183    26    b1, edge 1 y coefficient
234 : 209    26    a2, edge 2 x coefficient
260 : 235    26    b2, edge 2 y coefficient
311 : 261    51    area2, doubled signed area (signed, units of 2^-16 px^2)
343 : 312    32    rcp, FP32 reciprocal of area2 as FP32
375 : 344    32    z0, depth at vertex 0
407 : 376    32    zx, depth gradient per coarse pixel in x
439 : 408    32    zy, depth gradient per coarse pixel in y
471 : 440    32    q0, 1/w at vertex 0
503 : 472    32    qx, 1/w gradient per coarse pixel in x
535 : 504    32    qy, 1/w gradient per coarse pixel in y
567 : 536    32    p1x, perspective barycentric 1 gradient in x
599 : 568    32    p1y, perspective barycentric 1 gradient in y
631 : 600    32    p2x, perspective barycentric 2 gradient in x
663 : 632    32    p2y, perspective barycentric 2 gradient in y
============ ===== ==========================================================

The edge functions are ``E_k(X, Y) = a_k*(X - x0) + b_k*(Y - y0) + c_k`` with
``X`` and ``Y`` in the 16.8 format, ``c_0 = area2`` and ``c_1 = c_2 = 0``.
The gradients are per coarse pixel of the run's rate: the per-pixel value
times 2^(rate[3:2]) in x and 2^(rate[1:0]) in y. The constant terms
(``z0``, ``q0``) and ``rcp`` are not scaled. The constant term of the p1 and
p2 planes is 0 at vertex 0 and is not sent.

Tile fill
---------

A miss sends one request with the tile address. At most one fill is
outstanding per view, so ``fillN_rsp_ready`` is 1 only while the block waits
for the tile, and the response belongs to the last accepted request. The L2
returns responses in request order and is reset with ``gpu_rst_n``: a fill
outstanding at a reset is dropped by both sides.

A tile holds an 8 x 8 block of rate codes. The code of tile entry
``(ex, ey)``, with ``ex`` and ``ey`` from 0 to 7, is at bits
``4*(8*ey + ex) + 3 : 4*(8*ey + ex)``. Tile ``(tx, ty)`` of the map has the
address ``(MAP_BASE + ty * (MAP_WIDTH_M1 + 1) + tx) mod 2^21``.

Register port
-------------

The port is a four-phase handshake on ``cfg_clk``. The requester raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, the block
raises ``reg_ack`` (with ``reg_rdata`` for a read), the requester drops
``reg_req``, and the block drops ``reg_ack``. The request signals must stay
stable until ``reg_ack`` rises. A read raises ``reg_ack`` at the second
rising ``cfg_clk`` edge that samples ``reg_req`` at 1. After ``cfg_rst_n``
rises, the reset synchronizer releases the register side at the second
rising ``cfg_clk`` edge, so ``reg_req`` is first sampled at the third: a
read requested before the third rising edge, during the reset included, is
acknowledged at the fourth. A write to a
configuration register is acknowledged only once its configuration update
has entered both views ahead of every primitive accepted later (section
"Configuration updates").

===== ============= ==== ====== ============================================
index name          type reset  fields
===== ============= ==== ====== ============================================
0     MAP_BASE      RW   0      [20:0] tile address of tile (0, 0)
1     MAP_SIZE      RW   0x0F11 [4:0] MAP_WIDTH_M1, [12:8] MAP_HEIGHT_M1 (tiles minus one)
2     CONTROL       RW   0      [1:0] COMBINE, [2] LIMIT_ENABLE0, [3] LIMIT_ENABLE1,
                                [7:4] LIMIT_RATE0, [8] INVALIDATE (write only, reads 0),
                                [15:12] LIMIT_RATE1
3     STATUS        RO   0      [0] UPDATE_BUSY, [1] GPU_WAITING
4     PRIM_COUNT    RO   0      primitives accepted on the input port
5     DESC0_COUNT   RO   0      descriptors sent on view 0
6     DESC1_COUNT   RO   0      descriptors sent on view 1
7     FILL0_COUNT   RO   0      fill requests sent by view 0
8     FILL1_COUNT   RO   0      fill requests sent by view 1
9-15  (none)        RO   0      reads 0, writes are ignored
===== ============= ==== ====== ============================================

Bits not listed read 0, and software must write them as 0. A write to a
read-only index raises ``reg_ack`` at the second rising ``cfg_clk`` edge that
samples ``reg_req`` at 1 (after ``cfg_rst_n`` rises, the third rising edge
is the first to sample it) and changes nothing. COMBINE selects how the map's code and the primitive's rate
make the combined rate: 0 passthrough (the map's code), 1 override (the
primitive's rate), 2 minimum and 3 maximum, each taken per axis (bits 3:2
and 1:0 separately). UPDATE_BUSY is 1 while a configuration update is on its way to
the pipeline. GPU_WAITING is 1 while the pipeline waits for its first
configuration after a ``gpu_clk`` reset.

Each view has its own rate limit. With LIMIT_ENABLE\ *v* at 1, every run of
view *v* takes the combined rate ``c`` that COMBINE gives, capped per axis by
LIMIT_RATE\ *v*: bits 3:2 are ``min(c[3:2], LIMIT_RATEv[3:2])`` and bits 1:0
are ``min(c[1:0], LIMIT_RATEv[1:0])``. With LIMIT_ENABLE\ *v* at 0, view *v*
uses ``c`` unchanged. The other view is not affected. The limited rate is
the combined rate everywhere: it decides which entries merge into one run
(entries whose codes differ but limit to the same rate merge, across tile
edges too), it is the descriptor's rate field, and it scales the gradients.
The cache keeps the map's codes as fetched, so a change of limit needs no
invalidate, and a write to CONTROL sets the invalidate flag only when
INVALIDATE is 1. A fixed limit costs no throughput. An update, a change of
limit included, costs one input port cycle and one walker cycle in each
view, as every update does.

The four limit fields are new in release 1.3. Releases 1.1 and 1.2 have no
limit, and there CONTROL's bits 7:2 and 15:12 read 0 and ignore writes.
Software written for those releases that writes 0 to unlisted bits behaves
the same on release 1.3.

The counters run on ``gpu_clk``, wrap at 2^32, and are copied to the register
side continuously. At the rated clocks the counter pair takes a new copy
every six ``cfg_clk`` cycles, and each copy holds the counters as they were
two to three cycles before it lands, so a read returns the counters as they
stood at most nine ``cfg_clk`` cycles before the edge that raises
``reg_ack``.

The counters restart from 0 at a ``gpu_rst_n`` reset. While the reset is
held and until GPU_WAITING clears after it, the copies cannot follow them,
so every counter reads 0 from at most six ``cfg_clk`` cycles after
``gpu_rst_n`` falls until GPU_WAITING reads 0 again. From then on the copies
follow the restarted counters within the bound above. A read acknowledged
earlier in the reset may return the copy from before it. This holds for a
``gpu_rst_n`` pulse of at least four ``cfg_clk`` cycles. The copies return
to 0 at a ``cfg_rst_n`` reset and then follow the counters again.

Configuration updates
---------------------

The configuration in use by the pipeline is the set (MAP_BASE, MAP_SIZE,
COMBINE, LIMIT_ENABLE0, LIMIT_ENABLE1, LIMIT_RATE0, LIMIT_RATE1) plus an
invalidate flag. Every write to MAP_BASE, MAP_SIZE or
CONTROL sends the whole set to the pipeline as one update. The flag is set
when MAP_BASE or MAP_SIZE has been written, or CONTROL was written with
INVALIDATE at 1, since the last update was sent.

The update enters both views as a marker in the primitive stream. The marker
enters both view queues in one cycle, once every primitive accepted before
it has left the input port register and both queues have room. While a
view's output is stalled and its queue stays full, the marker waits, and so
does the write's ``reg_ack``. From the cycle in which the marker enters,
``reg_ack`` follows within four ``cfg_clk`` cycles. With room in both queues
from the start, a write is acknowledged at the sixth rising ``cfg_clk``
edge that samples ``reg_req`` at 1. The register side starts an update
only once the handshake of the one before has closed, so a write raised
while another update is on its way waits for it: for the default update
after a ``cfg_rst_n`` reset, or for the update sent again after a
``gpu_rst_n`` reset (section "Resets"). Such a write is acknowledged at the
sixth edge that samples ``reg_req`` at 1 or at the ninth rising ``cfg_clk``
edge after the earlier update enters, whichever is later. After
``cfg_rst_n`` alone, with the ``gpu_clk`` side out of reset and room in both
queues, the default update enters before the fourth rising edge after
``cfg_rst_n`` rises, so a write requested before the seventh rising edge is
acknowledged at the twelfth, and a later one at its sixth sampling edge. A
write raised once the previous write's ``reg_ack`` has fallen does not wait.
A synchronizer that resolves a cycle late can add one cycle to each of
these figures.

The input port takes no primitive in the cycle in which the marker enters, so every
primitive accepted before that cycle uses the old configuration in both
views, and every primitive accepted after it uses the new one. This holds
whatever happens to the primitives: a marker passes the zero-area drop, an
empty box and the plane unit, and each stage switches when the marker
reaches it. Updates never merge and never wait for a primitive. Software
that needs a change to apply from a given primitive on must see the write's
``reg_ack`` before that primitive is offered.

An invalidate clears every valid bit of the view's cache. It takes effect in
the cache after every lookup of older primitives has finished, including the
fill that such a lookup caused, and before any lookup of a later primitive
starts. A fill requested for the old map therefore never marks a tile valid
after the invalidate.

Resources that requests share
-----------------------------

=============================== ============================================
where requests meet             outcome
=============================== ============================================
lookup and fill on the tag and  The fill writes the tag word, the valid bit
data arrays                     and all four data banks in one cycle and
                                wins it. Every lookup younger than the miss
                                is cancelled and starts again from its tag
                                read after that cycle, so it sees the new
                                tags and the new data.
two lookups of one missing tile The first misses and fills. The second is
                                cancelled and restarted behind it, and hits.
invalidate and outstanding fill The invalidate waits until the fill has
                                returned and been written.
update and primitives in flight Primitives accepted before the marker use
                                the old configuration, later ones the new.
two updates in a row            Each is a marker of its own, applied in
                                order. The second write is acknowledged
                                after its own marker enters.
register read and write         One access at a time on the handshake, so
                                they cannot meet.
register access and cfg_rst_n   reg_ack falls with the reset. An access
                                still requested after the reset is served
                                as a new one, first sampled at the third
                                rising cfg_clk edge after the release. A
                                write waits for the default update.
update and gpu_rst_n            The update is sent again after the reset,
                                and its write is acknowledged only then.
=============================== ============================================

Resets
------

``gpu_rst_n`` alone clears the pipeline: queues, caches (all valid bits),
walkers, counters and the working configuration. The register side keeps
its values and sends the complete set again once the pipeline is out of
reset, with the invalidate flag set. ``prim_ready`` stays 0 until that
update has entered, and ``STATUS.GPU_WAITING`` is 1 meanwhile. A primitive
offered in the first cycle after the update enters is accepted and uses the
programmed configuration. Descriptors and fill requests in progress are
dropped, and ``desc*_valid`` and ``fill*_req_valid`` fall with the reset.

``cfg_rst_n`` alone returns the registers to their reset values and then
sends that default set to the pipeline as an update with the invalidate flag
set. Primitives keep flowing meanwhile. Those accepted before the default
update enters use the old configuration, and later ones the defaults. An
access that was in progress is dropped, and ``reg_ack`` falls with the
reset. An update that the pipeline had already taken before the reset may
still enter ahead of the default update, unacknowledged, and primitives
accepted between the two use its set.

At power-up, whichever reset is released first, the register side sends
exactly one update: the reset values with the invalidate flag set.

While a domain is in reset, none of its ports accepts a transfer:
``prim_ready``, ``fill*_rsp_ready``, ``desc*_valid``, ``fill*_req_valid``
(``gpu_clk``) and ``reg_ack`` (``cfg_clk``) are 0, falling as the reset pin
falls, not at the next edge.

Scan
----

``scan_en`` at 1 shifts the 16 chains, ``scan_in[n]`` to ``scan_out[n]``,
on both clocks with ``cfg_clk`` driven by the tester. In functional use
``scan_en`` is 0 and ``scan_out`` carries no information.
