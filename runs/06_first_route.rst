First routing
=============

The route stage was run on the clock tree database of runs 05: pin access, global route, the cut report, timing at global-route parasitics, detailed route on 14 threads. Four attempts were needed before detailed routing started.

================================================ ===========================================================
attempt                                          outcome
================================================ ===========================================================
adjustments 0.5 on M2 and 0.25 on M3 to M7,      overflow iterations at one to three minutes each, stopped
30 overflow iterations                           at iteration 19 after 25 minutes
adjustments 0.25 and 0.1, 10 iterations, then    global route without overflow in 3 minutes; hold repair at
``repair_design`` and hold repair                global-route parasitics rerouted after every buffer (430
                                                 iterations in 12 minutes, hold TNS at FF -70 to -61 ns),
                                                 stopped
same without hold repair                         ``repair_design`` took setup at SS from -321 to -568 ps and
                                                 FF setup from +121 to -25 ps; ``detailed_route`` then
                                                 stopped on ``-bottom_routing_layer`` (DRT-0509)
same without repair, database saved before       see below
detailed routing
================================================ ===========================================================

Global route with 0.25 on M2 and 0.1 above ended without overflow:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          7487337       2258683           30.17%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:03:02

Guides crossing each cut of the floorplan against the tracks along it (the sensor line is the vertical line through the sensor, across the crossbar band):

============= ======= ======= ======= =======
cut           M2/M3   M4/M5   M6/M7   all
============= ======= ======= ======= =======
centre, band  36.0%   55.9%   50.0%   46.2%
centre, array  1.0%   0.6%    30.8%   8.3%
sensor        61.3%   50.6%   39.9%   52.4%
mouth 0       48.5%   21.1%   0.7%    28.0%
mouth 1       71.0%   42.9%   7.8%    46.5%
mouth 2       68.4%   57.5%   9.8%    50.6%
mouth 3       61.0%   22.6%   2.0%    34.2%
============= ======= ======= ======= =======

Timing at global-route parasitics, before any repair:

.. code-block:: text

   SS setup wns_ps -320.6 tns_ps -419540.2
   SS hold wns_ps -108.7 tns_ps -32997.2
   FF setup wns_ps 120.7 tns_ps 0.0
   FF hold wns_ps -119.5 tns_ps -75324.1

The overflow seen around the sensor keep-out on an earlier netlist (review DR-11) did not recur: the sensor line is at 52% of its tracks and no layer overflows. The route stage now saves the global-routed database (``grt``) ahead of detailed routing and repairs nothing; electrical and timing repair are left to an ECO on extracted parasitics.

Detailed routing of the fourth attempt was still in its first iteration when the session ended, so no routed database was saved. Its progress report at 16 minutes:

.. code-block:: text

   Completing 30% with 22535 violations.
   Completing 50% with 22535 violations.
   elapsed time = 00:16:00, memory = 37465.14 (MB).

At 37 GB on 14 threads the router uses most of the machine's 47 GB, so the next attempt should run on fewer threads or with the global route's adjustments raised again. Not read: detailed-route violations after repair iterations, antennas, fill, extraction, GDS.
