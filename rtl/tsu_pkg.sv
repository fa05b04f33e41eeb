// Widths and the records passed between the units of Magpie-TSU.
package tsu_pkg;

  // PORT WIDTHS
  localparam int PRIM_W = 704;
  localparam int DESC_W = 664;
  localparam int TILE_W = 256;
  localparam int TADDR_W = 21;
  localparam int SEQ_W = 8;

  // PLANE UNIT
  localparam int PLANE_LANES_DEFAULT = 1;   // FMA lanes per view

  // Jobs that the plane unit keeps in flight at each lane count, which the plane unit checks against its
  // schedule. The cache queues as many walk jobs, so that the walk side can run that far ahead of the planes.
  function automatic int plane_jobs(input int lanes);
    case (lanes)
      1:       return 3;
      2:       return 5;
      3:       return 7;
      default: return 9;
    endcase
  endfunction

  // CONFIGURATION SET
  typedef struct packed {
    logic        invalidate;  // clear the cache's valid bits
    logic [1:0]  combine;     // 0 passthrough, 1 override, 2 min, 3 max
    logic [4:0]  height_m1;   // map height in tiles minus one
    logic [4:0]  width_m1;    // map width in tiles minus one
    logic [20:0] map_base;    // tile address of tile (0, 0)
  } cfg_t;

  localparam cfg_t CFG_RESET = '{invalidate: 1'b1, combine: 2'd0, height_m1: 5'd15, width_m1: 5'd17, map_base: 21'd0};

  // CONFIGURATION UPDATE
  // A view's rate limit is a rate code that caps each axis, all ones when the limit is off. A marker carries
  // its view's limit in the rate field.
  typedef struct packed {
    logic [1:0][3:0] limit;  // view 1, view 0
    cfg_t            cfg;
  } update_t;

  // ONE VERTEX OF ONE VIEW, x IN THE LOW BITS
  typedef struct packed {
    logic [31:0] q;  // 1/w, FP32
    logic [31:0] z;  // FP32
    logic [23:0] y;  // signed 16.8
    logic [23:0] x;  // signed 16.8
  } vertex_t;

  // ONE VIEW'S PART OF A PRIMITIVE, OR A CONFIGURATION MARKER
  typedef struct packed {
    logic          marker;   // 1: cfg and rate are valid and the rest is unused
    cfg_t          cfg;
    logic [3:0]    rate;     // primitive's shading rate, or a marker's rate limit
    logic [27:0]   prim_id;
    vertex_t [2:0] vtx;
  } view_item_t;

  // DESCRIPTOR FIELDS THAT PASS FROM EDGE SETUP TO THE OUTPUT
  typedef struct packed {
    logic [50:0] area2;
    logic [25:0] b2;
    logic [25:0] a2;
    logic [25:0] b1;
    logic [25:0] a1;
    logic [25:0] b0;
    logic [25:0] a0;
    logic [23:0] y0;
    logic [23:0] x0;
    logic [27:0] prim_id;
  } prim_fields_t;

  // EDGE SETUP TO PLANE UNIT
  typedef struct packed {
    logic [SEQ_W-1:0] seq;
    prim_fields_t     fields;
    logic [31:0]      d;    // fp32(area2)
    logic [31:0]      fa1;  // fp32(a1) * 2^8
    logic [31:0]      fb1;
    logic [31:0]      fa2;
    logic [31:0]      fb2;
    logic [31:0]      z0;
    logic [31:0]      z1;
    logic [31:0]      z2;
    logic [31:0]      q0;
    logic [31:0]      q1;
    logic [31:0]      q2;
  } plane_job_t;

  // PLANE UNIT TO OUTPUT
  typedef struct packed {
    logic [SEQ_W-1:0] seq;
    prim_fields_t     fields;
    logic [31:0]      p2y;
    logic [31:0]      p2x;
    logic [31:0]      p1y;
    logic [31:0]      p1x;
    logic [31:0]      qy;
    logic [31:0]      qx;
    logic [31:0]      q0;
    logic [31:0]      zy;
    logic [31:0]      zx;
    logic [31:0]      z0;
    logic [31:0]      rcp;
  } planes_t;

  // EDGE SETUP TO TILE SEQUENCER AND WALKER
  typedef struct packed {
    logic              marker;  // 1: cfg and rate are valid and the rest is unused
    cfg_t              cfg;
    logic [SEQ_W-1:0]  seq;
    logic              empty;   // box clamped empty: no lookup, no entry
    logic [3:0]        rate;    // primitive's own shading rate, or a marker's rate limit
    logic [7:0]        cx_lo;
    logic [7:0]        cx_hi;
    logic [7:0]        cy_lo;
    logic [7:0]        cy_hi;
    logic [2:0][18:0]  sx;      // scaled x steps, signed
    logic [2:0][18:0]  sy;      // scaled y steps, signed
    logic [2:0][27:0]  t;       // scaled start values, signed
  } walk_job_t;

  // WALKER TO OUTPUT
  typedef struct packed {
    logic [SEQ_W-1:0] seq;
    logic             has_run;  // 0: end of a primitive with no run
    logic             first;    // first run of the primitive
    logic             last;     // last item of the primitive
    logic [3:0]       rate;     // combined rate
    logic [7:0]       x;
    logic [7:0]       y;
    logic [7:0]       len_m1;
  } run_t;

endpackage
