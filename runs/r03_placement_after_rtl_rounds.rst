r03: placement after the timing and flow-table changes
======================================================

Synthesis, floorplan and placement of the RTL at commit 443decb, from a
checkout at commit da55c61 (flow variant r03, 8 threads), timed at the slow
corner with the flow constraints. Against r02 this RTL has DEST_ENTRIES = 32,
the flow table with release matching by output, the wavefront switch
allocator, a bypassed flit that bids from the cycle after BW, the credit and
congestion flags precomputed from registers, and the output VC ownership kept
in the VC allocator. Synthesis and the floorplan took about 40 minutes and placement about an hour, beside another run of the same size.

Figures
-------

The tool's lines::

   167549 2.35E+04 cells
   Chip area for module '\wenchi_rtr': 23475.581400
   scan_swap: 17243 flops replaced by SDFH, 4 asynchronous-reset flops left out of scan
   core 274.43 x 196.02 um, cells 21430 um2, macros 3371 um2
   place: cells 183143, SLVT 13.0%, cell area 23023 um2, core 274.4 x 196.0 um
   worst slack max -2799.4
   tns max -120676.0
   worst slack min -7.7

=========================  ==============  ==============
figure                     r02             r03
=========================  ==============  ==============
cells after synthesis      152426          167549
placed cells               171314          183143
cell area after placement  21843 um2       23023 um2
core                       266.9 x 190.6   274.4 x 196.0
utilization with macros    49.6%           49.1%
SLVT share                 12.2%           13.0%
setup WNS, clk (slow)      -370.8 ps       -187.5 ps
TNS, all groups            -374028 ps      -120676 ps
hold WNS (ideal clocks)    -9.0 ps         -7.7 ps
=========================  ==============  ==============

The clk figure halved, and the summed slack fell to a third, but the target
of about -65 ps is still missed by 120 ps. The two ref_clk endpoints at
-2.8 ns are the same constraint fault as in r02 (below).

Remaining long paths
--------------------

The failing endpoints grouped by unit (make place-report)::

   u_in[3] -> u_flow        36  -187.5  27 cells   allocated -> copy_eligible
   u_in[4] -> u_route[4]    24  -184.2  31 cells   u_ram rdata_out -> choice_port
   u_in[3] -> u_route[3]    32  -169.8  30 cells   allocated -> choice_port
   u_swa -> u_in[5]         62  -156.8  31 cells   push -> count
   u_in[1] -> u_route[1]    24  -152.7  32 cells   release_flow -> choice_port
   u_in[5] -> u_flow        45  -137.2  28 cells   release_valid -> release_excess
   u_in[3] -> u_in[2]       36  -131.0  33 cells   credit_vc -> remaining

1. The flow table's head copies: an input's VC grant (allocated) and a
   captured release reach every head's copy of its flow's pin (copy_eligible)
   and from there the route choice, 27 to 32 cells.
2. A head that lands from the macro is looked up and chosen in the cycle it
   lands, so the macro's read data runs through the table lookup into
   choice_port (31 cells, 184 ps short). The macro's read time rests on the
   typical-only model, so this figure is an estimate.
3. The switch loop: the switch grant (push) reaches the input's queue counts
   and the macro read address across the block.
4. The credit-to-choice loop remains at 29 to 34 cells from a port's credit
   register to other inputs' counters and route pointers.

Each needs a change in the RTL's pipeline rather than in placement, and each
is a candidate for the stage that the plan keeps in reserve.

Constraint fault in the flow
----------------------------

The SDC that ORFS writes after the floorplan (2_floorplan.sdc) turns the
committed ``set_max_delay -from [get_clocks ref_clk] -to $tick_sync`` into
``set_max_delay -from [get_clocks ref_clk]`` without its ``-to``. The flow
therefore holds every ref_clk path to 1298.7 ps, which fails scan_out[16]
and the SI pin of u_timer.divider[0] by 2.8 ns. Read fresh on the placed
database, the committed constraints meet both paths with 5.6 ns to spare,
and the early sign-off check of the same SDC passes.

Not checked
-----------

No timing repair was tried at placement, so the figures are repair_design
only. Hold is read with ideal clocks. The clock tree, routing and a whole
sign-off run have not been done on this or any database.
