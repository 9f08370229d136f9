r19: the frozen RTL routed and signed off by check
====================================================

r19 builds the RTL of commit 43d2fb9 from an empty folder, at 4 threads
through the clock tree and 8 from global routing on, with the flow of commit
f5a5182. Its placement and clock tree are in runs/r15_grant_per_output.rst.
This record covers global routing with its repair, detailed routing, the
final stage, and the whole sign-off command, run in six parts on the final
database. The outline that the generator gave it is now frozen in
flow/floorplan.mk, and a floorplan from the frozen settings (trial r20) has
the same synthesized netlist and a DEF equal to r19's byte for byte.

Global route with repair (r19, commit f5a5182 on RTL 43d2fb9)
---------------------------------------------------------------

r19's clock-tree database went through the global-route stage again with the
layer adjustment of 0.22 (commit f5a5182), at 8 threads. The first route took
28 minutes with 30 congestion iterations and ended with no overflow::

   M2             1074527        576370           53.64%             0 /  0 /  0
   M4             1078119        506548           46.98%             0 /  0 /  0
   M6              781432        262582           33.60%             0 /  0 /  0
   Total          6011996       2314259           38.49%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1631567 um

The repair after it, on global-route parasitics at both corners, then ran to
its end for the first time on this RTL:

- repair_design: 179 slew and 1 capacitance violations, 329 buffers on 178
  nets, 3 cells resized (264 s);
- setup: 91 failing endpoints at -38.5 ps (TNS -1,134 ps), worst on the flow
  table's granted_other registers; 22 of them repaired by 35 buffers, 224
  resized cells (203 of them Vt swaps) and 3 pin swaps, ending at +0.598 ps
  with no failing endpoint;
- hold: 627 failing endpoints at -11.5 ps (scan input of a route-unit mask
  register), 720 hold buffers to +10.0 ps with the 10 ps margin (682 s for
  setup and hold together);
- antennas: none found after the incremental route.

The stage took 52 minutes. The flow's report at the end of the stage, on the
flow SDC with both corners loaded, reads +0.60 ps of setup on
u_in[0].u_ram.u_low/raddr_in[0] and +7.34 ps of hold. ``make grt-report``,
with the functional SDC and one corner a session, reads:

====== ============ ============ ==========
corner setup WNS    setup TNS    hold WNS
====== ============ ============ ==========
slow   +0.6 ps      0.0          +19.8 ps
fast   +272.4 ps    0.0          +8.3 ps
====== ============ ============ ==========

Paths at the register files are estimates, since the macro's model is typical
only.

Detailed route (r19)
--------------------

Detailed routing ran at 12 threads with jemalloc, to convergence and with
antenna repair on (flow/route.mk). It ended with no violation at its 13th
iteration, after 2 hours 46 minutes, and found no antenna violation, so no
diode was added. The router's peak was 43.4 GB in its first three iterations,
with 47 GB of memory and a swap file on the machine.

========= ========== =========
iteration violations elapsed
========= ========== =========
0         73,747     26 min
1         18,006     34 min
2         15,938     31 min
3         1,532      18 min
4         355        8 min
5         159        6 min
6         69         6 min
7 to 11   30 to 19   26 min
12        0          10 min
========= ========== =========

At iteration 2 most violations were end-of-line keep-outs on M2 (5,607) and
shorts on M2 to M4. The last 19, held for two iterations, were spacing faults
on M3 and M6, shorts on M2, M6 and M7 and end-of-line faults on M2 and M5,
and the router's last search cleared them. Fill, extraction, the final report
and the GDS took 18 minutes. The final database has 134,133 nets and a cell
area of 21,029 um2 (50% of the core).

The flow's final report, from the OpenRCX extraction of the routed wires and
the flow SDC, reads setup -83.6 ps (TNS -14,908 ps, 715 failing endpoints) at
the slow corner, hold -0.3 ps on link1_rx_flit[57] at the fast corner, and 311
pins over the 320 ps slew limit. The routed wires load some drivers far more
than their global routes did. The worst path runs from a route unit's choice
register through an INVx1 that drives 17.4 fF at 196 ps of slew, and the worst
slew, 434.7 ps, is at the input of a placement buffer::

   Startpoint: u_route[5].choice_onehot[2][3]$_DFF_P_
   Endpoint: u_flow.g_view[9].g_tracked.granted_other$_DFF_P_
     3   17.40  196.00   95.16  504.60 v _116608_/Y (INVx1_ASAP7_75t_R)
     2    8.97  107.17   95.86  722.80 v _116611_/Y (OR3x1_ASAP7_75t_R)
   place28953/A                          320.00  434.68 -114.68 (VIOLATED)

The static drop in the final report is 1.90% on VDD and 1.78% on VSS, an
estimate, since the register files' power comes from a typical-only model.

Sign-off of the final database
------------------------------

The sign-off command ran on r19's final database in six parts, each with
``--only`` and its own output folder, side by side (``signoff run
signoff/wenchi_rtr.toml --only GROUP -j N --out build/signoff/r19-NAME``):
timing, layout, drc, lvs, power and ir, and the logic checks with gate-level
simulation. The function checks (lock, design, bench, coverage, mutants) ran
on the same RTL with the bench of c320732 in a run of their own. The run was
not whole, so it gives no verdict and no ``--record``, and ``runs/signoff.csv``
still holds the figures of r10f.

============ ======================================================= ======
check        result                                                  time
============ ======================================================= ======
size         109,983 cells with buffers and ties aside (limit        37 s
             150,000; 121,668 after synthesis)
structure    pass                                                    45 s
crossings    pass                                                    103 s
equiv        14,664 registers and 864 outputs proved equal to the    164 s
             synthesized netlist
gatesim      12 runs from three random starts and all ones, on the   405 s
             synthesized and the final netlist
rtl          14,718 registers and 864 outputs proved equal to the    1083 s
             RTL
placement    pass                                                    42 s
grid         pass                                                    87 s
macros       pass                                                    321 s
routing      no violation, no open net (1,360,589 um of wire)        1269 s
lvs          0 shorts, 0 of 134,133 nets open                        209 s
drc          338 markers of M6.W.2 in the 90 windows drawn           1657 s
power        133.1 mW at the typical corner on the workload run      819 s
ir           1.63% on VDD and 1.34% on VSS (at most 3%)              1083 s
corners      pass                                                    542 s
parasitics   pass                                                    540 s
slack        setup -83.6 ps at the slow corner in the functional     542 s
             mode; the other 41 items pass
electrical   311 slew misses at the slow corner (worst 434.7 ps      540 s
             against 320 ps)
clocks       port-register skew 23.8 ps (at most 64.9), clock slew   1616 s
             17.8 ps at the typical corner (at most 60)
constrained  pass                                                    1616 s
exceptions   pass                                                    1616 s
sdc          pass                                                    1618 s
============ ======================================================= ======

The routing, lvs and clocks checks pass and fail only on their pending rows,
which were then removed, as was the row for detailed routing. The earlier RTL
of 21a499e had left 94,390 routing violations, 6,520 shorts, a port-register
skew of 105.9 ps and clock slew of 100.75 ps (r10f). The register-file clock
buffers of run r12 are in this tree, and the clock slew miss is gone.

Hold passes in both modes at every corner. The worst is +3.6 ps at the fast
corner, from u_in[3].arrival_flit[120] to the register file's write data, and
the scan inputs, which missed by 98.9 ps on the earlier RTL, are no longer
the worst paths. Setup at the typical corner is +132 ps, and at the fast
corner +219 ps.

Power and drop are estimates, because the register files' power comes from
their typical-only model. Paths at the register files are estimates for the
same reason.

The project's own checks on the final database (``make -k clock-tree
clock-tree-bad cells cells-bad reservation reservation-bad abstract-check
abstract-check-bad scan-shift-final``):

- clock tree: 2 of the 24 register-file clock pins miss the 30 ps window at
  the slow corner, u_in[4].u_ram.u_high/wclk at +30.7 ps and rclk at
  +30.6 ps from the mean of the 14,659 registers, whose skew is 43.0 ps; the
  fast corner passes;
- cells: 133,701 logic cells, SLVT 13.3%, utilization 45.9% at the floorplan;
- M7 reservation: no signal wire or via in the 1,288 reserved M7 tracks, and
  134,131 nets with wires;
- abstract: the reserved tracks open and the other 2,571 M7 tracks obstructed;
- scan shift on the final netlist: 14,660 flops in 17 chains, 15,172 shift
  cycles;
- each bad case was caught.

The DRC markers
---------------

All 338 markers of M6.W.2 lie at the power grid's via stacks from the M5
straps to the M8 straps. The first stands at (63.98, 58.91) um, on the pair of
M5 straps at x = 63.98 and 64.18 um, and the others repeat every 5.4 um in y,
the pitch of the M8 straps, which start at 2.749 um above the core's edge.
The stack's M6 pad takes the height of the 1.6 um M8 strap, and the rule
allows 640 nm. The power grid is a floorplan input, so the fix, a stack whose
M6 pads keep within 640 nm, needs the flow to run again from the floorplan,
and was not made in this run.

Worst paths by mode and corner
------------------------------

The worst setup and hold path of each mode and corner, from the reports of
the sign-off timing check (build/signoff/r19-timing/timing/MODE/CORNER)::

   func  SS setup    -83.6 ps  u_route[5].choice_onehot[2][3] -> u_flow.g_view[9].g_tracked.granted_other
   func  SS hold     +16.6 ps  link2_tx_release_flow[3] (input) -> u_in[2].release_flow[3]
   func  TT setup   +132.0 ps  link1_tx_ready (input) -> u_out[1].flit[0][55]
   func  TT hold     +12.7 ps  link0_rx_flit[0] (input) -> u_in[0].arrival_flit[0]
   func  FF setup   +219.2 ps  link1_tx_ready (input) -> u_out[1].flit[0][55]
   func  FF hold      +3.6 ps  u_in[3].arrival_flit[120] -> u_in[3].u_ram.u_high (write data)
   shift SS setup  +4981.0 ps  host_tx_ready (input) -> u_out[4].flit[0][63]
   shift SS hold     +16.6 ps  link2_tx_release_flow[3] (input) -> u_in[2].release_flow[3]
   shift TT hold     +12.7 ps  link0_rx_flit[0] (input) -> u_in[0].arrival_flit[0]
   shift FF hold      +3.6 ps  u_in[3].arrival_flit[120] -> u_in[3].u_ram.u_high (write data)

The worst setup path at the slow corner, with the drivers that its detailed
route overloads::

   u_route[5].choice_onehot[2][3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   409.3 ps
     3   17.40  196.00   95.16  504.60 v _116608_/Y (INVx1_ASAP7_75t_R)
     1    1.25   27.07  109.25  626.73 v _116610_/Y (AO33x2_ASAP7_75t_R)
     2    8.97  107.17   95.86  722.80 v _116611_/Y (OR3x1_ASAP7_75t_R)
   u_flow.g_view[9].g_tracked.granted_other$_DFF_P_/D                 -83.6 ps slack

Repair on the routed database (trial r19c)
------------------------------------------

Setup at 770 MHz is missed on the routed database because the detailed
routes load drivers that were sized for their global routes, and the same
wires give the slew misses. The fix is a timing repair on the routed
database, run in the final stage before the fill cells
(``PRE_FILLCELL_TCL``), on the extraction of the routed wires. Trial r19c
runs it on a copy of r19's build folder, from r19's routed database, so that
only the final stage is redone.

The repair reads the OpenRCX extraction of the routed database, written by a
session of its own before the stage, once for each corner, and estimates from
placement the nets that it changes. At its start it reads what the flow's
final report and sign-off read: -83.6 ps, TNS -14,907.7 ps. It holds the
clock tree, keeps the register files in place, runs ``repair_design``, then
setup repair over every failing endpoint with a 5 ps margin and hold repair
with the flow's 10 ps, legalizes the cells that it added or resized with every
other cell locked, destroys the wires of every net that it touched, and
routes those nets again.

Two attempts stopped before the repair was done:

- The first held every register and register file as do-not-touch, as
  eco/round1.tcl does. ``repair_design`` then stopped on a net whose load was
  a held register (RSZ-3006, u_in[4].arrival_flit[29]/SI). Only the tree's
  buffers, inverters and gates are now held.
- The second ran the repair inside an incremental global route, as the flow's
  repair after global routing does. Setup repair went from -83.6 to -31.9 ps
  in 180 moves and then stopped with GRT-0703, because the incremental router
  in a new session holds routes from the stored guides, which do not reach
  the pins of the nets that an earlier move changed.

The third attempt repairs with no incremental route open, so the changed nets
are estimated from placement alone, and opens the incremental route only
after legalization, with each touched net marked for it by reconnecting one
of its pins::

   [INFO RSZ-0034] Found 77 slew violations.
   [INFO RSZ-0038] Inserted 57 buffers in 75 nets.
   [INFO RSZ-0094] Found 798 endpoints with setup violations.
       final |  1 | 309 | 63 | 0 | 0 | +0.0% | 5.007 | 0.0 | 0.0 | 0 | u_cong.room_bits\[0\]\[61\]$_SDFFE_PN1P_/D
   [INFO RSZ-0046] Found 409 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 97 hold buffers.
   route repair repaired:
   worst slack max 5.0
   worst slack min 10.0
   route repair: 526 cells added, 74 resized or moved, 229 threshold swaps, 1322 nets to route again

These figures use placement estimates on the changed nets, and the routed
result is judged by the final report and the sign-off run that follow.

The incremental global route of the 1,322 touched nets then passed, and the
detailed route of the repaired database ran its first iteration (3,272
violations at 90% after 22 minutes). It stopped the stage after 34 minutes
with DRT-1231 on u_out[2].valid[2]/SE, a pin without an access point. The
script's retry, which destroys that net's wires and routes again, never ran:
the Tcl error carries only the message ID, not the pin, so its pattern did not
match. eco/round1.tcl has the same retry and the same fault. No final database
of r19c exists. The stage was therefore taken out of the flow again, and its
scripts (flow/route_repair.tcl and flow/extract_route.tcl) are in the history
at commit 5cd55dd.

Not done in r19: a whole sign-off run with ``--record``, the hand-off views,
and the 800 MHz ECO rounds.
