Grant loop RTL through routing and sign-off
===========================================

Runs 17 is ``make signoff SIGNOFF_FLAGS=--record`` in a clone of dc06b0e, the merge of the grant loop RTL (branch ``closure-cone-a``), with the patch stage of 58bcc76 pulled in before make reached it. The synthesis, floorplan, placement and clock databases were those built on the branch at b31f2d3 (runs 16 record), whose inputs are equal to dc06b0e's, so make began at the route stage. The run used an empty environment apart from the tool paths.

Changes
-------

RTL (dc06b0e): the port's skid buffer as a two-place ring whose places never take the grant, the grant as the last select in the port and in the bank's credit count, the arbiters' registered fill presentation and the banks' registered store-pending bit, and the fill set copy taken from the line buffers' set registers (specification, RTL freeze; design review, R6-1 and R6-2).

Patch stage (58bcc76), from the misses of runs 16:

- slew margin 20% in place of 10% (runs 16: eight test-enable pins at FF reached 320 to 325 ps after the detailed route);
- a buffer half way from the driver to each load pin more than 40 um from it that stays over 256 ps after repair_design (runs 16: ``wire1166/A`` at 390.3 ps at SS, 90 um and 7.9 kohm from its driver);
- the cells within 3 um of an upsized clock gate free to move in its legalization (runs 16: ICGx8DC gates moved 11 to 13 um, and a far register read 65.6 ps at TT).

Stages
------

=============================================== ======================= =======================
figure                                          runs 15                 runs 17
=============================================== ======================= =======================
cells at synthesis                              107,574                 105,191
setup at SS, placement, ideal clocks            -64.0 ps                -42.7 ps, one endpoint
setup at SS, clock stage                        -168.7 ps, -100.2 ns    -111.4 ps, -40.6 ns
hold at FF, clock stage                         -9.3 ps                 +3.4 ps
setup at SS, global-route parasitics            -130.6 ps, -42.5 ns     -57.9 ps, -12.7 ns
setup at SS, extraction of the routed database  -221.9 ps, -170.7 ns    -130.9 ps, -54.5 ns
setup at SS, ECO repair estimate                -151.3 ps, -71.5 ns     -103.3 ps, -25.5 ns
setup at SS, extraction of the ECO database     -204.9 ps (final)       -110.1 ps, -85.3 ns
setup at SS, patch stage's threshold swaps      (no patch stage)        -84.2 ps, -12.7 ns
setup at SS, final stage                        -204.9 ps, -148.3 ns    -105.8 ps, -29.9 ns
hold at FF, final stage                         -5.3 ps                 +6.8 ps
cell area and utilization, final                30,616 um2, 62%         30,511 um2, 62%
standard cells, final                           119,720                 117,684
=============================================== ======================= =======================

Global route ended without overflow in the route stage. Detailed routing reached zero violations in the route stage (39 min 39 s, 26.8 GB peak on 10 threads), in the ECO stage's reroute (39 min 44 s, 26.9 GB) and in the patch stage's reroute (38 min 25 s, 28.6 GB). Stage times: route 80 minutes, ECO 56, patch 76, final and GDS 6.

Patch stage lines (``build/vc_slice/patch/patch.log``)::

    SS setup wns_ps -110.1 tns_ps -85348.3        (ECO extraction)
    FF hold wns_ps -15.7 tns_ps -36.0
    [INFO RSZ-0034] Found 230 slew violations.
    [INFO RSZ-0038] Inserted 321 buffers in 221 nets.
    39 long-wire buffers
    [INFO RSZ-0051] Resized 1668 instances: 50 up, 0 up match, 0 down, 1618 VT
    SS setup wns_ps -84.2 tns_ps -12711.1          (after the swaps)
    2 clock drivers upsized
    clock driver u_mhu.g_entry\[3\].g_target\[0\].u_target_gate.u_icg moved 0.81 um
    clock driver u_mhu.g_entry\[7\].g_target\[0\].u_target_gate.u_icg moved 2.00 um
    [INFO RSZ-0032] Inserted 62 hold buffers.
    526 cells new, widened or moved, 1609 swapped in place; 1259 nets routed again
    patch detailed route violations 0

Sign-off
--------

The whole run of ``make signoff`` began on the final database and GDS at about 19:00 and ended ``SIGNOFF FAIL vc_slice (not signed off): 24 passed; failed: clocks; open: slack, electrical`` after 124 minutes, with lock, frozen, antenna, rebuilt, levels, faults and record not applicable. Clocks failed only on its pending row for the clock slew at TT, which nothing failed under: clock slew reads 57.2 ps at TT (``u_mhu.g_entry[6].g_target[5].target[5]``), so the row was removed after the run. Every other check passed or was open on its row. The run wrote its figures to ``runs/signoff.csv``.

=================================== ===================================== =====================================
figure (sign-off)                   runs 16                               runs 17
=================================== ===================================== =====================================
setup at SS                         -174.4 ps, 1,302 of 47,717 endpoints, -105.8 ps, 1,479 of 48,003 endpoints,
                                    TNS -61.8 ns                          TNS -31.2 ns
setup at TT and FF                  met                                   met
hold                                met                                   met
slew pins at SS, TT, FF             2, 1, 9                               44, 41, 43
clock slew at TT                    65.6 ps on 2 pins                     57.2 ps, none over
port skew at SS                     passed (limit 47 ps)                  25.4 ps
=================================== ===================================== =====================================

The worst setup path runs from ``g_port[2].u_port.head_select_low[1]`` through the port's head select, its fan-out to the miss unit's compare of the port heads and about twenty cells to ``u_req_xbar.g_bank[7].replay_hold_q``, the arbiter's registered copy of ``replay_hold``, loaded from the miss unit's next state (953 ps of data path at SS). The threshold swaps reached -84.2 ps on this endpoint and could not go further. On the extraction of the ECO database the other failing classes were the port response queues from ``rspN_ready`` (1,393 queue entries, worst -137.3 ps at a queue gate's enable, behind the BUFx2 port buffer at the pin, which drives 29.3 fF with 238.5 ps of slew), the miss unit's forward slots from ``sequencer_pending`` (284 endpoints, -86.2 ps), the banks' ``issue_q`` from the port heads (-77.8 ps) and the beat gate enables from ``fill_valid`` (-98.8 ps).

The slew misses are the per-pin long-wire buffers of the patch stage: each far pin of the miss unit's test-enable nets got its own BUFx12f after repair_design, so the nets carried up to six more inputs that no later step repaired. ``wire1166`` of runs 16 does not recur.

The project's clock report on this run's clock-stage database reads skew 97.0 ps at SS over 22,017 sinks against its 60 ps budget (runs 15: 73.7 ps): the latest sinks are the miss unit's target registers (up to 397.6 ps), the earliest bank 0's result registers (300.6 ps); latency 397.6 ps against 420, port registers within 27.3 ps at SS, slew 58.3 ps at TT (``scripts/clock_report.tcl``, run by hand on ``build/vc_slice/cts``). In ``make signoff`` the own checks read: targets 25 of 25 (SLVT 18.0% of 117,707 cells, sensor pins 0.38% and 0.33% of drop), scan shift 16 of 16 chains (1,395 and 1,396 flops), the four-state reset simulation with every output known, and the clock report, which fails its skew budget only; every bad-input case was caught. ``make signoff`` ended ``make signoff failed in: signoff-run check-clock``.

The layout picture in the README (doc/layout.png) is drawn from this run's GDS by ``flow/vc_slice/picture.py``. Not run on this database: ``make views`` and the release run.

Patch stage after runs 17
-------------------------

Two changes to the patch stage followed from this run, each tried on the ECO database of runs 17:

1. Input port buffers on failing setup paths become BUFx6f_ASAP7_75t_SL, legalized with their neighbours free (7d1ea0e). Six were sized, none moved more than 0.27 um, and the threshold swaps reached -84.2 ps with TNS -9.9 ns, against -84.2 ps and -12.7 ns without them.
2. The far load pins of a net take one long-wire buffer, half way from the driver to their centre, before repair_design (bbb4dea). The stage placed 205 such buffers, and repair_design then found 86 slew violations.

The patch stage of bbb4dea ran on that database in two sessions, the first to its global route (``patch_repaired``), the second from there with the detailed route on 6 threads in place of the stage's 10, and then the final stage. Its detailed route reached zero violations. The final stage read::

    SS setup wns_ps -99.0 tns_ps -18342.7
    FF hold wns_ps 3.8 tns_ps 0.0
    wire1755/A                            320.00  335.38  -15.38 (VIOLATED)
    hold10740/Y                           320.00  334.49  -14.49 (VIOLATED)

against -105.8 ps, -29.9 ns, +6.8 ps and 47 slew pins in the final stage of runs 17. Sign-off was not run on that trial, so these are the stage's own figures.

Next
----

Setup needs RTL again: the compare of the port heads that feeds ``replay_hold`` (take it from registered copies, as the fill presentation was in runs 16's change), the response queues' dependence on ``rspN_ready`` (the unordered queue of the setup class report, class C7) and the forward slots (C5). The clock report's skew budget is further off with the new RTL and stays open.
