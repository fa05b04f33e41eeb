R05 the project's own checks, each seen to fail
===============================================

Every check that the project writes was run once on a bad input and
failed. The bad inputs were copies in scratch folders, never committed.

=========================== ============================================ ==========================================
check                       bad input                                    what it reported
=========================== ============================================ ==========================================
model FP32 check            one FMA result bit flipped by the harness    32238 passed, 1 failed, exit 1
                            (``--flip-fma 12345``)
model FP32 check            model copy rounding ties up instead of to    mismatches, exit 1
                            even; a copy flushing only below exponent 0
model FP32 check            simulator missing from the path              simulator not found, exit 2
floorplan check             placed DEF with one macro turned R180 and    4 findings, FAIL floorplan
                            one cell moved into the notch
scan chain check            placed DEF with one scan input removed       a broken chain and flops on no chain
Vt check                    placed DEF with half the RVT cells made      SLVT 49%, FAIL vt
                            SLVT
walker loop report          placement of an earlier RTL                  worst setup -128 ps, FAIL walker
flow figure gate            report with setup -12.5 ps                   FAIL place_setup_slack, exit 1
flow figure gate            report without its slack line                FAIL, no 'worst slack max' line
flow figure gate            routed report with 12 router violations      FAIL route_router_violations, exit 1
scan shift simulation       netlist with one scan input cut              chain 2 never seen, 1,526 flops on no chain
four-state check            RTL copy without the reset of the fill       fill0_req_valid and fill1_req_valid X in
                            request's valid flop                         807 samples
=========================== ============================================ ==========================================

The testbench itself is judged by the sign-off command's mutants. The
last draw caught 28 of 30 over all modules and enough of the 20 in control
logic to pass. The two survivors over all modules only keep a plane lane's
clock running (a clock gate's test enable stuck at 1, and the lane's busy
term stuck at 1); no port can show them. One survivor in control logic, an
inexact-step flag of edge 1 in the edge setup, gets a directed test.
