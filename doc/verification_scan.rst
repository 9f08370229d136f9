Scan verification
=================

The scan chains are inserted after synthesis, so neither the testbench nor the sign-off command traces them. ``tests/scan_shift.sh`` flushes a random pattern through every chain of the placed or final netlist at 100 MHz and fails on any chain that does not return it.

Insertion
---------

Synthesis maps every register to ``DFFHQNx*``, since ``DFFHQx4`` is barred from the flow. After the floorplan, ``flow/scan_swap.tcl`` replaces each such flop by the ``SDFHx*`` of the same size and threshold voltage, on the same D, CLK and QN nets and under the same instance name. Both cells store the inverse of their selected input on QN, so the function is unchanged while ``scan_en`` is low. SE is tied to ``scan_en``. The four ``DFFASRHQNx1`` stages of the reset synchronizers have no scan equivalent and stay as they are.

After global placement, ``flow/scan_stitch.tcl`` sorts the scan flops by the clock port behind their clock pin, through buffers, inverters and clock gates. The ``clk`` flops are cut from west to east into 16 strips of equal count. Each strip is ordered north along its western half and back south along its eastern half, so both ends of a chain lie near the scan pins at the south edge. The ``ref_clk`` flops form chain 16. A synchronizer's first stage, found as a flop whose D comes from a flop of the other clock, is always stitched directly ahead of the second stage that it feeds, so no chain ends on it and it drives no other flop. The tie cells that held ``scan_out`` low are removed. The script fails on a flop clocked from anything but ``clk`` or ``ref_clk``, on a falling-edge flop, and on a first stage that feeds more than one flop. It writes the chains to ``scan_chains.tsv`` in the flow's report folder.

Shift test
----------

The script writes the netlist from the database with OpenROAD, without the physical-only cells, and builds it with Verilator against cell models that yosys derives from the kit's typical Liberty files. The clock gates are described in Liberty by a state table, which yosys leaves out, so ``tb/asap7_icg.v`` models them. The register file macros are empty models, since they take no part in shifting.

``tb/scan_shift_tb.sv`` holds ``scan_en`` and ``test_mode`` high and both resets released, runs both clocks at 100 MHz, and drives a random bit into every ``scan_in`` at each falling edge of the clock while it samples every ``scan_out``. The run lasts the number of scan flops in the netlist plus 512 cycles. For each chain the testbench then looks for the smallest lag *L* at which the output repeats the input, inverted when *L* is odd, over every cycle after the first *L*. A chain passes when such a lag exists, and *L* is its length. The run passes when every chain passes and the lengths add up to the number of ``SDFH`` cells in the netlist, so a flop that is left out, skipped or shared between chains fails it as well. The last line is ``SCAN PASS`` or ``SCAN FAIL``, and the script's exit status follows it.

.. code-block:: sh

   tests/scan_shift.sh                      # the newest of 6_final, 5_route, 4_cts and 3_place
   tests/scan_shift.sh --odb FILE           # a given database
   tests/scan_shift.sh --netlist FILE.v     # a given netlist
   tests/scan_shift.sh --break              # the bad case below, which must fail

The bad case
------------

``--break`` ties the scan input of one ``SDFH`` flop low in a copy of the netlist (the middle one in the file's order) before the build. The chain that holds it then returns a constant from that flop on, and the run must end with ``SCAN FAIL`` and exit status 1.

Results
-------

.. list-table::
   :header-rows: 1

   * - netlist
     - scan flops
     - ``clk`` chains
     - ``ref_clk`` chain
     - result
   * - the flow's database after the stitch (``3_2_place_iop.odb``)
     - 17,454
     - 16 of 1,090 or 1,091
     - 3
     - ``SCAN PASS`` in 17,966 cycles
   * - the same with ``--break`` (scan input of ``u_in[4].credit_congested`` tied low)
     - 17,454
     - chain 7 broken
     - 3
     - ``SCAN FAIL``, exit status 1

The build takes about three minutes and the simulation under a second. The test has not yet been run on a database after the clock tree or routing.
