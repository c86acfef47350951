#!/usr/bin/env python3
# The flop nearest rsp2_valid is made to hold its own value through
# an inverter from QN to D, so that reset never reaches it.
import sys
from collections import deque

from netlist_edit import OUTPUT_PINS, Netlist

netlist_path, out_path = sys.argv[1:3]
netlist = Netlist(netlist_path)
waiting = deque(["rsp2_valid"])
seen = set()
while waiting:
    name, pin = netlist.driver(waiting.popleft())
    if name is None:
        continue
    if netlist.master(name).startswith(("SDFH", "DFFHQN")):
        break
    for input_pin, net in netlist.pins(name).items():
        if input_pin not in OUTPUT_PINS and net not in seen and "'" not in net:
            seen.add(net)
            waiting.append(net.lstrip("\\"))
else:
    raise SystemExit("no flop drives rsp2_valid")

netlist.add_wire("hold_loop")
netlist.add(f" INVx1_ASAP7_75t_R hold_loop_inverter (.A({netlist.pins(name)['QN']}),\n    .Y(hold_loop));")
netlist.connect(name, "D", "hold_loop")
netlist.save(out_path)
print(f"rsp2_valid: {name} holds its own value")
