Clean-checkout rebuild of the correlated flow and release run
=============================================================

Runs 15 is ``make signoff SIGNOFF_FLAGS=--record`` followed by ``make views`` on a clean clone of ddd025d, run in an empty environment apart from the tool paths, with an empty build folder. The machine had been replaced since runs 14, so no database of an earlier run was left, and make built every stage from synthesis on. Every input of every stage is the same at ddd025d as at 1de7ff6, the commit of runs 14, because the commits between them change only records, documents and the pending list. ``signoff run signoff/vc_slice.toml --release`` ran beside the whole run on the same databases, into a folder of its own.

Stages
------

Synthesis, placement and the clock stage gave the figures of runs 14 exactly. From the route stage on the figures differ, although the stage's inputs and thread counts are the same: global route read -130.6 ps at SS on its own parasitics, against -117.6 ps in runs 14. So the flow repeats exactly from a clean checkout as far as the clock stage only, and a figure after it can move by some picoseconds from one run to the next.

=============================================== ==================== ====================
figure                                          runs 14              runs 15
=============================================== ==================== ====================
cells at synthesis                              107,574              107,574
setup at SS, clock stage after setup repair     -168.7 ps, -100.2 ns -168.7 ps, -100.2 ns
hold at FF, clock stage                         -9.3 ps              -9.3 ps
hold cells inserted at the clock stage          2,939                2,939
setup at SS, global-route parasitics            -117.6 ps, -36.7 ns  -130.6 ps, -42.5 ns
setup at SS, extraction of the routed database  -217.1 ps, -136.9 ns -221.9 ps, -170.7 ns
hold at FF, extraction of the routed database   -15.9 ps             -20.3 ps
ECO electrical repair                           780 slew, 162 cap;   810 slew, 168 cap;
                                                1,147 buffers        1,203 buffers
hold cells inserted in the ECO stage            1,050                1,014
setup at SS, final stage                        -199.4 ps, -160.1 ns -204.9 ps, -148.3 ns
hold at FF, final stage                         -9.2 ps              -5.3 ps
slew pins over, final stage (SS and FF reports) 124                  103
standard cells, final                           119,673              119,720
cell area and utilization, final                30,612 um2, 62%      30,616 um2, 62%
=============================================== ==================== ====================

Global route ended without overflow in the route stage (38.50% of the capacity) and in the ECO stage's reroute (38.64%), and detailed routing reached zero violations in both, in 33 min 20 s and 35 min 35 s with a peak of 26.9 GB on 10 threads. Stage times on this machine: synthesis 3 minutes, floorplan and bumps 2, placement 69, clock stage 32, route 52, ECO 68, final 3 and GDS 3, so the GDS was written 3 h 52 min after the start.

The worst slew pins of the final stage are the test enables of the entry clock gates of bank 5 (``u_bank_5.g_queue[4].u_entry_gate.u_icg/SE``, 443.9 ps at SS against 320), on the test-mode net that case analysis holds at 0 in functional mode.

Sign-off
--------

The whole ``signoff run`` of ``make signoff`` began on the final database and GDS at 04:50 and ended ``SIGNOFF OPEN vc_slice (not signed off): 24 passed; open: slack, clocks, electrical`` after 104 minutes, with lock, frozen, antenna, rebuilt, levels, faults and record not applicable (lock because the clone lay outside the project's working area). It wrote its figures to ``runs/signoff.csv``.

================ ========================================================================
check            result
================ ========================================================================
pass             size, structure, design, equiv, placement, coverage, grid, bench 16/16,
                 gatesim 24/24, mutants, power (128.0 mW), lvs, crossings, rtl, macros,
                 drc, parasitics, corners, exceptions, constrained, sdc, ir (1.98% on
                 VDD, 1.85% on VSS), routing (1,384,069 um of wire on M2 to M7,
                 1,647,116 vias), goals
slack            setup -204.9 ps at SS on 3,229 of 47,717 endpoints (149.2 ns in all),
                 worst from ``u_mhu.g_buffer[0].set[3]`` through 29 cells to
                 ``g_port[1].u_port.used[1]``, none at TT or FF; hold -5.3 ps at FF on 11
                 of 47,461 endpoints (15.7 ps in all), worst ``u_bank_1.result[60]`` to
                 ``u_bank_4.g_queue[0].entry[113]/SI``, in both modes
electrical       slew over 320 ps on 95 pins at SS, 60 at TT and 58 at FF in both modes,
                 no capacitance pin; worst 443.9 ps at
                 ``u_bank_5.g_queue[4].u_entry_gate.u_icg/SE`` (SS)
clocks           clock slew 62.2 ps at TT against 60 ps on 2 of 22,196 register clock
                 pins (``u_mhu.g_entry[2].g_target[2].target[0]``), in both modes
================ ========================================================================

Against runs 14, worst setup is 5.5 ps worse and the failing endpoints 7% fewer, hold at FF 3.9 ps better with no miss at TT, ``fill_ready`` meets its output budget, and the slew pins at SS fall from 106 to 95. The worst setup path launches from the miss unit's fill buffer (its clock pin at 358.2 ps) and is captured by a port's credit count (at 302.5 ps), with 1,051 ps of data path: the logic between the miss unit's state and the ports' flow control is deeper than one period even with ideal clocks. The next paths end at the ports' skid-head clock-gate enables, as in runs 13 and runs 14. Both classes need the RTL change to the skid head and its grant that is the next step of closure, not a flow setting.

The worst slew pins are the 32 test enables of bank 5's entry clock gates on ``net10098``, which one BUFx6f repair buffer drives over about 70 x 50 um with 47 fF of wire after the ECO stage's reroute. Case analysis holds that net at 0 in functional mode, so no timing path crosses it, and only the slew limit binds.

Own checks
----------

After the sign-off run, ``make signoff`` ran the project's own checks on the same database. The target check passed all 25 items (SLVT 17.3% of 119,720 standard cells, sensor pins 2.65 and 2.32 mV of drop, no cell in the sensor's halo and no signal wire below M6 over it, pin sides and order, chains of 1,386 and 1,387 flops). The scan shift simulation passed through all 16 chains of the final netlist, and the four-state reset simulation found 12 of 12 valid, ready and alert outputs known in all 256 cycles from 8 cycles after both resets. The clock report on the clock stage's database passed latency (378.3 ps at SS), port skew (31.5 ps at SS) and slew (58.0 ps at TT) and failed its skew budget with 73.7 ps at SS against 60 ps, the miss listed as ``clock_report/skew``. Every bad-input case of these checks was caught (the target check's seven, the open pending row, a bypassed and a swapped scan flop, an undriven ``fill_ready`` in the reset simulation, a delayed clock sink and a swapped south pin), so ``make signoff`` ended ``make signoff failed in: check-clock``, as in runs 13.

Release run
-----------

``signoff run signoff/vc_slice.toml --release`` ran from 04:50 to 06:35 beside the whole run, on the same databases, into a folder of its own, and ended ``SIGNOFF FAIL vc_slice (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults``. Under the release bars an open item fails, so the three checks that stand open on their pending rows in the whole run fail there with the same figures. Its record check compared the run with the figures then committed in ``runs/signoff.csv``, those of runs 13, and passed 24 of 24 items. Release 1.0 is therefore tagged as not signed off (README, Release).

Views
-----

``make views`` ran on the final database and GDS of runs 15, beside the sign-off runs, and built every view. Every read-back passed: the abstract against the final DEF (1,167 pins compared), each timing model at SS, TT and FF under the wrapper (14 unconstrained endpoints, the tied-low response bits and the two reset pins), the netlist with each SPEF (7 drivers without a load, none unannotated) and the GDS (1,167 of 1,167 pin labels). The GDS in the views has the hash of the final stage's GDS. ``make check-views-bad-input`` printed ``FAIL lef_pins: rsp1_valid of the DEF is not in the LEF`` and ``FAIL gds_labels: pin rsp1_vld of the LEF has no label`` and exited with 0, as it must. ``make pin-order`` wrote a pin table equal to the committed one, and ``make picture`` drew the routed GDS of runs 15 (README).

``scripts/integration_figures.tcl`` (a3d3694 and 91e2c76) read the final database with the final SPEF and the functional SDC, one corner a session, for the clock and port tables of the integration notes. At SS it gives 21,857 ``clk`` register clock pins from 302.7 to 383.9 ps (mean 344.0 ps, 320.3 ps over every sink of the tree as the budgets count it) and ``fill_ready`` 4.1 ps inside its output budget.
