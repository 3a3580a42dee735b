13 Bank access on the final netlist
===================================

The bank access simulation was run on the RTL and on the final netlist of run
10 (6_final.v of commit be77ab9), at commit 9ab781c with ``NUM_THREADS`` = 2::

   bash sim/run_bank_latency.sh
   bash sim/run_bank_latency.sh build/rate_est/6_final.v

The netlist run uses the same bench and the same pass rule as the RTL run.
The standard cells are built from the kit's Liberty functions as in the scan
shift simulation, and the ICG and SRAMs take the bench's models. The
netlist's scan flops stay in, with ``scan_en`` and ``scan_in`` held at 0.
The bench reads the walker address registers (stage 1) and the lane
registers (stage 5) through assigns that the script writes from the netlist.
It finds each flop by the register name that synthesis gives it and takes
the inverse of its QN. The netlist keeps one flop for an address bit that is
equal in every bank (the segment bits, lane bit 1 of banks four apart and the
row bit of banks of equal parity), so the bench takes the row of every issue
from bank 0's lane and segment bits (bank b serves lane (d - b) mod 8) and its
column from the bank's own column-group bits. The RTL run reads the same bits
by their hierarchical names.

Results
-------

Both runs read 12,288 pixels in three 64x64 blocks (halves 0, 1, 0) and end
with::

   BANK LATENCY PASS on the RTL: 5 edges for every bank and half, limit 5
   BANK LATENCY PASS on the netlist: 5 edges for every bank and half, limit 5

=====  ===================  ===================  ==============
half   RTL, every bank      netlist, every bank  reads per bank
=====  ===================  ===================  ==============
0      5 to 5 edges         5 to 5 edges         1,024
1      5 to 5 edges         5 to 5 edges         512
=====  ===================  ===================  ==============

The netlist build took 501 s at 2 threads (Verilator conversion 277 s, C++
build 205 s) and the simulation 0.06 s. Verilator skips the build when its
inputs are unchanged, so a repeated run takes about 3 s. The RTL run takes
about 11 s.

First netlist run
-----------------

The first netlist run failed::

   ERROR 8476 reads issued, 12288 expected
   ERROR pixel (0, 6) never reached a lane

Every latency it measured was 5 edges, but the bench had stopped during the
third block. In this two-state simulation the scan flop model starts with QN
at 0, so every register of the netlist powers up at 1, and the bench counted
``res_map_valid`` as a result while ``rst_n`` was low. The bench now counts
results only after reset, and the RTL run is unchanged by it.

Bad inputs
----------

Each scratch copy lies in build/sim/faults, written by sed from 6_final.v.

.. list-table::
   :header-rows: 1

   * - input
     - printed
   * - bank 5, half 1, read data bit 3 tied to 0 (the net of the SRAM's
       ``rd_out[3]`` pin driven by ``1'b0``, the pin left on a new net)
     - 128 lines ``issued again before it reached a lane``, 16 lines
       ``which was not issued``, ``bank 5 half 1: 4 to 5 edges over 384
       reads``, ``BANK LATENCY FAIL on the netlist``
   * - bank 2, half 0, ``ce_in`` tied to ``1'b0``
     - ``bank 2 half 0: 1073741824 to 0 edges over 0 reads``, 64 lines
       ``never reached a lane``, ``BANK LATENCY FAIL on the netlist``
   * - 6_final.v with ``+limit=4``
     - ``ERROR 5 edges exceed the limit of 4``, ``BANK LATENCY FAIL on the
       netlist``
   * - 6_final.v with the flop of ``u_walker.rd_half`` renamed
     - ``BANK LATENCY FAIL: no flop of u_walker.rd_half in the netlist``,
       before the build
   * - a netlist path that does not exist
     - ``BANK LATENCY FAIL: no netlist build/sim/faults/missing.v``

Each run exited with 1, and each scratch copy took about 465 s, a full build.
The commands were::

   bash sim/run_bank_latency.sh build/sim/faults/rdata_tied.v
   bash sim/run_bank_latency.sh build/sim/faults/ce_cut.v
   bash sim/run_bank_latency.sh build/rate_est/6_final.v +limit=4

Not checked
-----------

The netlist simulation has zero delays and no SDF, so it checks the register
stages of the read path and not its timing, which sign-off timing covers.
The bench's lane width is fixed at ``CANDIDATES`` = 3 (72 lane bits).
``make signoff`` does not yet run the netlist case.

The cell models are now written by sim/liberty_cells.sh for both netlist
simulations. The scan shift simulation printed ``SCAN SHIFT PASS: 4096 bits
checked`` on the same netlist after that change.
