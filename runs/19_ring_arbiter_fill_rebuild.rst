Ring reset, bank order and fill buffer rebuild
==============================================

Runs 19 lays out the RTL of dfb1a59 from synthesis. Three RTL changes enter the layout in this one run: the ring node keeps the configuration and the counter copy right across a ring reset, each bank serves ports with a hold of up to eight grants and then the larger lag from a registered port order and a matrix grant, and the miss unit's line buffers turn over in about ten cycles a line. The shift-mode hold exception from ``ring_clk`` to ``clk`` is narrowed to the D pins of the core registers that take ring data, and the pending rows are narrowed to what fails. The flow is that of main, with the patch stage of bbb4dea, run by ``make place cts route eco patch final gds`` in a clone of dfb1a59 with an empty build folder, 8 threads a stage and 10 in detailed routing.

Stages
------

========================= ========= ============ ========= ============ =========== ===========
stage                     ended     setup SS     TNS SS    hold SS      hold FF     cells
========================= ========= ============ ========= ============ =========== ===========
synthesis                 08:00                                                     106,217
placement (ideal clocks)  08:20     0.0 ps       0                                  115,557
clock stage               08:53     -129.8 ps    -39.8 ns  +6.9 ps      +3.8 ps     121,467
global route (estimate)   09:20     -59.0 ps     -5.5 ns   -35.7 ps     -38.8 ps
detailed route            09:43
routed extraction         10:00     -145.2 ps    -51.5 ns  -47.3 ps     -35.3 ps
ECO repair (estimate)     10:05     -54.2 ps     -13.6 ns
ECO database              10:49     -84.8 ps     -36.2 ns
patch stage (estimate)              -51.1 ps     -4.5 ns   met          met
final                     11:56     -103.6 ps    -6.8 ns   +15.1 ps     +6.4 ps
========================= ========= ============ ========= ============ =========== ===========

The run began at 07:57. Placement took 20 minutes against 69 in runs 17, because its timing repair found 0 ps at the end of global placement. The cell area is 29,162 um2 after placement and 30,235 um2 (61%) after the clock stage.

The worst path at the clock stage starts at ``u_req_xbar.g_bank[6].replay_hold_q``, whose clock arrives at 339.5 ps, and ends at ``u_bank_7.buffer_match[2]``, whose clock arrives at 281.2 ps. Its data takes 977.6 ps through 21 cells, among them a 171.7 ps OA211 behind a long wire from the replay hold copy. The next endpoints are the other store-buffer match registers of banks 6 and 7 and ``u_bank_7.lookup_match`` from the same start.

.. code-block:: text

   Startpoint: u_req_xbar.g_bank[6].replay_hold_q$_SDFF_PN0_
   Endpoint: u_bank_7.buffer_match[2]$_DFF_P_
     1    6.0   45.1  171.7  586.5 v _110124_/Y (OA211x2_ASAP7_75t_SL)
                            -129.8   slack (VIOLATED)

Global route ended without overflow (39.31% of the capacity, M2 at 56.62%), and detailed routing reached zero violations in 34 min 34 s (27.0 GB peak on 10 threads), with 1,408,669 um of wire, 1,614,515 vias and no antenna violation. The hold misses at global route are those of the placement estimate before the ECO stage's hold repair.

The ECO stage's repair on the routed extraction inserted 1,186 hold buffers at 1,571 endpoints, and its reroute of every net reached zero violations in 38 min 9 s (27.0 GB peak). On the ECO database the worst paths start at input ports: ``rsp2_ready`` to ``g_port[2].u_port.used[0]`` (-84.8 ps), ``req0_payload[1]`` to a skid buffer place of port 0 (-81.6 ps) and ``rsp1_ready`` to a response queue entry of port 1 (-73.0 ps). These are the paths whose port buffers the patch stage sizes.

Sign-off's timing checks, run on the ECO database alone (``signoff run --only corners,parasitics,slack,clocks,electrical -D stage=eco``, 12 minutes on 4 threads), read setup -121.4 ps at SS on 2,166 of 48,492 endpoints (TNS -58.3 ns), worst from ``req0_payload[1]`` to ``g_port[0].u_port.g_place[1].request[1]``, hold -15.0 ps at FF on 2 endpoints in both modes (the scan path from ``u_bank_0.issue_q[29]`` to ``u_bank_0.g_queue[2].entry[27]/SI``), and 78 slew pins over at SS, 19 at TT and 13 at FF, the worst 530.9 ps at ``_160751_/B``. The patch stage works on this database. Its threshold swaps, port buffers and hold repair reached -51.1 ps at SS on their estimate (TNS -4.5 ns) with hold met, before its detailed route.

.. code-block:: text

   fail setup/func/SS: -0.12141 ns (at least 0), req0_payload[1] to g_port[0].u_port.g_place[1].request[1]$_DFF_P_/D; 2166 of 48492 endpoints miss, by 58.26 ns in all
   fail hold/func/FF: -0.015021 ns (at least 0), u_bank_0.issue_q[29]$_DFF_P_/QN to u_bank_0.g_queue[2].entry[27]$_DFF_P_/SI; 2 of 48236 endpoints miss, by 0.01611 ns in all
   fail slew/func/SS: 78 pins over; worst _160751_/B 0.5309 ns (at most 0.32), _160614_/B 0.5308 ns (at most 0.32)

Clock tree
----------

The project's clock report (``make check-clock``) on the clock stage's database passes every item, its skew budget for the first time: skew 59.1 ps at SS over 22,200 sinks against 60 ps (runs 17: 97.0 ps), latency 369.2 ps at SS against 420, slew 58.6 ps at TT against 60, port registers within 22.8 ps at SS, 22.9 ps at TT and 25.5 ps at FF against 47. Its bad-input case failed as it should (109.8 ps of skew with one register behind an extra cell). The pending row of the clock report is therefore removed.

Final database
--------------

The patch stage's detailed route reached zero violations, and the GDS was written at 11:58, 4 h 1 min after the start. The final database has 30,602 um2 of cells (62%) and 1,410,099 um of wire. Sign-off's timing checks on it (``signoff run --only corners,parasitics,slack,clocks,electrical``, 8 threads, not the whole sign-off run) gave:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row vc_slice:electrical:slew/*: remove the row
   OPEN  slack        41 of 42 items passed
           fail setup/func/SS: -0.10364 ns (at least 0), u_req_xbar.g_bank[6].replay_hold_q$_SDFF_PN0_/QN to u_bank_7.buffer_match[2]$_DFF_P_/D; 418 of 48492 endpoints miss, by 7.018 ns in all
   PASS  corners      11 of 11 items passed

Every slew, capacitance and port buffer item passes at every corner in both modes, so the slew row is removed from the pending list. Hold is met at every corner in both modes. Setup misses only at SS in functional mode, by 103.6 ps on 418 endpoints with a TNS of 7.0 ns (runs 17: -105.8 ps on 1,479 endpoints, -31.2 ns). The worst path is the one of the clock stage, from the replay hold copy of bank 6 through a long wire into bank 7's store-buffer match compare, and its capture clock arrives 72.4 ps before its launch clock (58.3 ps at the clock stage).

Sign-off
--------

``make signoff SIGNOFF_FLAGS="--record -j 6"`` ran in the project's working area at 7fd11fe, whose stage inputs have the content of dfb1a59's, on the build folder of this run. make found every stage up to date and ran only the checks. The whole ``signoff run`` took 94 minutes on 6 jobs and ended:

.. code-block:: text

   OPEN  slack        41 of 42 items passed, 2836 s
           fail setup/func/SS: -0.10364 ns (at least 0), u_req_xbar.g_bank[6].replay_hold_q$_SDFF_PN0_/QN to u_bank_7.buffer_match[2]$_DFF_P_/D; 418 of 48492 endpoints miss, by 7.018 ns in all
   PASS  clocks       16 of 16 items passed, 5233 s
   PASS  ir           2 of 2 items passed, 5386 s
   PASS  routing      6 of 6 items passed, 5644 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_hit_elements_per_cycle: 3.122 (at least 3.2)
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN vc_slice (not signed off): 26 passed; open: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two open checks fail only under their pending rows. Every other check passed: lock, size, design, structure, equiv (22,513 of 22,513 registers proved equal to the synthesized netlist), coverage (100% of lines and branches), bench (16 of 16), placement, lvs (7 of 7, no open of 120,115 nets and no short), gatesim (24 of 24), grid, drc (0 violations, on 105 of the die's 522 windows; 63,135 markers in 18 rules that stock blocks also break were not judged), rtl, mutants (86.7% and 85.0%), power (128.6 mW at TT on the workload), crossings (265 crossings, none unlisted), electrical (13 of 13), parasitics, corners, clocks, exceptions, constrained, sdc, macros, ir and routing (0 violations, 1,410,100 um of wire, 1,642,889 vias, no net above M7).

Figures of the sign-off run:

=============================== ===================================================================
item                            runs 19
=============================== ===================================================================
setup, func                     -103.6 ps at SS on 418 of 48,492 endpoints (TNS -7.0 ns), +115.1 ps at TT, +194.4 ps at FF
hold, func                      +15.1 ps at SS, +13.3 ps at TT, +6.8 ps at FF
shift                           setup +770.5 ps at SS (recovery at the core reset synchronizer), hold as in func
clock slew                      54.6 ps at TT (limit 60)
port registers from the mean    31.5 ps on ``clk`` (limit 47) and 6.3 ps on ``ring_clk`` (limit 200) at SS
ir at (37.5, 6.25) um           VDD 2.44% (17.1 mV) at ``u_bank_7.u_tag.u_ram``, VSS 2.00% (14.0 mV) at ``u_bank_0.u_tag.u_ram``
cells                           118,053 placed standard cells, 18,526.9 um2 of cells and 11,888.6 um2 of macros (61.7%)
=============================== ===================================================================

The project's own checks in the same ``make signoff`` passed: the target check 27 of 27 items (SLVT 17.7% of 118,053 cells; rails 2.44% and 2.00% against 2.5%; sensor pins 0.26% and 0.32% against 0.8%; 16 chains of 1,406 and 1,407 flops), the scan shift simulation 16 of 16 chains, the four-state reset simulation 12 of 12 outputs, and the clock report on the clock stage's database every item (skew 59.1 ps at SS). Each bad-input case printed its FAIL lines, and ``make signoff`` ended ``make signoff: every step passed``.

The ir check fed the grid at the alignment where the sweep of runs 18 found the worst VDD drop. The sweep found the worst VSS drop and the worst drops at the sensor's two supply pins at three other alignments. The ir check ran at each of them in a scratch clone whose sign-off configuration had its ``[power]`` sources from ``flow/vc_slice/bumps.tcl`` with ``BUMP_OFFSET_X`` and ``BUMP_OFFSET_Y`` set to that alignment (``signoff run --only ir``, 4 jobs, two of them side by side; the configurations are not committed), and the project's target check read each run's voltage files (``CHECK_IR_DIR`` set to its ir folder):

.. code-block:: text

   (25.0, 31.25)   PASS  ir   2 of 2 items passed, 1023 s
     drop/VDD 1.8634 % (at most 3), 13 mV at u_bank_0.u_tag.u_ram (40.24, 140.784)
     drop/VSS 2.4263 % (at most 3), 17 mV at u_bank_0.u_tag.u_ram (40.24, 140.784)
   (31.25, 43.75)  PASS  ir   2 of 2 items passed, 946 s
     drop/VDD 1.9061 % (at most 3), 13.3 mV at u_bank_3.u_tag.u_ram (104.24, 129.912)
     drop/VSS 1.929 % (at most 3), 13.5 mV at u_bank_6.u_tag.u_ram (248.24, 140.784)
   (43.75, 18.75)  PASS  ir   2 of 2 items passed, 910 s
     drop/VDD 2.1289 % (at most 3), 14.9 mV at u_bank_6.u_tag.u_ram (248.24, 140.784)
     drop/VSS 1.9123 % (at most 3), 13.4 mV at u_bank_4.u_tag.u_ram (184.24, 140.784)

================ ======= ======= =========== ===========
alignment (um)   VDD     VSS     sensor VDD  sensor VSS
================ ======= ======= =========== ===========
(37.5, 6.25)     2.44%   2.00%   0.26%       0.32%
(25.0, 31.25)    1.86%   2.43%   0.38%       0.27%
(31.25, 43.75)   1.91%   1.93%   0.44%       0.28%
(43.75, 18.75)   2.13%   1.91%   0.32%       0.41%
================ ======= ======= =========== ===========

At every alignment the rails are within the slice's 2.5% and the sensor pins within its 0.8%. The sensor's VDD pins read 0.44% at (31.25, 43.75) um, against 0.40% in the sweep's estimate on the placed database.

Views and integration figures
-----------------------------

``make views`` on the final database built every view, and each read-back passed: 1,167 pins of the LEF compared with the DEF, each timing model at SS, TT and FF with 14 unconstrained endpoints (the tied-low response bits and the reset pins), each SPEF with the netlist (41 drivers without a load, none unannotated) and 1,167 of 1,167 GDS labels. ``make check-views-bad-input`` printed ``FAIL lef_pins: rsp1_valid of the DEF is not in the LEF`` and ``FAIL gds_labels: pin rsp1_vld of the LEF has no label``. ``make pin-order`` wrote a table equal to the committed one.

``scripts/integration_figures.tcl`` read the final database at SS, TT and FF, one corner a session. The integration notes carry its tables. At SS 62 endpoints fed from the network stop inputs miss setup, by up to 11.8 ps at a port's request clock-gate enable (``g_port[0].u_port.g_place[1].u_gate.u_icg/ENA`` from ``req0_valid``), and are part of the setup miss; every other port meets its budget at every corner.

Setup at SS
-----------

The worst path is that of the clock stage. It runs from ``u_req_xbar.g_bank[6].replay_hold_q`` through 21 cells to the store-buffer match compare of bank 7, with 935.5 ps of data path. Its launch clock arrives at 342.2 ps and its capture clock at 269.8 ps, 72.4 ps earlier, of which 9.3 ps of reconvergence pessimism comes back. The next paths end at the other match registers of banks 6 and 7, and at the replay hold copies from the miss unit's port select. Every cell on these paths is SLVT already, so threshold swaps, the patch stage's only setup repair, cannot speed them. No further repair was tried in this run.
