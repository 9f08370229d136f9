r10: first routed pass of the frozen RTL
=======================================

``make signoff`` on the RTL text of the freeze (21a499e), which commit 5401d53
restored by taking back the switch-side copy of r09, flow variant base, 8
threads, ``JOBS=6``. Three attempts make up this run:

- r10a and r10b ran in the project's build, where synthesis, the floorplan,
  placement, the clock tree and global routing were reused by their content
  hashes from r08 (205,126 placed cells, global route without overflow, 2.50 m
  of wire). The machine had 47 GB of memory and the 48 GB swap file of r08.
- r10c ran on a replaced machine of the same kind (15 cores, 47 GB, with a new
  48 GB swap file), from a clean clone of commit 944d5bd into an empty build,
  so that every stage from synthesis on was rebuilt from committed files.

Why the switch-side copy was taken back
---------------------------------------

r09 was meant to shorten the worst path of r07 and r08, from link 0's
``allocated[3]`` to a register file's read address. After the clock tree it
missed by 36.3 ps against 7.5 ps for the frozen RTL, and its global route
converged more slowly (1,340, 675 and 307 overflowing edges after 5, 10 and 15
extra iterations, against 774, 347 and 79 for r08). Its global route had not
finished, while r08's had. Restoring the frozen text let this run start at
detailed routing. The bench passes on the restored RTL (see the verification
chapter).

Detailed route at 64 iterations (r10a)
--------------------------------------

The first attempt kept the flow's 64 iterations. Pin access took 7 minutes.
The first iteration took 80 minutes and left 119,697 violations, most of them
on M2::

   [INFO DRT-0199]   Number of violations = 119697.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      1      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0      0   1035      0    511      0    165      0     24      0
   EOL                  0      0   8586      0   1984      0    939      0     68      0      7      0      1
   Metal Spacing      331      0   3311      0   5806      0   1654      0    165      0    405      0      8
   Recheck             37      0  12152      0   7696      0   2604      0    689      0    232      0     52
   Short                0      2  12237    485   2700     50   2210     50    475     35    395     25     28
   eolKeepOut           0      0  41268      0   6436      0   4459      0    348      0     27      0      4
   [INFO DRT-0267] cpu time = 08:55:32, elapsed time = 01:20:27, memory = 44788.63 (MB), peak = 47144.41 (MB)

In the second iteration the router held about 54 GB, 26 GB of it in swap. The
machine then paged at about 90 MB/s each way, the cores stood 89% idle, and
the iteration reached 20% after 20 minutes, so about 100 minutes an
iteration::

   procs -----------memory---------- ---swap-- -----io----
    r  b   swpd   free   buff  cache   si   so    bi    bo
    2  0 28127836 327944    452  39160 96420 77175 96678 77222

At that rate the 64-iteration route could not end within a working day, and a
stopped router leaves no database. It was stopped in its second iteration.

Detailed route at two iterations with jemalloc (r10b)
-----------------------------------------------------

Commit 955a98c set ``DETAILED_ROUTE_END_ITERATION = 1``, meant as one
iteration, and ran the router with jemalloc in place of glibc's allocator.
The router counts the last iteration from 0, so 1 runs two iterations; the
flow of a small block with 0 ran the first alone. jemalloc did not lower the
peak (20.2 and 37.5 GB at 10% and 20% of the first iteration, against 21.4 and
39.5 GB with glibc), but it returned memory between batches, where the
resident size fell to 4 to 6 GB, and the machine swapped much less. The first
iteration took 76 minutes, peaked at 47.8 GB and left the same 119,697
violations as r10a, so the allocator does not change the result. The second
iteration brought the count down as it went::

   Completing 30% with 93909 violations.
   Completing 50% with 72495 violations.

The machine stopped at about 60% of the second iteration, after about 59
minutes of it, and with it the run, before any routed database was written.

Rebuild from a clean checkout (r10c)
------------------------------------

The machine was replaced before the route could be run again, and its build
cache went with it. r10c therefore rebuilt the level from a clean clone of
commit 944d5bd into an empty build, with the testbench of commit 7c171d5
pulled in before any stage that reads it. The flow's inputs are those of r08,
and every figure that both runs give is the same::

   ======================================  ==============  ==============
   figure                                  r08             r10c
   ======================================  ==============  ==============
   cells after synthesis                   203,233         203,233
   placed cells (taps and fill aside)      205,126         205,126
   SLVT share after placement              15.8%           15.8%
   setup WNS at placement, slow corner     -99.8 ps        -99.8 ps
   TNS at placement                        -9,418 ps       -9,417.7 ps
   hold WNS at placement, ideal clocks     -11.1 ps        -11.1 ps
   ======================================  ==============  ==============

The sign-off size check, run alone on this synthesis, counts 184,580 cells with
buffers and ties aside, against at most 150,000::

   FAIL  size         1 of 2 items passed, 95 s
           fail cells: 1.8458e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   figures: synth_cells=2.0322e+05

The landing checks' part on the placed database (``make flow-checks`` on a
copy of r10c's global placement) passed the floorplan check, rejected its bad
case, and passed the early sign-off run (placement, exceptions, constrained,
sdc).

This machine is slower than the one of r04 to r08. Synthesis took 47 minutes
(ABC 38) against 33 (ABC 32) in r04, the floorplan 12 minutes and placement 88
(global placement 56)::

   1_2_yosys            47:00
   2_1_floorplan         9:55
   3_3_place_gp         55:51
   3_4_place_resized    14:51
   3_5_place_dp         11:48
   4_1_cts            1:20:07

The clock tree step took 80 minutes, 44 of them in timing repair, against 31
and 26 in r08, and its repair ended at the same figures::

   [INFO RSZ-0094] Found 877 endpoints with setup violations.
       final |       4 |     292 |        9 |      0 |     4 |    +0.0% |  -56.525 |      -56.5 |     -247.8 |      9 | link0_tx_valid
       final |       0 |    6538 |            0 |    +1.6% |  10.000 |   0.000 | u_route[1].g_entry[8].valid_bit$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 6538 hold buffers.
   Took 2612 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -repair_tns 10 -verbose

The 24 register-file clock pins were hung on the leaf nets of the nearest flops
that the register tree reaches, 1.6 to 27.0 um away.

Global route of r10c took 100 minutes (pin access 918 s, against 549 in r08),
and gave the figures of r08: 774, 347 and 79 overflowing edges after 5, 10 and
15 extra iterations, none after 30, and the same usage::

   M2             1582202        896929           56.69%             0 /  0 /  0
   Total          8760691       3540770           40.42%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2504353 um
   [INFO GRT-0014] Routed nets: 215775
   [INFO ANT-0002] Found 0 net violations.

Timing with global-route parasitics
-----------------------------------

``make grt-report`` times the globally routed database from
``constraints/func.sdc``, one corner a session, with the wires of the global
routes (``flow/report_grt.tcl``). It shows that the estimate after the tree
(-7.5 ps with placement parasitics, r08) was far too kind::

   report_grt slow:
   worst slack max -843.4
   tns max -874439.0
   worst slack min -79.2
   report_grt fast:
   worst slack max -146.6
   tns max -4453.5
   worst slack min -88.4

The flow's own report of the stage, from its constraints, agrees (setup
-843.4 ps, TNS -878,606 ps, hold -88.4 ps) and adds 1,893 nets over the
slew limit and 2 over the capacitance limit. The worst path runs from input
0's ``refill[1]`` to input 1's ``remaining[0][3]``, the read side of the
register files that r07 to r09 worked on, and 886 ps of it lie in two stages
whose delay is mostly the wire from the buffer before them::

     5   60.7   32.1   40.0  609.1 v place49958/Y (BUFx5_ASAP7_75t_L)
     6    4.9   69.1  466.1 1075.2 v _201782_/Y (AND5x1_ASAP7_75t_R)
     6   83.8   79.6   35.5 1526.0 ^ place41587/Y (BUFx6f_ASAP7_75t_L)
     4   11.1   63.5  419.8 1945.8 ^ place41586/Y (BUFx5_ASAP7_75t_L)
                            -843.4   slack (VIOLATED)

The cause is not yet traced. The placement estimate takes each net at the
average resistance of the signal layers (32 ohm/um), while M2 and M3 carry 46
and 36 ohm/um, so a net that is routed long on the lower layers, or detoured
around the congestion that took 30 extra iterations to clear, is slower than
estimated. Which of the two applies to these nets was not read from the
routes. The slew misses point the same way. The flow's repair after global routing is off
(``SKIP_INCREMENTAL_REPAIR``), because in r04 it ran for over three hours
without converging, so nothing buffered these wires once they were routed.
The hold misses at both corners are not yet traced. The figures rest on the
register file's typical-only model where a path meets it, so they are
estimates there.

Not run
-------

r10c's detailed route had started when the pass was stopped, so no routed
database exists from this pass. The final stage, the GDS, the
abstract, IR drop, extraction, the routed clock-tree figures, the whole
sign-off run and the project's checks on a final database have not run. The
whole rebuild from an empty build to global routing took 5 hours 30 minutes
on this machine, so ``make signoff`` from an empty build takes well over eight
hours here. The flow resumes by its content hashes from the last
stage that was kept.
