Routing, GDS and the first whole sign-off run
=============================================

The global-routed database of runs 06 (``grt``, saved by the route stage of c0d9b4f on the clock tree of runs 05) was taken through detailed routing, the final stage, the GDS and a whole ``signoff run``.

Detailed routing
----------------

Three detailed-routing runs were made from the same ``grt`` database on 10 threads, each with the route stage's detailed-routing commands and the end iteration given.

=============================== ============================================================
run                             outcome
=============================== ============================================================
``-droute_end_iter 64``         first iteration 61 minutes, 82,534 violations; second
                                iteration at 10% after 9 minutes; stopped
``-droute_end_iter 1``          the router ran iterations 0 and 1 (an end iteration of N
                                runs N + 1 iterations); stopped at 10% of iteration 1
``-droute_end_iter 0``          one iteration, 58 minutes, the same 82,534 violations;
                                database saved
=============================== ============================================================

The second iteration repairs every region again and was about four times slower than the first at the same point (10% at 8 min 18 s against 1 min 54 s). At that rate the route would not have ended within the session, so the routed database of this run is the first iteration's, with its violations. It is the database that the final stage, the GDS and sign-off read. The route stage now takes its last iteration from ``ROUTE_END_ITER`` (default 64), which is part of the stage's input hash, and runs detailed routing on 10 threads. On 14 threads the first iteration held 37 GB at its midpoint, and on 10 threads it peaked at 45.3 GB of the machine's 47 GB.

Violations after the first iteration, by type and layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0   1178      0   1191      0    133      0     71      0
   EOL                  0   4194      0   1288      0    844      0    147      0     33      0      6
   Metal Spacing      162   1969      0   3079      0   2970      0    986      0   7077      0     26
   Recheck             33   5889      0   4227      0   1617      0    358      0     65      0      8
   Short                0   7570    446   2672     32   1809    157    583      3   1113      2      0
   eolKeepOut           0  21555      0   4378      0   3816      0    678      0    150      0     18
   [INFO DRT-0267] cpu time = 09:23:57, elapsed time = 00:57:37, memory = 42005.50 (MB), peak = 44402.90 (MB)
   Total wire length = 1296952 um.
   Total number of vias = 1669446.

The router's report file lists 49,726 markers. Where they lie (bins of 23.9 by 29.9 um, north at the top, the SRAM array in the top three rows):

.. code-block:: text

       48    476    133    112    819     88     21    686    204      8    297      2
       30    816    384    283    827    143     40    488    311    122    460     71
       93    869    228    313    980    391    215   1277    257    307    453    172
      383    906   1132   1546   2470   2275   1401   1489   1195    712    476    139
      569   1079   1249   1457   2320   1514   1061    806    539    546    396    123
       74    755   1152    984   2445   3059    838    737    700    479    189    107

Most violations are on M2 (end-of-line keep-out, shorts and spacing), where the cells' pins are reached. The global route's adjustment on M2 was 0.25 and on M3 to M7 0.1 (runs 06), and after the tree and its 16,249 hold buffers the cells fill 63% of the core. The next route should start from fewer hold cells (below), higher adjustments on M2 and M3, and a lower placement density in the band.

Timing after the tree
---------------------

The clock stage's database of runs 05 was read at SS with placement parasitics. Register latency at SS, from the clock pin arrival of each sink:

=================== ======= ====== ====== ======= ====== ======
sinks               count   min    10%    median  90%    max
=================== ======= ====== ====== ======= ====== ======
ungated registers   1,190   335    558    574     602    639
gated registers     20,769  365    522    553     578    614
clock gates         338     246    382    424     468    491
SRAMs               24      481    507    537     576    595
=================== ======= ====== ====== ======= ====== ======

The ungated registers sit 20 buffers below the root, 13 of them a chain of delay buffers (``delaybuf_174`` to ``delaybuf_186``) that the builder inserted to balance them against the gated subtrees. Gated registers are two to four buffers below their clock gate, and the gate-to-register delay runs from 81 to 248 ps. Most registers lie within 60 ps of each other. The spread that hurts is at the ends, and at the clock gates, whose enables are launched by registers about 130 ps later than the gate's own clock.

The same tree was rebuilt by the clock stage of b293bbd and saved before hold repair (SS setup -215.6 ps, FF hold -161.4 ps). Each of its failing setup endpoints at SS was matched with the latency of its start and end registers. Removing the launch-to-capture difference from the slack leaves 2,052 of 3,324 matched endpoints still failing, the worst at -86 ps. The tree alone does not explain the loss from placement (-41.8 ps with ideal clocks). The worst bank path shows the other part: ``g_port[3].u_port.replay_held`` fans out through four BUFx2 (220 ps) and an AOI21x1 at 180 ps into the bank's ``issue_q``, launched from a leaf buffer at 103 ps of delay and captured 232 ps earlier than it was launched.

.. code-block:: text

   614.9 ^ g_port[3].u_port.replay_held$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_R)
   ...
    64.9  877.5 v _101487_/Y (BUFx2_ASAP7_75t_SL)
   ...
   179.8 1300.1 ^ _110854_/Y (AOI21x1_ASAP7_75t_R)
   ...
   1383.1 ^ u_bank_1.issue_q[61]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -168.4   slack (VIOLATED)

Hold repair with the hold cells
-------------------------------

The tree's hold repair uses BUFx2 only, because the platform's dont-use pattern ``*xp*`` also bars the hold cells HB1xp67 to HB4xp67. The same repair with the RVT hold cells allowed was tried on the database before hold repair, and then run as the clock stage of 87353eb at the end of the session:

========================= ==================== ==================== ====================
                          BUFx2 only (runs 05) hold cells, trial    hold cells, stage
========================= ==================== ==================== ====================
hold cells in the result  16,249 BUFx2         not counted          13,318 HB4xp67
area added                3.9%                 4.6%                 4.5%
FF hold WNS, TNS          -123.5 ps, -59.8 ns  -70.7 ps, -13.7 ns   -74.1 ps, -14.1 ns
SS hold WNS               -93.7 ps             -16.3 ps             -44.8 ps
SS setup WNS, TNS         -244.0 ps, -263.6 ns -215.6 ps, -292.7 ns -243.7 ps, -235.3 ns
run time                  not recorded         1,244 s on 4 threads about 20 min on 8
========================= ==================== ==================== ====================

The repair's own summary line is no count of cells here: it reported 8,072 inserted buffers in the trial and 281 in the stage, while the stage's database holds 13,318 HB4xp67 cells (``cell_usage.txt``), and its core cell count fell from 130,031 to 127,107. The stage figures come after detailed placement, the trial's before it.

The remaining hold misses at FF in the trial (489 endpoints) are scan inputs in the ring domain, where the 120 ps clock uncertainty applies to hold (``u_ring_node.counter_copy[65]/SI`` at -70.7 ps behind one HB4xp67), and bank registers up to -49.9 ps. The routed database of this run was built before 87353eb and still has the BUFx2 repair. The clock stage database now in the build folder is the 87353eb one, so the route and final stages of runs 07 are out of date against it.

Final stage and GDS
-------------------

The final stage (fill, checks, DEF, netlist, extraction, commit 381e89e) ran on the routed database. Its first run stopped at fill with ``[ERROR DPL-0050] No fillers found for SLVTN``: rows that hold SLVT and LVT cells need fill of their own flavour, so the stage now fills with each flavour's cells. 147,998 fill cells were placed, the antenna and grid checks passed (``All shapes on net VDD are connected``), and timing with the stage's own extraction read:

.. code-block:: text

   SS setup wns_ps -396.0 tns_ps -515874.3
   SS hold wns_ps -106.8 tns_ps -32398.0
   FF setup wns_ps 38.2 tns_ps 0.0
   FF hold wns_ps -124.1 tns_ps -75652.9

The GDS was streamed by KLayout with the platform's layer map (277 cells, 60 of them vias, 220 MB). The layout picture (``doc/layout.png``) shows the signal layers M2 to M7 of this GDS.

Sign-off
--------

The whole run was ``signoff run signoff/vc_slice.toml --out build/signoff/vc_slice -j 4 --record`` (``make signoff-run SIGNOFF_FLAGS=--record``) on the final database, netlist and GDS above, in both modes at SS, TT and FF. It took 55 minutes and ended ``SIGNOFF FAIL``:

.. code-block:: text

   SIGNOFF FAIL vc_slice (not signed off): 19 passed; failed: structure, crossings, routing, ir, drc, lvs,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

============ ====== ====================================================================================
check        result figure
============ ====== ====================================================================================
lock         pass   2 of 2
design       pass   14 of 14
bench        pass   16 of 16 runs
coverage     pass   lines 877 of 877, branches 322 of 322
mutants      pass   28 of 30 and 19 of 20 caught
gatesim      pass   24 of 24, the synthesized and the final netlist from three random starts and all ones
size         pass   106,820 synthesized cells
equiv        pass   21,959 registers and 492 outputs proved equal to the synthesized netlist
rtl          pass   6 of 6
structure    fail   12 constant outputs not listed: ``rsp*_payload[79:77]``
crossings    fail   ``reset/rst_n``: each reset synchronizer's first stage feeds two flops
placement    pass   4 of 4
macros       pass   15 of 15
grid         pass   7 of 7
routing      fail   37 of 41 items, 21,417 end-of-line keep-out markers on M2, 425 cut shorts on V2
power        pass   125 mW on ``test=workload`` at TT
ir           fail   12.5% on VDD (87.5 mV at ``u_bank_5.u_way0.u_ram``), 14.0% on VSS (97.8 mV)
drc          fail   18 of 21 rule items on 105 of 522 windows, 1,217 M6.S.1 and 502 M4.S.2 markers
lvs          fail   4,193 shorts, VDD to VSS among them
corners      pass   11 of 11
parasitics   pass   3 of 3
slack        fail   setup -396.0 ps at SS (5,496 of 45,861 endpoints), hold -124.1 ps at FF (2,834)
clocks       fail   port register skew 95 ps against 47 ps at SS, clock slew 190 ps at TT on 111 pins
electrical   fail   3,499 pins over the 320 ps slew limit and 100 over capacitance at SS
sdc          pass   23 of 23
constrained  pass   19 of 19
exceptions   pass   3 of 3
goals        pass   hit rate 3.981 elements a cycle, hit latency 5 cycles
============ ====== ====================================================================================

The timing miss in detail:

.. code-block:: text

   fail setup/func/SS: -0.39599 ns (at least 0), u_mhu.select[5]$_SDFF_PN0_/QN to u_mhu.bus_message[55]$_DFF_P_/D; 5496 of 45861 endpoints miss, by 530.3 ns in all
   fail output_setup/func/SS: -0.040872 ns (at least 0), u_mhu.mreq_head[0]$_SDFFE_PN0P_/QN to mreq_payload[100]; 114 of 496 endpoints miss, by 2.819 ns in all
   fail hold/func/FF: -0.1241 ns (at least 0), u_ring_node.sensor_trim[5]$_SDFFE_PN1P_/QN to u_sensor/trim[5]; 2834 of 45605 endpoints miss, by 62.61 ns in all
   fail output_hold/func/FF: -0.035673 ns (at least 0), u_ring_node.out_valid$_SDFF_PN0_/QN to ring_out_valid; 32 of 496 endpoints miss, by 0.2186 ns in all

The structure failure is a missing entry: status bits 7 to 5 of every response are specified as never set (Silverton-VC interface, responses), so the three top payload bits of each response port are tied low. The configuration now lists them under ``[[allow]]``, and ``signoff run --only structure`` then passed 7 of 7 items. Every other failure stands in ``signoff/pending`` with its figure and cause. The run wrote its figures to ``runs/signoff.csv`` (``--record``).

The drop is not spread evenly. The SRAMs of banks 2, 3, 6 and 7 read 0.696 V, those of banks 0, 1, 4 and 5 0.61 to 0.69 V, and 32,512 cells read more than 3% of VDD drop, all of them in the array region (above y = 90 um). The logic in the band stays within 3%. The pattern follows the VDD bumps. The SRAMs' supply pins are M4 bars across the macro, joined by via stacks to the two M9 straps that cross each way SRAM (104 stacks on VDD for most, 52 for the way-0 SRAMs of banks 1 and 5, read from the final database). The M8 straps are drawn over the standard-cell rails, so no strap on M5 to M8 crosses an SRAM (over ``u_bank_5.u_way0.u_ram`` the final database holds only the stacks' landing pads), and an SRAM's current leaves along its own M9 straps. The way SRAMs of banks 2, 3, 6 and 7 lie under a VDD bump column (x = 78 to 86, 126 to 134, 222 to 230 and 278 um), and those of banks 0, 1, 4 and 5 lie between columns, so their current crosses to a bump through the thin M4 bars and the channel rails. The VSS lattice is offset by half a pitch, and there the worst SRAM is in bank 6. M8 straps across the array, joined to the M9 straps and to the SRAMs' bars, are the planned fix. This reading comes from the pattern and the via counts, and has not been confirmed by a rerun of the ir check. At the sensor the drop is 0.46% on VDD and 0.98% on VSS, within the 1% target.

The project's own checks ran on the same database (``make check-targets check-scan check-gate-sim`` and their bad-input cases): the scan shift passed all 16 chains, the four-state reset simulation found all 12 control outputs known from 8 cycles after both resets, and 24 of the 25 target checks passed. The one that failed, ``sensor_routing``, found one M5 wire of net ``_072178_`` over the sensor's halo, a first-iteration routing violation, and stands in ``signoff/pending`` under ``targets/sensor_routing``. With that row in place, ``make check-targets`` reports it open and exits 0. Every bad-input case (seven for the target check, one each for the scan shift, the reset simulation and the floorplan check) was caught, so each of these make targets exited 0.

Not done in this run: detailed routing past its first iteration, the ECO stage (changed to free the hold cells, not yet run), and ``make signoff`` end to end from a clean checkout. Its steps were run one by one on the databases above; rebuilding them needs ``ROUTE_END_ITER=0``.

