r02: first placement at 770 MHz
===============================

Global and detailed placement of the r01 floorplan (RTL commit 29cd738, flow
commit 818ffad), timed at the slow corner with the flow constraints (scan
enable and test mode free, 5% derates, 39 ps setup uncertainty, ideal clocks).
Placement took 57 minutes on 8 threads: 2.5 for the stitcher's rough
placement, 34 for timing- and routability-driven global placement, 10 for
repair_design and 8 for detailed placement.

Figures
-------

The stitcher built 17 chains: 16 on clk of 1090 or 1091 flops each, and one
on ref_clk with the three flops of that domain. The placement is legal
(check_placement found nothing) and the floorplan check passes.

=========================  ==================
figure                     r02
=========================  ==================
placed cells               171314
cell area                  21843 um2
utilization with macros    49.6%
SLVT share                 12.2%
setup WNS, clk (slow)      -370.8 ps
setup WNS, all groups      -2799.5 ps
TNS, all groups            -374028 ps
TNS, clk                   -368477 ps
hold WNS (fast, ideal)     -9.0 ps
congested tiles            1.85% (placer's estimate)
=========================  ==================

The target of about -65 ps is missed by 300 ps. The tool's lines::

   place: cells 171314, SLVT 12.2%, cell area 21843 um2, core 266.9 x 190.6 um
   worst slack max -2799.5
   tns max -374028.1
   worst slack min -9.0

Constraint faults
-----------------

Two endpoints fail by 2.8 ns because of the constraints, not the layout.
scan_out[16] and the SI pin of u_timer.divider[0] lie on ref_clk paths whose
port delays are 40% of 10 ns (4000 ps), yet both are also held to a 1298.7 ps
set_max_delay::

   scan_out[16] (output)                -2701.30   97.81 -2799.11 (VIOLATED)
   u_timer.divider[0]$_SDFF_PN0_/SI      1272.75 4024.27 -2751.53 (VIOLATED)

The set_max_delay from ref_clk to the tick synchronizer (flow constraints,
via func.sdc) is the likely source, because the stitched ref_clk chain runs
through that domain's three flops. The constraints' owner must resolve it; the
figures below are for the clk group alone.

Causes of the long paths
------------------------

Every failing clk path is 26 to 37 cells deep. The worst runs from the host
input register to the VC ownership register of an output port 223 um away::

   Startpoint: u_in[4].arrival_vc[0]$_DFF_P_
   Endpoint: u_out[3].owned[3]$_SDFF_PN0_
   ... 24 gates (about 1050 ps) and 12 placement buffers (about 480 ps)
   -370.8   slack (VIOLATED)

The failing endpoints grouped by the units at their ends (flow/report_place.tcl,
make place-report) show three causes:

=====================  =====  ======  =====  =========  =====================================
start -> end           paths  worst   cells  ends um    path
=====================  =====  ======  =====  =========  =====================================
u_in[4] -> u_out[p]    24     -370.8  36     223        arrival_vc -> owned (VC allocation)
u_in[4] -> u_cong      210    -342.8  33     17.5       arrival_valid -> congested
u_in[4] -> u_in[4]     108    -338.3  35     19.0       arrival_valid -> count
u_in[1] -> u_flow      28     -287.4  29     156.5      refill -> copy_eligible
u_in[4] -> u_swa       82     -273.9  33     254.6      arrival_valid -> push_vc
u_in[4] -> u_route[p]  321    -168.8  32     14 to 264  credit_vc -> wait_count, route_escape
u_in[4] -> u_vca       138    -153.3  31     67.0       credit_vc -> last
u_flow -> u_flow       1173   -149.7  30     180.5      old_owed -> old_port
=====================  =====  ======  =====  =========  =====================================

1. Same-cycle bypass into allocation (worst, -250 to -371 ps). In
   rtr_input_port, available[v] includes bypass[v], which is true in the cycle
   in which the flit sits in the input register (arrival_valid). A bypassed
   flit therefore requests switch and VC allocation in its BW cycle, so
   arrival_valid and arrival_vc reach the allocators, the output ports' owned
   registers, the congestion counts and every input's count and read pointer
   in one cycle. The plan gives BW its own stage. Counting a bypassed flit as
   available from the next cycle (register bypass before it enters
   data_request, head_waiting and bypass_head) removes the arrival register
   from these paths. The refill path (u_in[1].refill -> u_flow, -287 ps) has
   the same form through available[v].
2. The credit-to-choice loop (-100 to -185 ps). u_in[p].credit_vc reaches
   every route unit's wait_count and route_escape and the VC allocator's
   rotating pointers in one cycle. The plan fixes this loop in one cycle, so
   its logic must shrink: the congested flags and the candidate choice can be
   precomputed from the registered counts, with only the single returned
   credit as a late select.
3. The flow-table update (-150 ps, 1173 endpoints). old_owed and old_live
   feed the next old_port through 30 cells within u_flow.

Wire delay is secondary except on the allocation paths that cross the block:
the worst path's ends are 223 um apart and it carries 480 ps of repeaters,
while most failing paths in groups 1 and 3 have ends within 20 to 40 um. Even
with no wire at all, 24 gates at the slow corner exceed the 1260 ps that the
period leaves after uncertainty, so no placement or sizing closes groups 1 and
2; the RTL must change. The floorplan keeps the host and memory pairs on the
south edge and the links on the west and east edges as planned, so the
crossbar and allocation paths span the block by design.

CI checks
---------

On the database after global placement, flow/ci_place.tcl passed (no
check_setup warning, no constraint name unmatched, 12 fixed and legal macros,
every supply pin on a net, both grids connected) in 5 minutes 17 seconds on 4
threads, and tests/check_floorplan.py passed every target in 9 seconds. With the
case tests/cases/pin_wrong_side.def it failed, as it must::

   case  link0_rx_flit[5] moved to M6 at 1.00, 0.75 of the die
   MISS  pins: link0 (288) all on the west edge, found ['east', 'west']
   check_floorplan: 2 misses

The flow up to global placement took 72 minutes from the RTL (synthesis 27,
floorplan 8, placement to the end of global placement 37), far beyond the
20 minutes that CI allows. Within that budget CI can only rely on the stage
hashes: when the RTL, constraints and flow are unchanged, the stages are reused
from the build folder and only the checks run (about 6 minutes).

Not checked
-----------

Hold is read with ideal clocks before the clock tree and is not a result.
Global routing was not run, so the congestion figure is the placer's estimate.
No timing repair was tried at placement; the r02 figures are repair_design
only. The placement was run a second time by a mistake in the stage hashes
(a reporting script was counted as an input of placement); flow.mk no longer
counts the reporting scripts. The picture (wenchi_rtr_place.png) and the CI
checks are from that second run, which gave exactly the same figures.
