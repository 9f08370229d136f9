Wenchi-RTR
==========

Wenchi-RTR is the adaptive pass-through router of a memory-fabric expander. The block `wenchi_rtr` joins four inter-cube links and two local ports (host ingress and memory controller), each moving one 128-bit flit per cycle on four virtual channels with credit flow control. It routes adaptively on per-input destination tables, steers away from congested links using its own credit counts and its neighbours' averaged congestion states, and keeps each flow on one path while it has packets in flight. Its input buffers are 12 `fakeregfile_128x64` macros. It is implemented flat in ASAP7 with OpenROAD-flow-scripts, at 770 MHz for the base revision and 800 MHz for a timing ECO of the routed database.

![placed block](runs/wenchi_rtr_place.png)

The placed block of run r03: the register-file macros in blue, two deep at their ports' edges, the soft blockages of their channels hatched, and the M7 tracks reserved for the crossing bus in red.

**The block is not signed off.** It has been synthesized, floorplanned and placed at full size, but not yet taken through the clock tree, routing or a whole sign-off run. The table gives each target of the specification against what has been measured, with the run and commit behind each figure. Run records are in `runs/` (r01 to r03) and the bench's results in `doc/verification.rst`.

What is closed: the interface and plan, the protocol and reference models, the RTL of every unit, 11 of the bench's 12 runs with the throughput and latency targets, the four-state check, the constraints of both modes with the early sign-off checks, scan insertion with 17 stitched chains, and the floorplan with its checks.

What is open:

- The bench run `release_return_path` fails. A flow that returns through a router on its escape route needs a third run in the flow-ordering table, and the table's two runs make the head wait for a release that never comes (design review DR-21). The protocol models show that an early release on a pin move passes with two runs. Until the fix, sign-off's mutant check cannot be judged, since it needs every run to pass.
- Placed timing at the slow corner misses 770 MHz by 187.5 ps (r03). The remaining paths are in the flow table's head copies, the lookup of heads landing from the macros, the switch loop and the credit-to-choice loop (runs/r03_placement_after_rtl_rounds.rst).
- The design is about three times the 50,000-cell estimate at the smallest accepted table size, mostly in the flow-ordering table (design review DR-16). The synthesized netlist of r03 has 167,549 cells with its buffers, against 1.5 times the specification's planned 100,000. Sign-off's size check, which leaves buffers and ties out, has not been run.
- CI takes about 100 minutes from an empty build folder (synthesis 27, placement to the global stage about 40, the early sign-off 6), against an aim of 20.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV, 770 MHz | slack at least 0 | -187.5 ps after placement, ideal clocks, no repair_timing yet | r03, RTL 443decb |
| hold at SS and FF | slack at least 0 | not measured, no clock tree yet | |
| setup uncertainty, hold uncertainty | 39 ps, 8 ps | as constrained in `constraints/func.sdc` | early sign-off on the placed database, 6226662 |
| link port budgets | 45% of the period (584 ps) | as constrained, `sdc` check passes | early sign-off on the placed database, 6226662 |
| local port budgets | 40% of the period (520 ps) | as constrained, `sdc` check passes | early sign-off on the placed database, 6226662 |
| starting utilization | 46% | 46% at the floorplan by the generator's estimate, 49.1% after placement | r03, RTL 443decb |
| SLVT share | at most 35% of cells | 13.0% after placement | r03, RTL 443decb |
| static IR drop | at most 3% per rail, 3 mW per macro | not measured, no routed database yet | |
| pass-through latency, link to link | at most 8 cycles | 5 cycles | bench `+test=latency`, 6226662 |
| uniform random throughput | at least 0.70 flits per port per cycle | 0.713 (single-flit packets alone: 0.653) | bench `+test=workload`, 6226662 |
| placed cells | about 50,000 (estimate) | 183,143 (167,549 after synthesis), at `DEST_ENTRIES` = 32 | r03, RTL 443decb |
| ECO changes | at most 3% of instances | ECO not started | |

Open items are listed in `signoff/pending`, each with its figure and the run behind it: the failing bench run, the mutants it blocks, placed setup slack, synthesized size and CI time.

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
| `make test` | the landing checks: sign-off's function checks on the RTL with mutants, the reference model's tests, the four-state check, and the flow through global placement with the floorplan, constraint and early sign-off checks (CI runs this through `.ci/run`) |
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
