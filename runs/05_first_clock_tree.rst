First clock tree
================

The clock stage was run on the placement of runs 04 (round 3, -41.8 ps with ideal clocks). It inserts the trunk buffer under the gap between bank columns 3 and 4, upsizes the 338 clock gates to ICGx4, builds the tree with M5's wire resistance and capacitance, sources the SDC again with ``::clock_tree_built`` set, and repairs hold at both corners with 15 ps of margin.

Trial trees came first. Each was read before hold repair, on the placement named (first: the placement before the rounds, -200.8 ps; round 1: -72.3 ps):

======================================= ========== ========== ========== ========== =============
tree                                    placement  SS setup   FF hold    register   register skew
                                                   WNS (ps)   WNS (ps)   latency    (ps)
======================================= ========== ========== ========== ========== =============
SRAMs hung on the ungated tree          first      -463.4     -163.7     257 to 681 425
SRAMs on the macro tree                 first      -409.1     -163.7     243 to 647 404
same, ``-balance_levels``               round 1    -270.6     -163.6     246 to 652 406
same, ``-delay_buffer_derate 0``        round 1    -270.6     -163.6     246 to 652 406
same, ``-no_insertion_delay``           round 1    -382.7     -171.9     138 to 619 481
same, clock gates at ICGx4              round 1    -230.4     -161.4     213 to 592 379
same, builder's delay buffers removed   round 1    -287.9     -170.6     143 to 551 408
stage as committed (ICGx4)              round 3    -215.6     -161.4     213 to 592 379
======================================= ========== ========== ========== ========== =============

The first row is the architecture's plan. Only 1,149 registers are ungated and none stand near the banks, so the SRAM clock buffers, copied from the nearest ungated leaf, were fed over long wires and clocked the SRAMs at 681 ps. The ``-delay_buffer_derate 0`` row matches the row above it to the picosecond, and ``-balance_levels`` did not narrow the spread, so the committed stage uses neither. The builder balances the ungated registers against the clock gates by inserting chains of delay buffers at the root of the register tree (16 BUFx16f in the worst branch, 187 in all), but the gated subtrees below the clock gates differ in depth, so the latency spreads over about 400 ps whatever the balancing. An ICGx1 drove its subtree's first buffer at 263 ps of slew, which the x4 size cures. Removing the builder's delay buffers by script made it worse, so they stay.

.. code-block:: text

   [INFO CTS-0036]  inserted 187 delay buffers
   Total number of Buffers Inserted: 3492.
   SS setup wns_ps -244.0 tns_ps -263575.9
   SS hold wns_ps -93.7 tns_ps -23290.6
   FF setup wns_ps 119.5 tns_ps 0.0
   FF hold wns_ps -123.5 tns_ps -59758.8
   [INFO RSZ-0046] Found 15463 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 16249 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Setup repair with propagated clocks was started and stopped. Each iteration took about 5 s, and 20 minutes moved the worst slack from -271 to -248 ps, so the stage repairs hold only. Hold repair inserted 16,249 buffers (3.9% of the area) and left the sensor's ``trim`` pins 125 ps short at FF (100 ps hold required at the sensor, with the sensor's clock pin the latest of the ring tree). 182 pins break the 320 ps signal slew limit after hold repair, which global-route repair takes up.

The skew, not the logic, sets the timing of this tree: the worst setup path after the tree runs from an ungated register clocked at 611 ps into a clock gate's enable clocked at 265 ps. Balancing the gated subtrees is the next step for the clock tree. Not measured here: clock slew at the typical corner, and the 5% or 30 ps rule at the port registers.
