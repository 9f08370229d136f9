Wenchi-RTR
==========

Wenchi-RTR is the adaptive pass-through router of a memory-fabric expander. The block `wenchi_rtr` joins four inter-cube links and two local ports (host ingress and memory controller), each moving one 128-bit flit per cycle on four virtual channels with credit flow control. It routes adaptively on per-input destination tables, steers away from congested links using its own credit counts and its neighbours' averaged congestion states, and keeps each flow on one path while it has packets in flight. Its input buffers are 12 `fakeregfile_128x64` macros. It is implemented flat in ASAP7 with OpenROAD-flow-scripts, at 770 MHz for the base revision and 800 MHz for a timing ECO of the routed database.

![placed block](runs/wenchi_rtr_place.png)

The placed block of run r06: the register-file macros in blue, the link pairs two deep at the west and east edges and the host and memory pairs upright on the south edge, the soft blockages of their channels hatched, and the M7 tracks reserved for the crossing bus in red.

**The block is not signed off.** The full-size block of run r06 has been taken through placement, the clock tree with timing repair and global routing without overflow. Its detailed routing was stopped by the machine's memory limit (47 GB) a fifth of the way into the first pass, so no GDS, abstract or whole sign-off run exists yet. At 213,000 placed cells, four times the specification's estimate, the flat block does not route on this machine (design review DR-16). The RTL is frozen at commit 21a499e (see the plan's chapter RTL freeze), whose placement (r07) is the latest timing figure. The table gives each target of the specification against what has been measured, with the run and commit behind each figure. Run records are in `runs/` (r01 to r07), the bench's results in `doc/verification.rst` and the design review in `doc/design_review.rst`.

What is closed: the interface and plan, the protocol and reference models, the RTL of every unit, all 12 bench runs with the throughput and latency targets, coverage and the mutant check, the four-state check, the constraints of both modes, scan insertion with 17 stitched chains, the floorplan with its checks, the clock tree stage with the register-file clock pins on the register tree, and global routing.

What is open:

- Timing at 770 MHz. At placement, the frozen RTL gives -99.8 ps (r07) against the aim of about -65 ps, with one queue-state register of link 0 placed between its macro, the switch requests and the credit state. The RTL before it (c1cc4e3) gave -248.2 ps at placement in r06, and after the clock tree and repair -41.2 ps on `clk`, -72.0 ps on the `rst_n` maximum delay (a fault of those constraints, corrected with the frozen RTL) and -34.2 ps of hold on scan inputs behind clock gates, timed from the committed constraints. No timing from routed parasitics exists yet.
- Detailed routing, the GDS, the LEF abstract with its M7 check, static IR drop, the routed clock-tree figures and a whole sign-off run. `make signoff` ran from a clean checkout through global routing in r06, and detailed routing ran out of memory at 8 threads, and at 4 threads was on the same course when it was stopped (runs/r06_first_full_pass.rst).
- Size: 203,233 cells after synthesis of the frozen RTL (r07), against 1.5 times the specification's planned 100,000 (design review DR-16). The cell count has to come down before the block can be routed, and the flow-ordering table, about 117,000 generic cells, needs a smaller organization of the same function.
- Design review SR-6 (a move that needs a third run waits for a downstream release) and DR-22 (the pipeline model does not yet carry the allocator's one-head-per-flow rule).
- CI takes 78 to 86 minutes, against the aim of 20, because synthesis and global placement of the full-size netlist take about 60 of them.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 770 MHz | slack at least 0 | -99.8 ps at placement; on the earlier RTL after the clock tree and repair, -41.2 ps on `clk` and -72.0 ps on the `rst_n` maximum delay | r07, RTL 21a499e; r06, RTL c1cc4e3 |
| hold at SS and FF | slack at least 0 | -34.2 ps after the clock tree and hold repair (6,514 buffers), before routing; the flow's own repair reports +10.0 ps on the same database | r06, RTL c1cc4e3 |
| setup uncertainty, hold uncertainty | 39 ps, 8 ps | as constrained in `constraints/func.sdc` | |
| link port budgets | 45% of the period (584 ps) | as constrained | |
| local port budgets | 40% of the period (520 ps) | as constrained | |
| starting utilization | 46% | 46.0% at the floorplan (25,019 um2 of cells and 3,371 um2 of macros in 294.08 by 210.06 um), 48.4% after global placement with the scan flops | r06, RTL c1cc4e3 |
| SLVT share | at most 35% of cells | 15.8% after placement | r07, RTL 21a499e |
| global route overflow | none | 0 on M2 to M7, 2.52 m of wire, no antenna violation | r06, RTL c1cc4e3 |
| static IR drop | at most 3% per rail, 3 mW per macro | not measured: detailed routing of r06 ran out of memory | r06, RTL c1cc4e3 |
| clock insertion delay and skew | as the clock plan sets | not measured on a routed database; the tree step's own report gives 210 ps of setup skew to a clock gate | r06, RTL c1cc4e3 |
| pass-through latency, link to link | at most 8 cycles | 5 cycles | bench `+test=latency`, RTL 21a499e |
| uniform random throughput | at least 0.70 flits per port per cycle | 0.710 (single-flit packets alone: 0.643) | bench `+test=workload`, RTL 21a499e |
| placed cells | about 50,000 (estimate) | 205,126 (203,233 after synthesis), at `DEST_ENTRIES` = 32 | r07, RTL 21a499e |
| ECO changes | at most 3% of instances | ECO not started | |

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
| `make test` | the landing checks: sign-off's function checks on the RTL (lock, design, bench, coverage and mutants), the reference model's tests, the four-state check, and the flow through global placement with the floorplan check, its bad case and the early sign-off, about 80 minutes (CI runs this through `.ci/run`) |
| `make signoff` | the level from the RTL to GDS and its abstract, the whole sign-off run in both modes at every corner with `--record runs/signoff.csv`, and the project's own checks on the final database (clock tree, cell mix, M7 reservation, abstract, scan shift) |
| `make flow-checks` | the floorplan check, its bad case and the early sign-off on the placed database |
| `make place` | synthesis, floorplan and placement into `build/flow/` |
| `make model` | the two Murphi models of the flow-ordering and release protocol |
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
