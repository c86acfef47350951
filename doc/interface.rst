Silverton-VC interface
======================

This document gives what is seen at the ports and registers of ``vc_slice``. A testbench that follows it needs nothing else.

Ports
-----

============================== ========= ======= ====== ====================================================
port                           direction width   edge   use
============================== ========= ======= ====== ====================================================
``clk``                        in        1       north  core clock, 941 ps
``rst_n``                      in        1       north  core reset, active low, asynchronous
``test_mode``                  in        1       north  1 in scan shift, else 0
``scan_en``                    in        1       north  1 in scan shift, else 0
``mreq_valid``                 out       1       south  memory request valid
``mreq_ready``                 in        1       south  memory request ready
``mreq_payload``               out       112     south  memory request
``fill_valid``                 in        1       south  fill beat valid
``fill_ready``                 out       1       south  fill beat ready
``fill_payload``               in        128     south  fill beat
``reqN_valid``                 in        1       south  request valid, port N = 0 to 3
``reqN_ready``                 out       1       south  request ready
``reqN_payload``               in        112     south  request
``rspN_valid``                 out       1       south  response valid
``rspN_ready``                 in        1       south  response ready
``rspN_payload``               out       80      south  response
``ring_clk``                   in        1       west   ring clock, 250 MHz, asynchronous to ``clk``
``ring_rst_n``                 in        1       west   ring reset, active low, asynchronous
``ring_in_valid``              in        1       west   ring packet valid
``ring_in_payload``            in        48      west   ring packet
``ring_out_valid``             out       1       east   ring packet valid
``ring_out_payload``           out       48      east   ring packet
``thermal_alert``              out       1       east   over-temperature alert, synchronous to ``clk``
``scan_in``                    in        16      west   scan chain inputs
``scan_out``                   out       16      east   scan chain outputs
============================== ========= ======= ====== ====================================================

Every valid/ready port transfers at a rising edge of ``clk`` at which both are high. A sender holds valid high and its payload stable until the transfer. The slice's ready outputs may fall without a transfer. The network stop and the memory side may hold their ready inputs low for any time.

The core's traffic does not depend on ``ring_clk``, which may stop. The core takes its configuration from the ring only while ``ring_clk`` runs, and after power-up only once ``ring_clk`` has run through a ring reset.

Pin order
---------

The south edge faces the network stop and takes its pins in the stop's order. From west to east it carries the ``mreq`` group, the ``fill`` group, and then for each port from 0 to 3 its request group (``reqN``) followed by its response group (``rspN``). Inside a group ``valid`` comes first, then ``ready``, then the payload from bit 0 up, so the edge runs from ``mreq_valid`` to ``rsp3_payload[79]``. It holds 1,028 pins.

The west edge carries, from south to north, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_payload`` from bit 0 up and ``scan_in`` from bit 0 up. The east edge carries ``ring_out_valid``, ``ring_out_payload``, ``thermal_alert`` and ``scan_out`` in the same way. ``scan_en``, ``test_mode``, ``clk`` and ``rst_n`` sit in that order, west to east, at the middle of the north edge. The layer and position of every pin are listed in Silverton-VC pin order.

Requests and responses
----------------------

=========== =========== =========================================================
field       bits        meaning
=========== =========== =========================================================
address     [38:0]      element address ``A`` (8-byte elements)
store       [39]        0 load, 1 store
id          [47:40]     transaction ID, returned in the response
data        [111:48]    store data, ignored for a load
=========== =========== =========================================================

Every accepted request gets exactly one response on the response port of the same number. A load is answered with the element's value. A store writes the whole element and is answered with an acknowledgement whose data field is 0. Responses of one port may return in any order, and the network stop matches them by ID. The IDs of a port's requests in flight must be distinct.

=========== =========== =========================================================
field       bits        meaning
=========== =========== =========================================================
data        [63:0]      load data, 0 for a store
id          [71:64]     the request's transaction ID
status      [79:72]     how the request was served (below)
=========== =========== =========================================================

=========== =================================================================================
status bit  set when
=========== =================================================================================
0           the request was a store
1           the response comes from a lookup that hit
2           the response was forwarded from a fill
3           the forwarded load was merged into a line already in flight (0 if it allocated)
4           the request was replayed through its bank before it was answered
7:5         never (0)
=========== =================================================================================

A load hit, or a store whether it hits or misses, is answered 5 cycles after it is accepted when there is no contention. A store is acknowledged at its own lookup, so its response never has status bit 4 set. If a request is accepted at edge ``e``, ``rspN_valid`` is high with its response from edge ``e + 4``, so the network stop can take it at edge ``e + 5``.

Memory side
-----------

``mreq`` carries two kinds of request in the payload layout of a request. Every request to one slice must carry that slice's own ``A[8:3]``. Requests with the same ``A[38:9]`` and different ``A[8:3]`` name the same line of the slice, so a memory model that keys lines by the full address sees them as aliases. A line read has ``store`` 0, ``address`` = the allocating load's ``A`` with bits [2:0] cleared (its ``A[8:3]`` kept), and ``id`` = the miss entry number (0 to ``MHU_ENTRIES`` - 1). A write-through store has ``store`` 1 and the store's own address, ID and data. The memory side must keep line reads and stores in the order it accepts them, answer no store, and answer each line read with one line of four fill beats.

Lines return in the order of their line reads. Beat ``k`` of a line (``k`` = 0 to 3, in order) carries element ``2k`` in [63:0] and element ``2k + 1`` in [127:64]. A line's beats need not be back to back. The memory side must send no beat that was not requested. The slice is specified for a memory whose first beat arrives 160 cycles after its line read leaves, and works for any latency.

The stores that reach ``mreq`` for one element appear in the order in which they take effect in the slice, and a line read follows every earlier store to its line.

Ordering at the ports
---------------------

These outcomes hold wherever requests meet on one element, line, set, bank or queue.

================================================================ ==========================================================================
case                                                             outcome
================================================================ ==========================================================================
two requests to one element from one port                        they take effect in the order the port accepted them
a store, then a load of its element from another port            the load returns the store's data (or a later store's) if it was accepted after the store's response was taken
two requests to one element from different ports, neither        the order is free; exactly one of the two orders is seen, by every later load and by memory
accepted after the other's response was taken
requests to one bank from several ports                          the bank keeps serving the port it served last for up to eight
                                                                 requests in a row, and then serves first the port with the
                                                                 largest lag (specification, Issue rules), which can be the same
                                                                 port again; ties in round robin order. Port 0 is first after a
                                                                 core reset. The count of a hold is kept through cycles in which
                                                                 the bank grants no port and ends only with a grant to another
                                                                 port or the eighth grant. While the request is its port's head
                                                                 in every cycle and no issue rule holds it, at most 411 requests
                                                                 of other ports to that bank are issued ahead of it.
responses of one port                                            any order
a load to a line in flight (missed earlier, fill not finished)    merged; answered when the fill writes its element, with a value allowed by the two rows above
a store to a line in flight                                      written through at once, acknowledged, and applied to the line when it is filled
a ninth load to a line in flight, or a load whose lookup         answered after the line is filled, with a value no older than every earlier request to that line sees (status bit 4); its response keeps the free order of the responses of one port
raced its line's fill
a store to a line that is not cached and not in flight           written through only; the line is not allocated
a load miss when all ``MHU_ENTRIES`` entries are busy             waits in its bank's outbound queue; other banks' messages go on, and a port whose head waits for that bank waits with it
line reads and write-through stores of different banks           the order between banks is free
================================================================ ==========================================================================

Resets
------

``rst_n`` resets the core, the network stop interface and the memory side interface. ``rst_n`` must stay low for at least 20 cycles of ``clk``, so that the ring domain sees every core reset, and must rise meeting setup and hold to a rising edge of ``clk``; if it does not, each count below may be one edge later. Counting the first rising edge of ``clk`` at which ``rst_n`` is high as edge 1, ``reqN_ready`` and ``fill_ready`` are low up to and including edge 35 and high at edge 36. While ``rst_n`` is low, every ready and valid output of the core domain (``reqN_ready``, ``rspN_valid``, ``mreq_valid``, ``fill_ready``) is low from at most one ``clk`` period (941 ps) after it falls, so no transfer completes at a later edge. A transfer at the first rising edge of ``clk`` after ``rst_n`` falls may still complete at the pins, and is dropped with everything else in flight. ``thermal_alert`` is not reset and keeps following the sensor. Everything in flight in the core is dropped, so the network stop and the memory side must be reset with it. The ring registers keep their values, and the core takes the current configuration during its tag walk.

``ring_rst_n`` resets the ring node. It has no minimum low time, and must rise meeting setup and hold to a rising edge of ``ring_clk``. Counting the first rising edge of ``ring_clk`` at which ``ring_rst_n`` is high as ring edge 1, ``ring_in_valid`` is first taken at ring edge 4, where it is served like a packet at any later edge. While ``ring_rst_n`` is low, ``ring_out_valid`` is low from at most one ``ring_clk`` period after it falls, so a packet may still leave at the first rising edge of ``ring_clk`` after the fall. The core's traffic goes on during a ring reset.

The ring registers take their reset values at the first rising edge of ``ring_clk`` after ``ring_rst_n`` falls, and hold them while ``ring_rst_n`` is low. A core that leaves its reset meanwhile takes them in its walk, and a running core takes them once after the ring reset ends, within 16 core cycles of ring edge 4. If ``clk`` is stopped across the ring reset, the core takes them within 16 core cycles of the restart. A ring reset that begins less than three ring cycles after ``rst_n`` rises may reach the core before it ends, and the core then also takes the reset values at once.

In test mode (``test_mode`` 1) both resets are held inactive inside the slice.

Register ring
-------------

A ring packet has 48 bits.

=========== =========== ==================================================
field       bits        meaning
=========== =========== ==================================================
data        [31:0]      write data, or read data in a response
address     [39:32]     register address
hop         [45:40]     hop count
write       [46]        1 write, 0 read
response    [47]        1 for a response
=========== =========== ==================================================

A packet taken at ring edge ``n`` leaves on ``ring_out`` from ring edge ``n``, so it is seen by the next node at ring edge ``n + 1``. A packet with hop count 0 and response bit 0 is served by the slice: it leaves as a response with the response bit set, the same address, hop count and write bit, and the data field holding the register's value after the access. A write takes effect at the edge that takes the packet. Every other packet leaves unchanged except for its hop count, which is decremented modulo 64. ``ring_out_valid`` follows ``ring_in_valid`` by one ring cycle. The ring has no back-pressure.

======= ==================== ====== ============ ================================================================
address name                 access reset        fields
======= ==================== ====== ============ ================================================================
0x00    IDENT                read   0x56430001   constant
0x01    CONFIG               rw     0x00000001   [0] counters enabled, [1] way 1 not allocated by fills
0x02    SENSOR_CTRL          rw     0x00000040   [0] sensor enable, [6:1] sensor trim (reset 32)
0x03    SENSOR_STATUS        read   0x00000000   [9:0] last code, [16] alert, [17] a code was taken since SENSOR_CTRL bit 0 last rose (kept while disabled)
0x04    SNAPSHOT_STATUS      read   0x00000001   [0] counter copy stale, [1] core in reset
0x10    LOAD_HITS            read   0x80000000   [30:0] count, [31] stale
0x11    LOAD_MISSES          read   0x80000000   as above
0x12    STORE_HITS           read   0x80000000   as above
0x13    STORE_MISSES         read   0x80000000   as above
0x14    MERGES               read   0x80000000   as above
0x15    FORWARDS             read   0x80000000   as above
0x16    REPLAYS              read   0x80000000   as above
0x17    FILLS                read   0x80000000   as above
======= ==================== ====== ============ ================================================================

Unused bits read 0. Writes to read-only or unmapped addresses are ignored, and reads of unmapped addresses return 0.

CONFIG bit 0 enables the core's event counters. Bit 1 makes every fill choose way 0, so each set holds one line (a direct-mapped cache). The core acts on a CONFIG write within 16 core cycles of the ring edge that takes it. ``clk`` may stop, but must run faster than ``ring_clk`` whenever CONFIG is written, because the core samples a toggle for each write and two writes that it does not sample between cancel.

The counters count core events while CONFIG bit 0 is set, 31 bits wide, wrapping. Loads and stores are counted at each lookup, replayed ones too. MERGES counts loads recorded as targets of an entry that already existed, FORWARDS forwarded responses, REPLAYS operations entering the replay queue, and FILLS tag writes of fills. The ring reads a copy that is refreshed at least every 8 ring cycles while the core runs, without waiting on the core. While the core runs, a read without the stale bit holds every event counted more than 12 ring cycles before it. The stale bit is set while the core is in reset and whenever the copy has not been refreshed for 16 ring cycles. A core reset clears the counters, and the first copy after it holds counts from after the reset. After a ring reset the counters read 0x80000000 until the first copy, which holds a snapshot taken after the ring reset ends.

Thermal sensor
--------------

The sensor ``u_sensor`` is clocked by ``ring_clk``. SENSOR_CTRL drives its enable and trim. While enabled its 10-bit code is taken into SENSOR_STATUS at every ring edge. Its over-temperature alert is asynchronous. It is read in SENSOR_STATUS bit 16 through a two-flop synchronizer on ``ring_clk``, and leaves the slice as ``thermal_alert`` through a two-flop synchronizer and an output register on ``clk``, so ``thermal_alert`` follows the alert within four core cycles.
