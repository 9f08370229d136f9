r26: the present RTL rebuilt from synthesis and routed
=====================================================

The machine that held r24's build folder was replaced, and r24's databases
went with it, the snapshot of its detailed route after the fourth pass among
them. r26 rebuilt the RTL of commit 3c8db5d from synthesis with the committed
flow (the flow of c9262c3; later commits change only documents) at r24's
thread counts, and went on through the detailed route, the final stage and
the sign-off run.

Stages up to the global route
-----------------------------

Each stage ran with ``make`` in one chain, placement at 8 threads, the clock
tree at 4 and the global route at 12, as in r24. Every figure came out as in
r24, so the flow repeats across machines at a fixed thread count::

   stage                 r26 figure                          r26 time   r24 time
   synthesis             131,096 cells                       10 min
   floorplan                                                 5 min
   placement             -95.2 ps before timing repair       25 min
   clock tree            -24.2 ps, TNS -1.09 ns, hold +10.0  43 min     90 min
   global route          +8.99 ps setup (slow), +9.65 ps     97 min     174 min
                         hold (fast), no overflow

The repair after global routing again found 166 slew and 1 capacitance
violations (266 buffers on 153 nets) and 1,663 setup endpoints inside its
50 ps margin, and its setup repair logged 812 iterations and a last row of
2,675 resized cells (2,486 of them threshold swaps) at +12.2 ps, as in r24.
The machine ran about twice as fast as in r24's stages.

Detailed route
--------------

The route ran at 12 threads with jemalloc from the global-route database,
writing a snapshot after each pass::

   pass   violations   r26       r24 (third run)
   0      71,165       28 min    58 min
   1      16,446       39 min    81 min
   2      13,892       35 min    58 min
   3      934          22 min    47 min
   4      189          11 min    (stopped)
   5      57           8 min

Every count up to the fourth pass is r24's, so the router, too, repeats
across machines at a fixed thread count. Pass 0 took 5.4 core-hours against
8.0 to 11.0 in r24's runs. The peak was 45.6 GB, in pass 1. After pass 5 the
router started its first pass over the global-route guide tiles, and for
more than 20 minutes of it one thread worked, at 20% of the clips and 57
violations; the runs were stopped there, 2 hours 50 minutes into the stage,
with the snapshots of passes 0 to 5 in the build folder. ``make
route-resume`` goes on from the newest, whose route inputs are those of the
committed flow.

What was not done
-----------------

No detailed route of 3c8db5d has finished, so neither the final stage with
its threshold swaps nor any routed sign-off check has run on it.
