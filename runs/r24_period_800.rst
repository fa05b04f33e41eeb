R24 release 1.1 timed at 800 ps
===============================

Release 1.1's routed layout (commit d9138a3, layout of commit 02820d1) timed at the 1.25 GHz speed
grade's period of 800 ps, before any change to the design or the layout. Only the period moves: the
constraints of both modes take 800 ps for gpu_clk and for the six bounds of one gpu_clk period, and
every port budget stays in ps as before (425 ps on the primitive port, 465 ps on fill, 300 ps on
descriptors, 2250 ps on the control port).

How it was run
--------------

- ``make period-report PERIOD_DEF=<release 1.1 DEF> PERIOD_SPEF_DIR=<run R23's parasitics>`` with
  the 800 ps constraints: the layout of run R23's clean-clone build (routed DEF of commit 02820d1)
  and the SS and FF parasitics that run R23's sign-off extracted, in OpenROAD, one session a corner,
  with the tree propagated. The report (scripts/report_period.tcl, scripts/period_analysis.py) lists
  every endpoint within 30 ps of a setup miss and takes the worst path of each pair of start and end
  unit apart.
- The walker loop report (scripts/report_walker_loop.tcl, as ``make walker-report`` runs it) on the
  same DEF with the flow's extraction, at 800 ps.
- The port timing table (scripts/port_timing.py, as ``make views`` runs it) from release 1.1's
  Liberty models and clock arrivals with the 800 ps constraints.

The timer's port budgets count from the mean clock arrival at the registers
(the sign-off helper's ``at_mean_arrival``). In the layout tool's timer that
reference came out 22 ps later than in OpenROAD's (365 against 343 ps on this
layout), which made the port paths 22 ps worse there (-56.1 ps on
``prim_valid``); the figures below are OpenROAD's, which the sign-off
command's timing uses. Sign-off read +16.9 ps on
that path at 851 ps, which is -34.1 ps less the 51 ps, 4 ps worse than the
-30.1 ps here; sign-off reads the kit's sequential models with one timing
condition of the clock gates taken out, and this report reads them as
shipped.

A bad path report was seen to stop the analysis: a report cut short
("group ... has no end") and one with an unreadable line ("cannot read")
each ended ``FAIL period analysis`` with exit status 1.

Setup at SS, 800 ps
-------------------

231 endpoints lie within 30 ps of a miss, 67 of them failing, in ten groups:

==================== =============== ========= ======= ========
start unit           end unit        endpoints failing worst ps
==================== =============== ========= ======= ========
port prim_valid      u_input gate    12        10      -30.1   
u_view0.u_plane      u_view0.u_plane 35        10      -21.9   
u_view1.u_edge       u_view1.u_edge  56        25      -20.0   
u_view0.u_edge       u_view0.u_edge  68        11      -16.2   
u_view1.u_cache      u_view1.u_cache 15        4       -15.9   
u_view1.u_plane      u_view1.u_plane 28        5       -10.4   
port fill1_req_ready u_view1.u_fill  1         1       -9.6    
u_view0.u_cache      u_view0.u_cache 13        1       -5.7    
port fill1_rsp_valid u_view1.u_fill  1         0       +18.0   
port fill1_rsp_data  u_view1.u_fill  2         0       +27.1   
==================== =============== ========= ======= ========

====================================== ======== ======= ======= ===== ============== ========= ================= ================== ======= ============ ===========
group                                  slack ps cell ps wire ps cells SLVT/LVT/RVT % hold bufs launch ps (gates) capture ps (gates) CRPR ps skew lost ps distance um
====================================== ======== ======= ======= ===== ============== ========= ================= ================== ======= ============ ===========
port prim_valid -> u_input gate        -30.1    88.8    15.0    4     75/0/25        0         339.0 (2)         107.9 (0)          0.0     231.1        135.4      
u_view0.u_plane -> u_view0.u_plane     -21.9    754.9   5.4     7     0/0/100        0         328.2 (2)         281.3 (2)          36.5    10.4         19.2       
u_view1.u_edge -> u_view1.u_edge       -20.0    736.6   3.6     29    97/0/3         0         344.9 (2)         295.1 (2)          24.5    25.3         10.5       
u_view0.u_edge -> u_view0.u_edge       -16.2    732.6   10.5    20    100/0/0        0         339.5 (2)         291.9 (2)          27.3    20.3         14.9       
u_view1.u_cache -> u_view1.u_cache     -15.9    741.3   6.0     15    27/47/27       0         356.1 (1)         302.1 (2)          36.4    17.6         17.3       
u_view1.u_plane -> u_view1.u_plane     -10.4    746.3   5.6     24    79/21/0        0         331.1 (2)         284.5 (2)          35.8    10.8         7.2        
port fill1_req_ready -> u_view1.u_fill -9.6     243.7   9.5     7     29/0/71        4         339.0 (2)         290.6 (1)          0.0     48.4         45.8       
u_view0.u_cache -> u_view0.u_cache     -5.7     734.7   3.8     16    62/38/0        0         358.1 (1)         305.5 (2)          36.3    16.3         9.7        
port fill1_rsp_valid -> u_view1.u_fill +18.0    210.4   9.3     6     0/17/83        2         339.0 (2)         290.6 (1)          0.0     48.4         60.7       
port fill1_rsp_data -> u_view1.u_fill  +27.1    191.5   19.4    4     0/0/100        3         339.0 (2)         290.3 (2)          0.0     48.7         92.2       
====================================== ======== ======= ======= ===== ============== ========= ================= ================== ======= ============ ===========

- port prim_valid -> u_input gate: prim_valid to u_input.u_gate.u_icg
- u_view0.u_plane -> u_view0.u_plane: u_view0.u_plane.g_lane[0].u_fma.a_q[12]$_DFF_P_ to u_view0.u_plane.g_lane[0].u_fma.s0_product_word[0][22]$_DFF_P_
- u_view1.u_edge -> u_view1.u_edge: u_view1.u_edge.x_in[1][20]$_DFFE_PP_ to u_view1.u_edge.v_x1[23]$_DFFE_PP_
- u_view0.u_edge -> u_view0.u_edge: u_view0.u_edge.shift_start[3]$_DFFE_PP_ to u_view0.u_edge.walk_job[27]$_DFFE_PP_
- u_view1.u_cache -> u_view1.u_cache: u_view1.u_cache.seq_ptr[1]$_DFFE_PP_ to u_view1.u_cache.prep_first[10]$_DFFE_PP_
- u_view1.u_plane -> u_view1.u_plane: u_view1.u_plane.g_lane[0].u_fma.s1_subtract$_DFF_P_ to u_view1.u_plane.g_lane[0].u_fma.s2_magnitude[66]$_DFF_P_
- port fill1_req_ready -> u_view1.u_fill: fill1_req_ready to u_view1.u_fill.waiting$_DFFE_PP_
- u_view0.u_cache -> u_view0.u_cache: u_view0.u_cache.seq_ptr[1]$_DFFE_PP_ to u_view0.u_cache.prep_first[17]$_DFFE_PP_
- port fill1_rsp_valid -> u_view1.u_fill: fill1_rsp_valid to u_view1.u_fill.rsp_full[0]$_DFFE_PP_
- port fill1_rsp_data -> u_view1.u_fill: fill1_rsp_data[254] to u_view1.u_fill.rsp_data[254]$_DFFE_PP_

"skew lost" is the launch latency less the capture latency less the
reconvergence credit: the clock's share of the path, nominal skew and the
5% derate of the branches below the last common point together. At FF no
endpoint lies within 30 ps of a miss.

What the worst paths show:

- ``prim_valid`` into the input stage's unit gate enable (-30.1 ps) is
  the clock architecture: the gate is clocked at 107.9 ps with no gate
  above it, and the port's budget counts from registers clocked at
  339 ps, two gates deep. The path itself is four cells (a port buffer,
  a NOR, an AND and an inverter, 88.8 ps) and 45 ps of the gate's setup.
  Ten of the twelve endpoints in the group are the register gates of
  the primitive port register, whose enable ``prim_valid & prim_ready``
  reaches gates below the unit gate. Their setup is the second cause:
  ``clockgate$_125`` is an ICGx8DC_ASAP7_75t_R with 117.8 ps of enable
  setup at SS. The kit's DC variants take 106 to 207 ps of setup in RVT
  against 55 to 155 ps for ICGx1 to ICGx5, and 32 to 91 ps for those in
  SLVT.
- The plane unit's product path (-21.9 ps) is seven cells, all RVT: a
  chain of full adders (FAx1_ASAP7_75t_R, 45 to 114 ps each) that met
  851 ps and so was never repaired. Threshold voltage and sizing
  recover it.
- Edge setup's paths (-20.0 and -16.2 ps; ``x_in`` into ``v_x1`` and
  the walk job from ``shift_start``) are already 97 to 100% SLVT, with
  20 to 25 ps of the path in clock skew and derate between two
  register-gate branches of one unit gate.
- The rate cache's ``seq_ptr`` into ``prep_first`` (-15.9 and -5.7 ps) is a
  mix of all three flavours, 16 to 18 ps in the clock.
- ``fill1_req_ready`` into the fill port's ``waiting`` (-9.6 ps) carries
  four hold buffers on a 7-cell path that is 71% RVT.

No group is a distance problem: the ends lie 6 to 20 um apart inside a
unit, and the port paths cross 46 to 135 um from the pins.

Walker loop at 800 ps
---------------------

All 762 loop endpoints keep setup at 800 ps with no exception: worst
+29.5 ps at SS (window select and combiner, ``cy`` into
``merge_rate``, 15 cells), +371.2 ps at FF; hold +46.8 ps at SS and
+17.9 ps at FF. The stage rows at SS: position +43.7, window select
+29.5, reject test +391.8, run-merge compare +122.4, accumulators +65.2,
+82.6 and +50.2, stall control +109.8 ps.

Port paths at 800 ps
--------------------

From release 1.1's hand-off models with the 800 ps constraints, the
worst setup slack of each input group is 86.3 ps on ``prim_data``,
-0.6 ps on ``prim_valid``, 71.0 and 82.5 ps on the descriptor readies,
20.7 ps on ``fill1_req_ready``, 44.9 ps on ``fill1_rsp_valid`` and 61.2 ps
on ``fill1_rsp_data``. The outputs keep 67.5 ps (``fill0_req_valid``) or
more. The models reach ``prim_valid``'s worst endpoint through the
gate's setup arc, which the Liberty model folds into one figure; flat
timing above gives -30.1 ps for it.

Measures chosen from this record
--------------------------------

================================ ==================================================== ====================
cause                            measure                                              judged at
================================ ==================================================== ====================
port into a root gate enable     the primitive port registers leave the input stage's global route, with
                                 unit gate for the free clock with their own load    the tree built and
                                 enables (their register gates sit one gate deep,    hold repaired
                                 as the other port registers' do); the unit gate's
                                 enable keeps registered terms only
DC clock gates' setup            the DC variants are kept out of the layout           global route
unrepaired RVT on new misses     the layout repairs at 800 ps (SLVT where needed),    placement, then
                                 with the Vt share and leakage reported              global route
skew inside units                the tree's skew bound derived from 40 ps; judged     global route
                                 on the built tree
hold buffers on port paths       the plan's margins and a scripted removal of the     global route
                                 buffers whose endpoints keep the margin without them
================================ ==================================================== ====================

No RTL re-cut of edge setup or the plane unit was chosen before seeing what
repair at 800 ps and the Vt swap recover, since their worst paths here are
within 22 ps and either RVT or clock-bound.
