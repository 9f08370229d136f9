Wenchi-RTR
==========

Wenchi-RTR is the adaptive pass-through router of a memory-fabric expander. The block `wenchi_rtr` joins four inter-cube links and two local ports (host ingress and memory controller), each moving one 128-bit flit per cycle on four virtual channels with credit flow control. It routes adaptively on per-input destination tables, steers away from congested links using its own credit counts and its neighbours' averaged congestion states, and keeps each flow on one path while it has packets in flight on the adaptive channels. Its input buffers are 12 `fakeregfile_128x64` macros. It is implemented flat in ASAP7 with OpenROAD-flow-scripts, at 770 MHz for the base revision and 800 MHz for a timing ECO of the routed database.

![routed block](runs/wenchi_rtr_route.png)

The routed block of run r19 (RTL 43d2fb9, the RTL before the present one): the register-file macros in blue, the link pairs two deep at the west and east edges and the host and memory pairs upright on the south edge, and the M7 tracks reserved for the crossing bus outlined in red. `runs/wenchi_rtr_place.png` is r19's placement.

**The block is not signed off, and the present RTL has no finished detailed route.** The RTL of commit 6383110 mends two faults of 43d2fb9 that the bench shows at the ports: a head could be passed over for ever for its input's error-release register or for an output VC that other VCs of its input kept winning, and a waiting head kept a stale view of its flow's pin and count while its input took a flit in every cycle (design review DR-30 to DR-33, DR-23). Four tests cover the faults. They fail on 43d2fb9 and pass on 6383110. The mend lengthened the grant's path: 6383110 placed at -246.1 ps before any timing repair (run r23), against -53.0 ps for 43d2fb9, and its clock tree's repair ended at -106.2 ps. The present RTL (commit 3c8db5d, whose RTL files 0995a0e restores after a reverted change) computes the same function in a shorter form: the route units and input ports work out each register's next value with and without the grant, and the grant selects between them. Each of the two modules was proved equivalent to the one before. The present RTL places at -95.2 ps (TNS -10.6 ns) before any timing repair and reads -24.2 ps (TNS -1.09 ns) with no hold violation after the clock tree and its repair (run r24, an estimate where a path meets a register file), and all 12 bench runs, coverage and the mutant check pass on it (doc/verification.rst). Its global route has no overflow, and after the repair that follows it the block reads +9.0 ps of setup at the slow corner and +9.7 ps of hold at the fast corner with no slew violation, on global-route parasitics (r24 with the flow of 8fada00, the flow's report at the end of the stage; `make grt-report` gives the same setup and +21.3 ps of hold at the slow corner). r24's databases were lost with the machine that held them. Run r26 rebuilt the present RTL from synthesis with the committed flow at r24's thread counts and read the same figures at placement, clock tree and global route. Its detailed route (RTL 3c8db5d, flow c9262c3, 12 threads) ended its first six passes at 71,165, 16,446, 13,892, 934, 189 and 57 violations in 2 hours 23 minutes and was stopped in its seventh. The flow keeps a snapshot of the database after each pass, and `make route-resume` goes on from the sixth. The present RTL has no routed database or sign-off figure yet. The records are `runs/r21_mended_allocation.rst`, `runs/r24_grant_as_last_select.rst` and `runs/r26_rebuild_and_route.rst`.

The last finished layout is run r19's, of the RTL of 43d2fb9, which carries both faults. Run r19 took that RTL from an empty folder to GDS, and the sign-off command ran on its final database in six parts with `--only`. Routing, LVS, clocks, hold, equivalence, gate-level simulation, IR drop, power, crossings, size and the constraint checks passed, and three checks missed: setup at the slow corner (-83.6 ps, 728 of 30,464 endpoints), slew (311 pins over 320 ps at the slow corner) and DRC (338 markers of M6.W.2 on the power grid's M5 to M8 via stacks). The flow now carries a fix for each, and none has run to a final database: the repair after global routing keeps margins for the detailed routes (setup 50 ps, slew 30%, capacitance 20%), the final stage swaps threshold flavours on the routed wires before the fill cells (`flow/route_repair.tcl` with `flow/swap_repair.tcl`), which moves no cell and routes no net again, and the power grid's via stacks take at most four rows of cuts (0.396 um M6 pads in trial r20's floorplan). The record is `runs/r19_routed_base.rst`.

The earlier RTL of 21a499e could not be closed at 203,233 cells: the size check failed it at 184,580 against 150,000, and detailed routing needed up to two hours an iteration (runs r10d, r10f, r12). The flow-ordering table was therefore changed (the plan, chapter "Flow-ordering table and releases", design review DR-24 to DR-29). The table below gives each target of the specification against what has been measured, with the run and commit behind each figure. Run records are in `runs/` (r01 to r26), the bench's results in `doc/verification.rst` and the design review in `doc/design_review.rst`.

What is closed: the interface and plan, the protocol models (18 runs of `make model`, commit 2ed20cd), the reference model (92 tests, in the dry run of `.ci/run` on 80e9cd0), all 12 bench runs with the throughput and latency targets (0.708, single-flit 0.647, 5 cycles), coverage (lines 99.5%, branches 98.3%) and the mutant check (28 of 30, 20 of 20 in control logic) on the RTL of 3c8db5d with the bench of faaa7ba (sign-off function checks at `-j 3`; on 6383110 also in the dry run of `.ci/run` on 80e9cd0), the four-state check and its bad case (same dry run), and the constraints of both modes. That dry run, with an empty HOME, also passed the flow through global placement with the floorplan check (48.3% of the core in the new outline), its bad case and the early sign-off (placement 2 of 2, exceptions 3 of 3, constrained 19 of 19, sdc 21 of 21 items).

The 800 MHz revision and the hand-off are scripted: `signoff/wenchi_rtr_eco.toml` with its own 1.25 ns constraints (`constraints/func_eco.sdc`) and a `[frozen]` table, the ECO round in `eco/round1.tcl` run by `make eco` on a copy of the base's final database, `tests/eco_changes.py` for the 3% change limit and the SLVT share with its bad cases, and `make handoff` and `make handoff-eco` for GDS, LEF abstract, Liberty at three corners, netlist, SPEF and SDC. Round 1 swaps threshold flavours within the SLVT cap on new extractions, so that no cell moves and no wire is routed again. None of this has run on this design, and its passes ran only on a routed copy of the platform's gcd block.

What is open:

- A routed database of the present RTL, with setup at 770 MHz, slew and the power grid's DRC on it, then a whole sign-off run with `--record` (`runs/signoff.csv` still holds r10f's figures).
- Detailed routing time: r26 (RTL 3c8db5d, flow c9262c3) took 2 hours 23 minutes for its first six passes at 12 threads, where r24's third run had taken 4 hours 4 minutes for the first four on a slower machine, with the same counts. After the sixth pass one thread worked alone for more than 20 minutes in the router's first pass over the guide tiles, at 57 violations, and the run was stopped there. The route goes on from r26's snapshot after the sixth pass (`make route-resume`), which has not yet run on this design.
- Setup of the present RTL on routed wires: +9.0 ps on global-route parasitics after the repair after global routing (r24), short of the 50 ps margin that the repair keeps for the detailed routes; r19 lost 84 ps between its global and its detailed routes.
- Two register-file clock pins 0.7 ps outside the 30 ps window (`tests/clock_tree.sh`, r19).
- Size: 118,553 cells against the planned 100,000 (passes the check's 150,000), and the flow-ordering table above its budget of 25,000 generic cells (the plan, "Cells by unit").
- The 800 MHz ECO round, its figures, the hand-off views and the release.
- The pending rows for slew use the item form `slew/MODE/CORNER`, which the command's help does not name for the electrical check; if the form is wrong they match nothing, and the run fails rather than waiving the items.
- The figure of the chapter Interface for a time-out at an empty VC queue (`PIN_WAIT` + 6 cycles) was read from the RTL of 43d2fb9 and no test measures it.
- CI time: CI passed in 68 minutes (4,073 s) on 2754bd2, in 71 minutes (4,289 s) on 45f7bb3, in 60 minutes (3,573 s) on 2a5881b and in 65 minutes on 860f203, and the dry run of `.ci/run` on 80e9cd0 passed in 78 minutes while a placement ran beside it for its first half, against the aim of 20 for the whole (25 minutes on 0c2b286 before the RTL grew). Its test command (`make -j 3 test JOBS=4 FLOW_THREADS=8`) in a clean worktree of 2754bd2 with an empty HOME passed in 36 minutes (2,164 s) while a clock-tree stage ran beside it: the function checks ended after 10 minutes (mutants 615 s), and the flow path set the whole, with synthesis 10 minutes, floorplan 5, global placement 16 and the early sign-off 3.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 770 MHz | slack at least 0 | present RTL: no detailed route yet; +9.0 ps (TNS 0) on global-route parasitics after the repair after global routing; -24.2 ps (TNS -1.09 ns) after the clock tree and its repair, and -95.2 ps at placement before any timing repair, with placement parasitics. RTL 43d2fb9: -83.6 ps on the final database (728 of 30,464 endpoints, 15.39 ns missed in all), sign-off slack check; +0.6 ps at global route with its parasitics; an estimate where a path meets a register file | r24, 3c8db5d (flow 8fada00 from the clock tree on); r19, 43d2fb9 (flow f5a5182) |
| setup at SS, 800 MHz (ECO revision) | slack at least 0 | not measured: the ECO round has not run on this design | none yet |
| hold at SS and FF, both revisions | slack at least 0 | present RTL: no detailed route yet; +21.3 ps at SS and +9.7 ps at FF in the functional mode on global-route parasitics after the repair after global routing (`make grt-report`), an estimate at a register file's pins. RTL 43d2fb9: +16.6 ps at SS, +3.6 ps at FF, +12.7 ps at TT, in both modes (sign-off slack check); 800 MHz: not measured | r24, 3c8db5d (flow 8fada00 from the clock tree on); r19, 43d2fb9 (flow f5a5182) |
| setup uncertainty, hold uncertainty | 39 ps, 8 ps | as constrained in `constraints/func.sdc` and `constraints/func_eco.sdc`; the sign-off sdc check passes (21 of 21 items) | early sign-off in the dry run of `.ci/run` on 80e9cd0 (RTL 6383110); earlier r13a, 646fb82 |
| link port budgets | 45% of the period (584 ps; 562 ps at 800 MHz) | constrained as specified (sign-off sdc check passes at both periods) | early sign-off in the dry run of `.ci/run` on 80e9cd0 at 770 MHz; the ECO configuration on r14's placement (646fb82's constraints) |
| local port budgets | 40% of the period (520 ps; 500 ps at 800 MHz) | constrained as specified (sign-off sdc check passes at both periods) | early sign-off in the dry run of `.ci/run` on 80e9cd0 at 770 MHz; the ECO configuration on r14's placement (646fb82's constraints) |
| starting utilization | 46% | 46% by the floorplan generator (core 249.5 by 178.2 um), frozen in flow/floorplan.mk; the present netlist fills 47.7% of the core at global placement (`tests/check_floorplan.py`) | r24, 3c8db5d |
| SLVT share | at most 35% of cells | RTL 43d2fb9: 13.3% on the final database (`make cells`); present RTL: 12.4% of 137,412 cells at placement before timing repair (`make place-report`'s script), not routed | r19, 43d2fb9; r24, 3c8db5d |
| global route overflow | none | present RTL: none after the first global route (14 minutes, with up to 30 congestion iterations at a layer adjustment of 0.22) and none after the repair's incremental routes; no finished detailed route yet. RTL 43d2fb9: none after 30 congestion iterations in 28 minutes at a layer adjustment of 0.22, before the repair after global routing; detailed routing ended with no violation | r24, 3c8db5d (flow 8fada00 from the clock tree on); r19, 43d2fb9 (flow f5a5182) |
| static IR drop | at most 3% per rail, 3 mW per macro | RTL 43d2fb9: 1.63% on VDD and 1.34% on VSS at 133.1 mW on the workload run (sign-off ir and power checks; estimates, since the register files' model is typical only) | r19, 43d2fb9 |
| pass-through latency, link to link | at most 8 cycles | 5 cycles | bench `+test=latency`, RTL 3c8db5d and 6383110 |
| uniform random throughput | at least 0.70 flits per port per cycle | 0.708 (single-flit packets alone: 0.647) | bench `+test=workload`, RTL 3c8db5d and 6383110 |
| placed cells | about 50,000 (estimate) | 131,096 after synthesis and 118,553 counted by the sign-off size check, at `DEST_ENTRIES` = 32; not yet placed to a final database. RTL 43d2fb9: 133,701 on the final database with fill, decap and taps aside | r24, 3c8db5d; r19, 43d2fb9 |
| ECO changes | at most 3% of instances | not measured: the ECO round has not run on this design | none yet |

Open items are listed in `signoff/pending`, each with its figure and the run behind it.

Tools
-----

The project needs these installed tools, used where they lie:

- `signoff`, the sign-off command, configured in `signoff/wenchi_rtr.toml`. Only its verdict SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, OpenROAD and Yosys with `read_slang`.
- Verilator and Icarus Verilog for the testbench and the four-state check.
- Python 3 with pytest (Debian's `python3-pytest`) for the reference model's tests.
- rumur (Debian's `rumur`) for `make model`, which runs outside CI.

Use
---

| command | what it does |
|---|---|
| `make test` | the landing checks: sign-off's function checks on the RTL (lock, design, bench, coverage and mutants), the reference model's tests, the four-state check, and the flow through global placement with the floorplan check, its bad case and the early sign-off, 78 minutes in a dry run on commit 80e9cd0 with a placement running beside it (CI runs this through `.ci/run`) |
| `make signoff` | the level from the RTL to GDS and its abstract, the whole sign-off run in both modes at every corner with `--record`, which writes the figures of `runs/signoff.csv` (generated, last by run r10f), the project's own checks on the final database (clock tree, cell mix, M7 reservation, abstract, scan shift) and the hand-off views, then the 800 MHz revision (`make signoff-eco`). Detailed routing runs to convergence at 12 threads; in r19 it took 2 hours 46 minutes and 43.4 GB at its peak, and on the present RTL its first six passes took 2 hours 23 minutes and 45.6 GB (r26, unfinished). The router writes a snapshot after each pass |
| `make signoff-eco` | the ECO rounds on the routed base (`make eco`), the sign-off run of `signoff/wenchi_rtr_eco.toml`, the change count with its bad cases (`make eco-count eco-count-bad`) and the ECO's hand-off views |
| `make handoff` | GDS, LEF abstract (checked), Liberty of each mode at slow, typical and fast, netlist, SPEF and SDC of a revision's final database, into `build/handoff/base/` (`make handoff-eco` for the 800 MHz revision) |
| `make route-resume` | goes on with a detailed route that was stopped, from its newest snapshot (`ROUTE_RESUME=FILE` names another), and writes the routed database as the whole stage would; it refuses snapshots of other route inputs |
| `make flow-checks` | the floorplan check, its bad case and the early sign-off on the placed database |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make place-report` | placed timing at both corners, the worst paths and the failing paths by unit. It builds the placement first when it is missing, so it must not run beside a flow in the same build folder |
| `make grt-report` | functional timing of the globally routed database at the slow and fast corners, from `constraints/func.sdc` with global-route parasitics |
| `make model` | the two Murphi models of the flow-ordering and release protocol |
| `make unit-cells` | the cells of each unit from one hierarchical synthesis with the flow's settings |
| `signoff run signoff/wenchi_rtr.toml --only lock,design,bench --out build/signoff/bench` | the testbench on the RTL |

Every flow stage is redone when the content of its inputs changes. `build/` holds everything that is built and is never committed.

Layout
------

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, and the project's model of the register-file macro in `rtl/macros/` |
| `tb/` | the self-checking testbench, the four-state bench and the scan shift bench |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | SDC for the functional and scan shift modes, and the flow's entry file |
| `flow/` | the ORFS configuration by stage, the floorplan generator, the power grid and the Tcl hooks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `tests/` | the project's own checks and their cases |
| `doc/` | the plan, the interface, integration notes, verification and the design review |
| `runs/` | the table of flow runs, a record of each run that decided something, and the layout picture |
