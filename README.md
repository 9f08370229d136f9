Wenchi-RTR
==========

Wenchi-RTR is the adaptive pass-through router of a memory-fabric expander. The block `wenchi_rtr` joins four inter-cube links and two local ports (host ingress and memory controller), each moving one 128-bit flit per cycle on four virtual channels with credit flow control. It routes adaptively on per-input destination tables, steers away from congested links using its own credit counts and its neighbours' averaged congestion states, and keeps each flow on one path while it has packets in flight on the adaptive channels. Its input buffers are 12 `fakeregfile_128x64` macros. It is implemented flat in ASAP7 with OpenROAD-flow-scripts, at 770 MHz for the base revision and 800 MHz for a timing ECO of the routed database.

![routed block](runs/wenchi_rtr_route.png)

The routed block of run r19 (RTL 43d2fb9): the register-file macros in blue, the link pairs two deep at the west and east edges and the host and memory pairs upright on the south edge, and the M7 tracks reserved for the crossing bus outlined in red. `runs/wenchi_rtr_place.png` is r19's placement.

**The block is not signed off.** The RTL of 43d2fb9 (frozen at f4086df, changed once for a failing test) was taken from an empty folder through every stage to GDS in run r19, and the sign-off command ran on its final database in six parts. Detailed routing converged to no violation in 13 iterations (2 hours 46 minutes at 12 threads, 43.4 GB at its peak). Sign-off's routing, LVS, clocks, hold, equivalence to the RTL, gate-level simulation, IR drop, power, crossings, size and the constraint checks pass. Three checks miss:

- setup at the slow corner in the functional mode: -83.6 ps, 728 of 30,464 endpoints (global routing had read +0.6 ps);
- slew: 311 pins over 320 ps at the slow corner, on drivers that the detailed routes load more than the global routes did;
- DRC: 338 markers of M6.W.2 on the power grid's M5 to M8 via stacks, whose M6 pads are 1.6 um tall.

The first two need a repair on the routed database. Its trial on r19's routed database (r19c, scripts at commit 5cd55dd) took setup to +5.0 ps and hold to +10.0 ps with placement estimates on the 1,322 nets it changed. Its detailed route then stopped on DRT-1231, because the retry for a pin without an access point never matched the error. The stage is not in the flow, and no routed figure of it exists. For the third, the power grid's stacks now take at most four rows of cuts, which keeps their M6 pads at 0.396 um in a floorplan built with it (trial r20); the flow has not yet run from that floorplan to a final database. The project's clock-tree check misses by 0.7 ps on two register-file clock pins. The whole record is `runs/r19_routed_base.rst`.

The earlier RTL of 21a499e could not be closed at 203,233 cells: the size check failed it at 184,580 against 150,000, and detailed routing needed up to two hours an iteration (runs r10d, r10f, r12). The flow-ordering table was therefore changed (the plan, chapter "Flow-ordering table and releases", design review DR-24 to DR-29), and the RTL frozen again at f4086df. The table gives each target of the specification against what has been measured, with the run and commit behind each figure. Run records are in `runs/` (r01 to r19), the bench's results in `doc/verification.rst` and the design review in `doc/design_review.rst`.

What is closed: the interface and plan, the protocol models (18 runs of `make model`, commit 2ed20cd) and the reference model (92 tests, commit a84fbbb), all 12 bench runs with the throughput and latency targets (0.711, single-flit 0.649, 5 cycles), coverage (lines 99.81%, branches 98.84%) and the mutant check (27 of 30, 20 of 20 in control logic) on the RTL of 43d2fb9 with the bench of c320732, the four-state check and the reference model's tests (in the dry run of `.ci/run` on 0c2b286), the constraints of both modes, the floorplan with its checks, and on r19's final database the sign-off checks named above, the M7 reservation, the abstract, the cell mix and the scan chains.

The 800 MHz revision and the hand-off are scripted: `signoff/wenchi_rtr_eco.toml` with its own 1.25 ns constraints (`constraints/func_eco.sdc`) and a `[frozen]` table, the ECO rounds in `eco/` run by `make eco` on a copy of the base's final database, `tests/eco_changes.py` for the 3% change limit and the SLVT share with its bad cases, and `make handoff` and `make handoff-eco` for GDS, LEF abstract, Liberty at three corners, netlist, SPEF and SDC. They have not run on this design. The repair on the routed base met two faults that round 1 shares (RSZ-3006 on a held register, GRT-0703 after a first repair), so round 1 needs the same changes before it runs.

What is open:

- Setup at 770 MHz and slew on the routed database: the repair stage of trial r19c with its DRT-1231 retry fixed, back in the flow, then a whole sign-off run.
- DRC: the power grid's M6 pads (M6.W.2), changed in the floorplan settings and not yet built to a final database and checked by the deck.
- Two register-file clock pins 0.7 ps outside the 30 ps window (`tests/clock_tree.sh`).
- Size: 109,983 cells against the planned 100,000 (passes the check's 150,000), and the flow-ordering table above its budget of 25,000 generic cells (the plan, "Cells by unit").
- The 800 MHz ECO rounds, their figures and the hand-off views, and the release.
- CI time: 25 minutes in a dry run of `.ci/run` with an empty HOME on commit 0c2b286 (26 on 5cd55dd), against the aim of 20.
- A whole sign-off run: r19 was checked in six parts with `--only`, so there is no verdict of one run and `runs/signoff.csv` still holds r10f's figures.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 770 MHz | slack at least 0 | -83.6 ps on the final database (728 of 30,464 endpoints, 15.39 ns missed in all), sign-off slack check; +0.6 ps at global route with its parasitics; +132 ps at TT and +219 ps at FF; an estimate where a path meets a register file | r19, 43d2fb9 (flow f5a5182) |
| setup at SS, 800 MHz (ECO revision) | slack at least 0 | not measured: the ECO rounds have not run on the routed base | none yet |
| hold at SS and FF, both revisions | slack at least 0 | base: +16.6 ps at SS, +3.6 ps at FF, +12.7 ps at TT, in both modes (sign-off slack check); 800 MHz: not measured | r19, 43d2fb9 (flow f5a5182) |
| setup uncertainty, hold uncertainty | 39 ps, 8 ps | as constrained in `constraints/func.sdc` and `constraints/func_eco.sdc`; the sign-off sdc check passes (21 of 21 items) | early sign-off, r13a, 646fb82 |
| link port budgets | 45% of the period (584 ps; 562 ps at 800 MHz) | constrained as specified (sign-off sdc check passes at both periods) | early sign-off, r13a, 646fb82; the ECO configuration on r14's placement |
| local port budgets | 40% of the period (520 ps; 500 ps at 800 MHz) | constrained as specified (sign-off sdc check passes at both periods) | early sign-off, r13a, 646fb82; the ECO configuration on r14's placement |
| starting utilization | 46% | 46% by the floorplan generator (core 242.7 by 173.3 um), frozen in flow/floorplan.mk | r18, f4086df; r19, 43d2fb9; r20 |
| SLVT share | at most 35% of cells | 13.3% on the final database (`make cells`) | r19, 43d2fb9 |
| global route overflow | none | none after 30 congestion iterations in 28 minutes at a layer adjustment of 0.22, before the repair after global routing; detailed routing ended with no violation | r19, 43d2fb9 (flow f5a5182) |
| static IR drop | at most 3% per rail, 3 mW per macro | 1.63% on VDD and 1.34% on VSS at 133.1 mW on the workload run (sign-off ir and power checks; estimates, since the register files' model is typical only) | r19, 43d2fb9 |
| pass-through latency, link to link | at most 8 cycles | 5 cycles | bench `+test=latency`, RTL 43d2fb9 |
| uniform random throughput | at least 0.70 flits per port per cycle | 0.711 (single-flit packets alone: 0.649) | bench `+test=workload`, RTL 43d2fb9 |
| placed cells | about 50,000 (estimate) | 133,701 cells on the final database with fill, decap and taps aside (121,668 after synthesis; 109,983 counted by the sign-off size check), at `DEST_ENTRIES` = 32 | r19, 43d2fb9 |
| ECO changes | at most 3% of instances | not measured: the ECO rounds have not run on the routed base | none yet |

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
| `make test` | the landing checks: sign-off's function checks on the RTL (lock, design, bench, coverage and mutants), the reference model's tests, the four-state check, and the flow through global placement with the floorplan check, its bad case and the early sign-off, 25 minutes in a dry run on commit 0c2b286 (CI runs this through `.ci/run`) |
| `make signoff` | the level from the RTL to GDS and its abstract, the whole sign-off run in both modes at every corner with `--record`, which writes the figures of `runs/signoff.csv` (generated, last by run r10f), the project's own checks on the final database (clock tree, cell mix, M7 reservation, abstract, scan shift) and the hand-off views, then the 800 MHz revision (`make signoff-eco`). Detailed routing runs to convergence at 12 threads; in r19 it took 2 hours 46 minutes and 43.4 GB at its peak |
| `make signoff-eco` | the ECO rounds on the routed base (`make eco`), the sign-off run of `signoff/wenchi_rtr_eco.toml`, the change count with its bad cases (`make eco-count eco-count-bad`) and the ECO's hand-off views |
| `make handoff` | GDS, LEF abstract (checked), Liberty of each mode at slow, typical and fast, netlist, SPEF and SDC of a revision's final database, into `build/handoff/base/` (`make handoff-eco` for the 800 MHz revision) |
| `make flow-checks` | the floorplan check, its bad case and the early sign-off on the placed database |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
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
