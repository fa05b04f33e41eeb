Magpie-TSU design review
========================

The plan was reviewed before design work against the requirements alone.
Each finding was worked as a concrete failing case. The table keeps the
result: the case, its severity, the fix now in the plan or the reason for
none, and the test or run that covers it. Test names are the bench runs
(``+test=NAME``). A second round of cases, found later by reading the plan,
follows the first (S1 to S4). The change that S1 made to the configuration
scheme (markers in the primitive stream in place of an epoch bit with two
copies per stage) was worked through the same cases again.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One lookup every 5 cycles with one window of lookahead. A 2 x 2-entry
       box centred on a tile corner takes 20 cycles (0.2 entries per cycle),
       and a 1 x 8 sliver across a tile edge averages 0.76.
     - serious
     - Lookups pipelined one per cycle, a sequencer that runs ahead across
       primitives, and a queue of at least five loaded windows with lookups
       in flight counted.
     - ``workload`` (tile-corner and tile-crossing boxes, entries per cycle
       per view), ``runs``
   * - R2
     - Walking tile by tile split runs at tile edges, so a 4 x 2 box of one
       rate across two tiles gave four descriptors in tile order where raster
       order gives two.
     - serious
     - Raster order over the whole box. Rows split at tile edges only for the
       lookups, and runs continue across tile edges.
     - ``runs``, ``random``
   * - R3
     - The box reached the walker before the area was known. A strip with
       v0 = v1 walked about 320 entries and its runs waited for planes that
       never came, or took the next primitive's planes.
     - serious
     - The box leaves edge setup only with the area, runs and planes carry a
       sequence number, every primitive ends with a last item, and planes of
       a primitive with no run are dropped.
     - ``degenerate``
   * - R4
     - One shadow set switched "at a primitive boundary" while units held
       different primitives, so a combiner change during a long walk changed
       the rest of that primitive and, in one view, some later ones.
     - serious
     - Replaced by S1's fix: each update travels as a marker in the
       primitive stream, and each stage switches when the marker reaches it.
     - ``config``
   * - R5
     - A ``cfg_clk`` reset in mid-handshake cleared the held data
       asynchronously to ``gpu_clk`` while the ``gpu_clk`` side was about to
       capture it.
     - serious
     - Held data without reset, loaded only while the handshake is idle,
       copied to a staging register on the synchronized request, and
       acknowledged after the copy.
     - ``cfg_reset``
   * - R6
     - Flops behind a closed clock gate saw no edge during a synchronous
       reset. A walker stalled by ``desc0_ready`` low kept its open run
       through ``gpu_rst_n`` and sent it afterwards.
     - serious
     - The synchronized reset is ORed into every clock gate's enable.
     - ``gpu_reset`` (reset while stalled), four-state check after reset
   * - R7
     - An invalidate cleared the valid bits while a fill was outstanding, and
       the returning fill then marked a tile of the old map valid.
     - serious
     - The invalidate travels with its update and is applied only when no
       fill is outstanding (widened by S2).
     - ``cache``
   * - R8
     - Handshake outputs came from flops with a synchronous reset, so
       ``prim_ready`` stayed 1 for one edge after ``gpu_rst_n`` fell and a
       primitive was taken in reset.
     - serious
     - Each handshake output is gated by its domain's synchronized reset,
       whose assertion is asynchronous.
     - ``gpu_reset``, ``cfg_reset`` (every port checked in the cycle the
       reset pin falls)
   * - R9
     - View 0's four banks with two 10 um channels and 5 um halos need about
       97 um, and the horizontal arm is 91 um wide. The platform's 10 um
       default halo needed 110 um.
     - serious
     - The bank row starts about 8 um into the corner, with the halo and
       channel widths written into the floorplan script.
     - first floorplan and placement, floorplan check
   * - R10
     - The macros bring VDD and VSS as M4 stripes across their width, and M5
       straps placed only between macros never cross them, so the macros'
       supply pins were off the grid.
     - serious
     - A macro grid with M5 straps over every macro, tied to M6 and to the
       M8 and M9 mesh.
     - sign-off grid and macros checks on the first routed layout
   * - R11
     - The rescale added to the exponent with no special cases, so +0.0 at a
       2 x 2 rate became 2^-126, and exponent 253 plus 3 carried into the
       sign.
     - minor
     - Zero, infinity and NaN pass unchanged, and an overflow becomes
       infinity.
     - ``rescale``
   * - R12
     - The first size left out the scan flops (about 1,500 um2) and hold
       buffers (about 550 um2), which gave about 69% utilization rather than
       62%.
     - minor
     - First estimate raised to 227 x 175 um. The outline is set from the
       first placed design.
     - utilization over the L on the first placement
   * - S1
     - With an epoch bit and a switch when "the first primitive of the new
       epoch" arrives, an update cannot finish without a surviving
       primitive. After reset, a write of MAP_BASE then CONTROL hangs the
       second write, or the first primitive uses the old combiner. A view
       that receives only zero-area primitives after an update never
       switches.
     - serious
     - Each update enters both views as a marker in the primitive stream,
       passes the zero-area drop and every stage, and is acknowledged on the
       register port once it has entered ahead of every later primitive.
       Stages keep one working copy.
     - ``config`` (writes with no primitive, zero-area only in one view)
   * - S2
     - The invalidate only waited for an outstanding fill. A lookup of the
       old map in its compare stage when the invalidate applies misses one
       cycle later and fills a tile of the old map after the invalidate.
     - serious
     - The marker waits at the sequencer until every older lookup, and the
       fill it caused, has finished, and no later lookup starts before the
       invalidate.
     - ``cache`` (update with no pause behind the last old primitive)
   * - S3
     - Tiles A, B and C share a set. A miss on C replaces way 0, which holds
       A, while a younger lookup of A has already read the tags and hit way
       0. After the fill it reads C's data. A second lookup of C behind the
       first keeps its miss and fetches C again.
     - serious
     - A miss cancels itself and every younger lookup, and they restart in
       order from the tag read after the fill has written tags, data and
       valid bit.
     - ``cache`` (same-set pattern, back-to-back lookups of one tile)
   * - S4
     - After ``gpu_rst_n`` alone the working configuration returned to its
       defaults while the registers kept the programmed values. After
       ``cfg_rst_n`` alone the registers read defaults while the pipeline
       used the old values.
     - serious
     - After a ``gpu_clk`` reset the pipeline asks for its configuration and
       takes no primitive until the full set has been applied. After a
       ``cfg_clk`` reset the defaults are sent. Both outcomes are stated in
       the interface note.
     - ``gpu_reset``, ``cfg_reset``

Changes after the review
------------------------

The first synthesis gave about twice the planned cells, and the first
placement showed long paths. The changes below were worked through the same
cases before they were made.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - case worked
     - severity
     - outcome
     - covered by
   * - C1
     - The edge setup takes one primitive every six cycles instead of one per
       cycle. At four lanes the plane unit also takes one every six, so no
       lane count loses rate while the cache's job queue holds a walk job
       for each primitive that the plane unit keeps in flight (C3). A stream
       of zero-area primitives is dropped at one per six cycles instead of
       one per cycle.
     - none
     - Accepted. The zero-area rate is not a requirement.
     - ``workload`` (primitive interval), ``degenerate``; the lane rate test
       at three and four lanes
   * - C2
     - The input port register holds a primitive that a view cannot take,
       instead of a skid buffer. With one view stalled, fewer primitives are
       taken before ``prim_ready`` falls. With both views taking, one
       primitive per cycle still enters.
     - none
     - Accepted.
     - ``random`` (back-pressure per view)
   * - C3
     - The cache's job queue holds walk jobs that the walker has not taken.
       With fewer entries than the plane unit keeps jobs in flight (5, 7
       and 9 at two to four lanes), short primitives fill it while the
       walker waits for planes, the edge setup misses the plane unit's slot,
       and each lost slot returns as a gap in planes: with three entries a
       row of two entries took 6.46 cycles at four lanes and a box of 1 x 6
       entries 11.69 cycles at three.
     - serious
     - The queue holds as many walk jobs as the plane unit keeps in flight at
       the configured lane count (3 at one lane, as laid out). Every
       primitive of n entries then takes max(24/PLANE_LANES, n) cycles with
       a warm cache.
     - ``workload`` (entries per cycle per view); the lane rate test at three
       and four lanes

Clock gating review
-------------------

The unit gates, SRAM gates and load enables of section "Clock gating" of
the plan change the clock architecture, so the changed sections were
reviewed again before the RTL changed, against the requirements alone. The
cases worked were an SRAM access in the first cycle that its gate opens, a
fill write while the lookups behind a miss are cancelled, a configuration
marker with invalidate, scan shift and capture through the new gates, and a
reset of either domain in mid-traffic with an access in the first cycle
after it. The first SRAM access, the fill write, the marker, scan and the
``gpu_clk`` reset showed no fault beyond those below. The ``cfg_clk`` reset
case showed G7, in a section that this change did not touch.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - An SRAM gate hung below a leaf of another unit's branch, such as the
       walker's, gets no edge while that unit's gate is closed. A miss stalls
       the walker, its gate closes, and the fill write and the restarted read
       of the data banks are lost although the SRAM gate's own enable is 1.
     - serious
     - The SRAM gates take the cache's gated clock, the cache's unit gate
       counts every macro's access enable, and the layout hangs each gate
       from a leaf of the cache's own branch and stops if there is none.
     - ``cache`` (misses and restarts), ``workload``; the project's clock
       gate test (each SRAM clock rises exactly in its enabled cycles)
   * - G2
     - Read literally, the OR of the load enables puts the cache's hit compare
       (a tag read and a 14-bit compare) in front of a gate that samples its
       enable 120 to 180 ps before the unit's registers, against the plan's
       own "a few levels of logic".
     - serious
     - A unit gate's enable is a wider term from stage valid and busy flags
       and the neighbours' handshake signals, and each unit asserts that
       every load enable implies it.
     - the bench runs with the assertions; sign-off setup at SS on the gate
       enables
   * - G3
     - Register gates that synthesis puts on the walker loop's registers take
       the run open and close term as a gate enable, which the gate needs
       60 to 100 ps earlier than the register would.
     - serious
     - None in the plan. Synthesis already gated the walker's registers in
       release 1.0.1, whose loop closed in one cycle, and the loop is judged
       again on the new tree.
     - walker loop report at SS and FF on the routed design
   * - G4
     - The walker section said that the walker's gate is enabled while it
       holds work. Built that way, a marker or walk job offered to an idle
       walker is never taken, and the output stage waits forever.
     - serious
     - The walker section now gives the walker the unit rule: offered job or
       marker, loaded window, entries and runs in flight, queued items, reset.
       The RTL already enabled its gate on an offered job.
     - ``config`` (markers into idle views), ``cache``, the project's clock
       gate test
   * - G5
     - The table left reset out of the register gates' enables. A queue
       pointer gated only by push and pop would keep its value through a
       ``gpu_clk`` reset in mid-traffic.
     - minor
     - A register gate's enable includes its registers' synchronous reset,
       as synthesis builds it from the register's whole load condition.
     - ``gpu_reset``; equivalence of the synthesized and routed netlists
   * - G6
     - Registers sit behind zero to three gates. A tree builder that balances
       levels rather than delays leaves skew of several gate delays, different
       at SS and FF, on paths between the register side, the input stage and
       the views.
     - minor
     - The insertion delay at each gate depth is read from the clock report
       after the tree, and the paths between units are judged on the built
       tree.
     - clock report at SS and FF; sign-off setup and hold at every corner
   * - G7
     - A ``cfg_clk`` reset while the ``gpu_clk`` side has copied a set and its
       marker waits for queue room: if the acknowledge of that marker were
       taken as the answer to the defaults sent after the reset, the pipeline
       would keep the old set while the registers hold the defaults.
     - serious
     - Already in the RTL, now stated in the plan's configuration section: a
       request that falls before its marker enters is not acknowledged, and
       the defaults follow as a new request whose marker comes after the old
       one.
     - ``cfg_reset``; whether that run resets the register side while a
       marker is held back by full queues was not checked

Speed grade review
------------------

The 1.25 GHz speed grade (release 1.2) runs ``gpu_clk`` at 800 ps and keeps
every other target of release 1.1. Its job was read once before work
began, against the requirements, the plan and release 1.1's run records.
Each finding is listed with the case that fails without its fix. The job
numbered them S1 to S5 and M1 to M4; here they are P1 to P5 and P6 to P9,
since S1 to S4 already name the second round of the plan's review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Release 1.1's 19.97 mW outside the SRAMs scales to 21.2 mW at 800 ps,
       so a bar of 27.0 mW would pass a layout without the unit gates (23.6
       mW in run R22, about 25.1 mW at 800 ps). The idle bound of 9.065 mW
       is nine times release 1.1's figure, the idle bench kept an 851 ps
       clock, and leakage had no bound while SLVT may reach 32% of cells.
     - serious
     - Bars from release 1.1 scaled to 800 ps with about 0.3 mW for SLVT
       leakage: 22.5 mW outside the SRAMs, 1.5 mW idle, 0.45 mW of leakage
       outside the SRAMs. The idle bench takes its period from the
       functional constraints.
     - goal ``logic_power_mw``; ``make idle-power``; ``make power-report``
       (leakage bound), all in ``make signoff``
   * - P2
     - Removing every hold buffer whose endpoint meets hold without it
       leaves endpoints at +1 ps, against +5.3 ps at FF in release 1.1 and
       up to 3.2 ps lost from the flow's extraction to sign-off (run R15).
       A removal after a stage's repair lets the next repair put the same
       buffers back, and a chain ahead of a clock gate has no slack at its
       own end.
     - serious
     - Buffers go only where every endpoint keeps the stage's margin
       without them, at SS, TT and FF, before that stage's repair. A chain
       into a gate is judged at the gate's enable pin.
     - the layout's removal report; ``make report-hold`` by class;
       sign-off hold at SS, TT and FF
   * - P3
     - Placement times ideal clocks, so the port path into a root gate, the
       skew between gate depths, hold buffers and the SRAM clocks do not
       exist there, and a clock measure judged at placement would be kept
       or dropped on figures that mean nothing.
     - serious
     - RTL re-cuts and Vt may be screened at placement. Clock, gate enable,
       hold and SRAM clock measures are judged at global routing or later,
       with the tree built and hold repaired.
     - the run records name the stage at which each measure was judged
   * - P4
     - The bench runs at design.json's ``period_ns`` and the power check
       wants the workload at the constraints' period within 1%. Moving only
       ``target_ns`` fails power and IR drop after a whole run.
     - serious
     - ``period_ns`` and ``target_ns`` both take 0.800. If the grade were
       missed, ``period_ns`` and the constraints would take the period that
       was met, and the target item would be listed as pending.
     - sign-off sdc, bench and power checks
   * - P5
     - Taking the primitive port registers out from under the root gate
       moves them against the descriptor and fill port registers, which stay
       two gates deep, while the port skew limit falls from 42.6 to 40 ps
       and the tree's bound of 35 ps was derived at 851 ps.
     - serious
     - Every ``gpu_clk`` port register stays balanced, port skew is judged
       on the built tree, and the tree's bound is derived against 40 ps
       (32 ps).
     - sign-off clocks (port skew) on the release layout; the clock arrival
       report
   * - P6
     - Six bounds of one ``gpu_clk`` period stayed at 851 ps in the two
       constraint sets. The check of constrained paths accepts any bound, so
       "one period" would silently become 1.06 periods.
     - minor
     - Every constraint derived from the period follows it.
     - the constraints of both modes; sign-off sdc and constrained
   * - P7
     - The scan ports' 425 ps in functional use was described as half the
       period.
     - minor
     - The budget stays 425 ps, described as the primitive port's share.
     - the functional constraints and the sign-off configuration
   * - P8
     - The walker loop's +17.9 ps at FF in release 1.1 could be read as
       setup. It is the loop's worst hold; its FF setup is +422.2 ps.
     - minor
     - Setup and hold are named apart in the release figures.
     - the walker loop report
   * - P9
     - The hit latency of at most five cycles from a registered box to the
       walker's first step is fixed by the requirements, and the bench does
       not isolate it. A stage added on the walk job, tag or data path would
       break it and barely move the throughput figures.
     - minor
     - The latency is held. A change on that path comes with a test of its
       own on a one-entry box.
     - no change was made on that path in release 1.2 (run R25), so no test
       was added

Input stage gating review
-------------------------

Taking the primitive port registers off the input stage's unit gate
(plan, section "Clock gating") changes the clock architecture, so the
changed sections went to one fresh review against the requirements
alone, before the RTL was committed. The cases worked were a primitive
offered in the first cycle after the input stage idles, back-pressure
from both descriptor ports with several primitives in the plane unit's
schedule, a configuration marker, scan shift and capture through the
changed gates, and a reset of either domain in mid-traffic. The port
handshake held in every case. The review could not see which unit owns
the transport registers and the marker's staging register, and raised
I1 and I2 on that reading. We checked both against the RTL and reworded
the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - If each view's transport register sat outside the queues whose flags
       open the gate, it would keep its valid flag through a closed gate once
       the queues drain, and its part would be taken twice.
     - none
     - The transport register is the last stage of each view queue, and its
       valid flag is the queue's valid flag in the enable. The plan now says
       so.
     - the input stage's assertion that every queue load implies the gate's
       enable, in every bench run; the project's clock gate test
   * - I2
     - If ``marker_valid`` or the staging register sat behind the input
       stage's gate, a marker offered to an idle stage would never enter, or
       would enter with a stale set.
     - none
     - Both belong to the register side, which stays on the free clock. The
       plan now names it.
     - ``config``, ``cfg_reset``
   * - I3
     - Read as a plain OR of "room", the enable would hold the gate open
       whenever the queues are empty.
     - minor
     - The term is open while either queue's spare entry is full, which a
       valid transport register already implies, and is 0 in idle. The plan
       gives the enable as a formula.
     - the project's clock gate test (no gated clock rises in 400 idle
       cycles)
   * - I4
     - The primitive port registers now sit at most one gate deep while the
       descriptor and fill port registers sit two deep, and nothing in the
       plan held them within 40 ps of one another.
     - serious
     - The tree's skew bound is derived against 40 ps, and the port
       registers' spread is read on the built tree. The first layout at
       800 ps clocked view 1's rate cache branch 100 ps late, with a chain
       end among the scan port registers there (run R25).
     - sign-off clocks (port skew at SS, TT and FF); the clock arrival report
   * - I5
     - The fill and descriptor handshakes still reach unit gate enables
       (``u_fill``, ``u_cache``, ``u_output``) from the ports, with 335 ps
       inside the cycle on fill against 375 ps on the primitive port.
     - serious
     - Kept, with the slack shown: no such path lies within 30 ps of a miss
       at 800 ps on release 1.1's layout (run R24) or on release 1.2's
       layout (run R25).
     - sign-off setup at SS; ``make period-report``
   * - I6
     - ``prim_valid & prim_ready`` still reaches the register gates of the
       704-bit port register, which sample before their registers.
     - minor
     - These paths take the primitive port's budget like every other path
       from ``prim_valid``, and sign-off times them.
     - sign-off setup at SS; ``make period-report``
   * - I7
     - The free-clock branch to the port registers now runs in every idle
       cycle, where it was silent behind the closed unit gate.
     - minor
     - Measured, not avoided: the idle figure stays under its bound.
     - ``make idle-power``
   * - I8
     - The review material gave 851 ps from the statement of work, at which
       the port path kept +21 ps, and the plan's clock table still said
       851 ps.
     - minor
     - The plan gives the speed grade's 800 ps, which the job sets.
     - the plan's clock table; sign-off sdc
   * - I9
     - Scan hops between the port registers and their gated neighbours now
       cross gate depths, which costs shift-mode hold buffers.
     - minor
     - Left to hold repair, which times scan inputs in the layout.
     - sign-off hold in shift mode; ``make report-hold`` by class

The review also found the plan silent on whether the register gates that
synthesis infers take ``scan_en`` as their test enable. They do (the
layout's scan step ties every gate's test enable to it), and the scan
shift simulation of the routed netlist covers them.

Rate limit review
-----------------

Release 1.3 adds a rate limit for each view to CONTROL, as an ECO on
release 1.2's routed layout. The limit is held on the register side,
crosses with the configuration update as bits 41:34 of the held data,
rides in a marker's rate field through each view, and caps the combined
rate between the walker's combiner and its run register. The change was
read once before work began against the requirements, the released
interface note and plan, the RTL of the register side, input stage and
walker, the locked testbench and the sign-off rules for frozen layouts
(E1 to E7). The changed interface and plan sections and the RTL patch
then went to one fresh review against the requirements alone (R1 to R4).
It worked a limit change with both views in flight and one stalled, a
limit on one view only, a ``cfg_rst_n`` reset during an update's
handshake, two updates in a row, a run across a tile edge where the limit
merges two codes, and scan through the new registers. The patched RTL
held in every case. The review could not see outside the patch whether
``prim_rate`` loads for a marker and whether the earlier stages pass a
marker's rate field; both hold in the RTL (the walker loads ``prim_rate``
on every take, and the edge setup and the cache's job queue carry
``rate`` for every item).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A single limit for both views cannot cap view 1 at 2x2 while view 0
       keeps 4x4, since a marker enters both view queues in the same cycle.
     - serious
     - One enable and one limit for each view: LIMIT_ENABLE0 [2],
       LIMIT_ENABLE1 [3], LIMIT_RATE0 [7:4], LIMIT_RATE1 [15:12].
     - the bench's ``+test=limit`` run, one view limited and the other not
   * - E2
     - New registers named freely by the ECO script miss the constraints'
       ``u_regs.u_gpu.marker_cfg*`` and the qualified crossing entry, so the
       update is timed as a synchronous 200 ps path and crossings fail.
     - serious
     - Every new register takes the name that synthesis gives it in the
       patched RTL, bus bit included (``update_data[41:34]``,
       ``marker_cfg[41:34]``); constraints and crossing entries stay as they
       are.
     - sign-off's crossings, constrained and sdc checks in the ECO
       configuration; the query table of run R27
   * - E3
     - The staging register's new bits cannot sit behind a unit gate, since
       the register side's ``gpu_clk`` registers are on the free clock.
     - minor
     - A new register takes the clock of the existing register of its kind
       beside it, with that register's load enable.
     - the clock gate test, and sign-off's timing and equiv in the ECO
       configuration
   * - E4
     - Release 1.2's note says unlisted bits ignore writes, so old software
       may write ones to CONTROL's bits 7:2; the locked bench's pattern
       0xA5A5A5A5 would enable a 4x4 limit.
     - minor
     - The interface note now says that unlisted bits are written as 0, and
       the compatibility claim rests on that.
     - the locked bench on the patched RTL: only the register test's three
       readback lines fail (run R27)
   * - E5
     - One new bench run per case would take design.json past the sign-off
       command's 12 runs.
     - minor
     - All new cases are in one run, ``+test=limit``.
     - sign-off's design and bench checks in the ECO configuration
   * - E6
     - Release 1.2's faults patch ``rtl/`` and never reach the ECO's patched
       copy, so copied as they stand they fail the faults check, and left out
       nothing shows that the ECO's checks catch a planted fault.
     - minor
     - The ECO configuration has its own faults: the y axis capped by the x
       limit in the RTL patch, caught by the bench, and a new limit flop off
       its chain, caught by the scan check. Release 1.2's faults stay with
       release 1.2's configuration.
     - sign-off's faults check in the ECO configuration
   * - E7
     - The parent was said to take only timing models and a GDS, while the
       hand-off also names the netlist, SPEF and SDC.
     - minor
     - The parent keeps its floorplan and LEF and takes the GDS, netlist,
       Liberty, SPEF and SDC again.
     - the integration notes, section "Release 1.3"
   * - R1
     - A ``cfg_rst_n`` reset after the ``gpu_clk`` side has taken an update's
       request lets that marker enter with the cut-off write's limit, and a
       primitive accepted between it and the default update uses that limit,
       though the register never read back the value and the write was never
       acknowledged.
     - minor
     - The interface note, section "Resets", and the plan now say that an
       update already taken may still enter, and that primitives between its
       marker and the default update use its set. The RTL is unchanged, as
       in release 1.2 for every other field.
     - the bench's ``cfg_reset`` and ``limit`` runs, which reset the register
       side in mid-traffic with the limit on
   * - R2
     - The plan's list of the walker gate's opening terms leaves out a
       marker in the walker's special stage, where ``limit`` loads, so by the
       plan the gate would be closed and the new assertion would fire.
     - minor
     - ``special_valid`` is one of the gate's enable terms in the RTL; the
       plan now names it.
     - the walker's assertion that the limit's load implies the gate's
       enable, in every bench run
   * - R3
     - "The limit costs no throughput" reads as covering updates, but every
       marker costs the walker one cycle, as in release 1.2.
     - minor
     - The note now says that a fixed limit costs no throughput and that an
       update, a change of limit included, costs one input port cycle and one
       walker cycle in each view.
     - the bench's workload run (rate 1.000) and ``+test=limit``
   * - R4
     - The changed sections do not say how the 34 new registers are scanned
       or clocked; left to the ECO script, they could stay off the chains.
     - minor
     - The plan now lists them by clock and reset, and says that each joins
       a chain of its own clock beside its neighbour, in groups of even size.
     - the project's scan check and scan shift simulation on the ECO's
       netlist; the fault that takes a new flop off its chain

Release 1.4 base layout review
------------------------------

Release 1.4 folds release 1.3's rate limit into the RTL, adds spare cells
to a new base layout and recovers the hold buffers that the routed design
does not need. The job was read once before filing against the
requirements, the released plan, runs R25 to R27, the sign-off
configurations, the flow's scan swap, stitch and check scripts, the power
analysis script, the port timing table and the sign-off command's rules
for structure, equivalence, frozen layouts and the lock (B1 to B10). The
plan's sections "Spare cells" and "Hold margins" then went to one fresh
review against the requirements and the released plan (C1 onward).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - A spare scan flop with D, SI and SE tied is stitched anyway, since
       the stitcher takes every scan flop by master; its SE stays low, so
       in shift it loads D and the shift simulation sees no pattern at
       ``scan_out``. Kept out of the stitcher, it fails the scan check as
       on no chain.
     - serious
     - A spare flop is a scan flop on a chain with SE on ``scan_en`` and
       only D tied; the floorplan check exempts its clock and scan pins.
     - the scan check (422 spare flops on the 16 chains) and the shift
       simulation on the routed netlist
   * - B2
     - The power analysis sorts every register into a unit by name; a
       top-level spare register has no unit, so the report stops and the
       leakage bound gets no figure.
     - serious
     - The scripts that sort cells by name or master learn the
       ``spare_cell_`` prefix, and the power report gives the spares a row
       of their own.
     - ``make power-report`` in ``make signoff``
   * - B3
     - Removing a hold buffer whose endpoint keeps +1.0 ps at FF in the
       routed extraction leaves -2.2 ps in sign-off, since up to 3.2 ps is
       lost between the two (finding S2). The functional class alone
       holds too few buffers to reach half of 7,474.
     - serious
     - Need is judged against 3.5 ps at SS, TT and FF in both modes; the
       target is 7,474 - N with N counted first on release 1.2 by that
       rule (N = 4,149); scan hops are repaired at the chain order.
     - sign-off hold at every corner in both modes; ``make report-hold``
   * - B4
     - With the input port buffers trimmed to need, ``prim_data`` keeps 0
       to 3.5 ps of hold instead of 9.7 ps, so a parent balanced to
       release 1.2 and timing flat sees input hold go negative if the port
       registers' insertion moves by +4.9 ps at FF.
     - serious
     - In the hand-off port timing table every input group's hold slack at
       FF is at least the insertion change at FF, and every output group's
       setup slack at SS at least the change at SS.
     - ``doc/port_timing.rst`` from ``make views``; the integration notes
   * - B5
     - About 90 spare clock gates on the free ``gpu_clk`` tree would cost
       about 0.4 mW of idle power against 0.256 mW of headroom; a gate with
       a tied enable reads as a stopped clock and leaves its registers
       unclocked.
     - serious
     - A spare flop hangs on a gated branch that stops in idle, never
       behind a gate with a tied enable; no spare clock gates.
     - ``make idle-power``; sign-off's constrained and clocks checks
   * - B6
     - At the fold commit, CI's ECO steps reapply the patches to folded
       files and fail.
     - minor
     - The fold commit retires the ECO's steps from CI and
       ``make signoff``.
     - CI at the fold commit
   * - B7
     - Under the new lock a sign-off run at release 1.2's or 1.3's commit
       fails its lock check.
     - minor
     - The README says that those releases were signed off under the lock
       of their time.
     - README
   * - B8
     - The spacing was derived from setup alone; in release 1.3's first
       ECO layout a NOR2 drove 48 um at 0.42 ns against 0.32 ns.
     - minor
     - The spacing is derived from setup with a stated margin and from the
       slew of the weakest spare driver (plan, section "Spare cells").
     - ``scripts/spare_bounds.py``; sign-off's electrical check on the next
       metal-only fix
   * - B9
     - The input queues use ``spare_`` for their skid entries, about 370
       registers a view, so that prefix would match RTL registers.
     - minor
     - The spare prefix is ``spare_cell_``.
     - the floorplan check; the scripts' prefix
   * - B10
     - A metal-only fix cannot change Vt, and the walker loop kept only
       +18.0 ps in release 1.3's layout.
     - minor
     - The spares' one Vt is chosen from a fix on the walker loop, which
       shows that no spare may add a level to the loop; LVT is then taken
       for reach and leakage.
     - the plan's section "Spare cells"
   * - C1
     - A fix beside view 1's walker loop that taps a loop net loads it with
       a spare's wire: from a net that a NAND2xp33 drives, 2 um costs
       25.9 ps and 4.5 um 35.4 ps in the spacing script's model, against
       the 13 ps that the loop leaves; swapping a loop gate for a spare
       costs 10.2 ps at no distance. The plan ruled out only a gate level
       in series.
     - serious
     - A loop fix reads the loop's registers (10.9 ps for 2 um) and feeds a
       side input; no spare replaces a loop gate (plan, section "Spare
       cells").
     - ``make walker-report`` on the layout; a trial metal fix was not made
   * - C2
     - A fix on the register side needs a ``cfg_clk`` flop, and every spare
       flop sat on ``gpu_clk``, the nearest ones behind the register side's
       count data gates. Moved to ``cfg_clk`` in metal, such a flop stays
       in a ``gpu_clk`` stretch of its chain with no lockup latch, and its
       hop misses hold by about 90 ps.
     - serious
     - A spare flop takes the clock of its neighbourhood's domain from the
       nearest register; on ``cfg_clk`` the update data's register gate,
       so the stitcher puts it in the chain's ``cfg_clk`` stretch (5 spare
       flops on the layout).
     - sign-off's crossings check and the scan shift simulation on the
       routed netlist; the scan check
   * - C3
     - The spacing allowed 5 ps for a spare's place inside its 6.6 um
       group, which the model prices at 43.7 ps, and the floorplan check
       measured to the nearest cell of any kind: the farthest row point
       lay 15.85 um from an AO22 and 15.39 um from an OAI21.
     - serious
     - Every kind is held to 12.1 um from every row point: single kinds in
       the group's middle, a checkerboard of 12.1 um, and groups added
       where a kind is out of reach; the floorplan check measures each
       kind.
     - the floorplan check (every kind within 12.1 um on the layout)
   * - C4
     - Eight spare flops sat behind the count data gates, which load on
       every round of the free counter handshake, so they were clocked in
       idle against the plan's word.
     - minor
     - On ``gpu_clk`` only branches below a unit's clock gate are used.
     - ``make idle-power``; the power report's spare row
   * - C5
     - The count and cost table stayed at the estimate (170 groups) while
       the layout had 211 groups and 3,165 cells.
     - minor
     - The plan gives the layout's count (162 groups, 2,430 cells) beside
       the estimate, and the cost is measured in the power report.
     - the floorplan check; ``make power-report``
   * - C6
     - The hold margins text named the wrong finding for the 3.2 ps loss,
       cited a run without a record, kept the margins against its own rule
       without saying why, and left the fast-corner port session out.
     - minor
     - Finding P2; run R28's record with the counts; the margins'
       role after the routed removal and the port session in the plan.
     - run R28
   * - C7
     - Sign-off's ``equiv`` had never run with spares: it left the 303
       spare registers undecided against the plain synthesized netlist,
       which fails.
     - minor
     - The equivalence check takes the synthesized netlist with the
       layout's spares added by name (``flow/synth_spares.tcl``).
     - sign-off's ``equiv``

The fresh review also checked and found consistent: the group's contents
and ties, scan shift and capture with the spares in (every spare flop on a
chain, clock gates open in shift, no X in capture), the spares' leaf nets
(309 of 310 shared with functional registers), the spacing script's
figures, and the hold removal on endpoints that are also scan hops (both
modes time D and SI, and the shift session's counts never cut below the
functional ones on the layout). It did not make a metal fix.
