r21 to r23: placement of the mended VC allocation
================================================

The RTL of commit b859c70 mends two faults of 43d2fb9 that the bench shows at
the ports (design review DR-30 to DR-33): the error-release register and the
output VCs are now granted in turn among the heads that wait for them, and a
head's view of its flow is refreshed once a release or a send has moved its
counts. The mend adds a round robin for each output VC, a second one over the
VCs of each output, a stale bit for each of the 18 tracked views and a forced
refresh in the route unit. These runs place it with the flow of commit
ffc6ff0, which also carries the margins for the detailed routes at the repair
after global routing and the threshold swaps on the routed database. None of
them has reached global routing yet, so nothing here is routed.

Placement of b859c70 (r21)
--------------------------

Synthesis gave 126,278 cells (18,800 um2), against 121,668 for 43d2fb9, and
placement read -204.9 ps with placement parasitics (TNS -70.3 ns), against
-53.0 ps for 43d2fb9 in r19. The failing paths by unit show the new logic on
the grant's path::

   start -> end unit      paths    worst  worst path
   u_in[3] -> u_in[4]        46   -204.9  u_in[3].front_flit[0][16] -> u_in[4].out_vc[2][1]
   u_vca -> u_route[5]       26   -197.5  u_vca.owned[16] -> u_route[5].queued_flow[6]
   u_vca -> u_vca            65   -155.0  u_vca.owned[16] -> u_vca.owing_last[5][1]

The grant reached the route unit's refresh pick, which excluded the heads
granted in the cycle, and the error-release pointer's enable. The repair after
the clock tree was at -125.1 ps with 1,696 failing endpoints after 240 passes
(startpoint TNS -38.0 ns, endpoint TNS -77.9 ns) when the run was stopped for the change below.

Grant path shortened (commit 6383110, r22)
------------------------------------------

Commit 6383110 keeps the function and takes these terms off the grant: the
picks of four use an order worked out from the registered pointer, each
output VC's winning flow is selected beside the VC pick, a grant is tracked
exactly when it is not on VC 3, heads on input VC 3 bid for VC 3 alone, the
error-release pointer follows the grant a cycle late, and the refresh pick
takes a stale view only once its head has been passed over in VA in two
cycles running. The twelve bench runs, coverage and mutants pass on it
(chapter Verification).

r22 placed it in r19's frozen outline. Synthesis gave 130,760 cells (19,200
um2, 118,330 in the sign-off size check, 15,144 registers), and placement
read -266.2 ps (TNS -111.1 ns), on the route choice through VA to the flow
table's granted_other and on the VA loop to the route units' routed bits::

   start -> end unit      paths    worst  worst path
   u_route[0] -> u_flow      11   -266.2  u_route[0].choice_valid[0] -> u_flow.g_view[2].g_tracked.granted_other
   u_route[1] -> u_route[0]   2   -241.5  u_route[1].choice_escape[1] -> u_route[0].routed[3]
   u_in[4] -> u_flow         15   -235.8  u_in[4].refill[0] -> u_flow.g_view[18].g_tracked.moved

The worst path has 35 cells, many of them placement buffers behind x1
drivers, before any timing repair. A dry run of ``.ci/run`` on commit 2e61162
then failed the floorplan check: the larger netlist filled 51.0% of r19's
core at global placement, against 46% within 4 points. r22 is therefore not
a candidate for sign-off. Its detailed placement file was restored by hand
after a second make of the same folder had cleared the stage's other files,
so its placement logs are lost.

Outline sized again (r23)
-------------------------

The floorplan generator sized the core for the netlist of 6383110 at 249.5 by
178.2 um (die 253.8 by 182.5 um, 17,037 um2 of cells with the flops counted
as scan flops), and the outline is frozen in flow/floorplan.mk.

r23 placed the netlist of 6383110 in that outline at -246.1 ps with placement
parasitics (TNS -129.8 ns), before any timing repair. The clock tree and the
routes of r23 did not run. The three placements span -204.9 to -266.2 ps,
one placement of each form and outline, which does not separate the two
forms of the function. They show that the mended allocation costs the grant
path about 150 to 200 ps at placement against 43d2fb9 (-53.0 ps in r19), and
that the change of commit 6383110 did not win it back.

What was not done
-----------------

No run of the mended RTL has reached the clock tree's repair, global
routing or a final database, so none of the routed checks has run on it:
setup, hold and slew after routing, DRC with the power grid's four-row via
stacks, LVS, IR drop and power, the clock-tree check, the M7 reservation, the
abstract, the scan shift and the threshold swaps on the routed database. The
next step is to shorten the grant path of the two-round arbitration, or to
find a single-round arbitration that bounds every wait, and to judge it at
placement and after the clock tree's repair before routing.
