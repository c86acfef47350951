Placement with the reset fix and setup repair
=============================================

The core reset synchronizer of commit 3411c22 has a second copy of its output stage (``stage2_bulk``) for the synchronous resets, so the port gates and the ring's view of the core reset no longer sit at the end of the 22,000-load reset tree (runs 03). Synthesis first merged the two equal flops. The keep attribute on their wires did not stop ``opt_merge``, so the synthesis script now carries it to the driving cells.

.. code-block:: text

   cells                    106820
   flops                    21957
   cells_slvt               12789 (12.0%)
   cell_area_um2 14554.9
   die_width_um 287.280
   die_height_um 179.550
   utilization_pct 53.33

Timing-driven global placement was stopped after 55 minutes in its second rebuffering pass, which runs on one thread. Placement is now routability-driven only, followed by ``repair_design``, the scan stitch, buffer trees for ``scan_en`` and ``test_mode`` (891 buffers) and ``repair_timing`` on 20% of the failing endpoints for at most 10 passes. The first run of the stitch never ended: two synchronizer stages met at the end of a chain and the loop that keeps a synchronizer off ``scan_out`` swapped them back and forth. The stitch now moves the last other flop to the end.

.. code-block:: text

   [INFO GPL-1005] Routability final weighted congestion: 1.0767
   [INFO RSZ-0038] Inserted 1641 buffers in 833 nets.
   [INFO RSZ-0038] Inserted 891 buffers in 2 nets.
   0* | ... | -585.134 | -234844.5 | -769404.7 | 3730 | u_bank_7.issue_q\[90\]$_DFF_P_/D
   final | ... | -196.096 | -42037.9 | -139119.9 | 2535 | u_bank_4.credit_count\[1\]$_SDFF_PN0_/D
   wns max -200.8
   tns max -148029.8

After detailed placement the worst path ran from a tag SRAM through the tag compare and the outbound credit update (``u_bank_4.credit_count[1]``, -200.8 ps), with an INVx1 driving nine loads at 200 ps of slew. Three more rounds of ``repair_timing`` on all failing endpoints (30 passes each) and detailed placement, run on the saved placement, closed the placement to the 5% mark:

============================ ========= ========= ========= =========
figure at SS, ideal clocks   placed    round 1   round 2   round 3
============================ ========= ========= ========= =========
worst setup slack (ps)       -200.8    -72.3     -54.1     -41.8
total negative slack (ps)    -148,030  -14,580   -4,246    -2,385
failing endpoints at repair  2,535     590       203       135
============================ ========= ========= ========= =========

The remaining worst endpoints after round 2 were the request crossbar into the far bank's issue register (``u_bank_7.issue_q``) and a port's credit counter (``g_port[1].u_port.used``), and after round 3 the miss unit's replay waiting bits. The placement stage now runs the three rounds itself. The global route estimate of the first detailed placement found no overflow on any layer (M2 38%, M3 36%, M4 31%, M5 11%, M6 15%, M7 2% of the tracks).

The scan stitch made 16 chains, 15 of 1,372 flops and one of 1,371. Not included: clock tree, hold, routing. The rounds were run in three separate sessions on 4 threads (build folders of their own), from the stage database of the first placement, and the clock tree of runs 05 started from the round-1 and round-3 databases as that record says.
