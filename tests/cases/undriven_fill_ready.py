#!/usr/bin/env python3
# the cell driving fill_ready drives a dangling net instead, so the port floats
import sys

from netlist_edit import Netlist

netlist_path, out_path = sys.argv[1:3]
netlist = Netlist(netlist_path)
name, pin = netlist.driver("fill_ready")
if name is None:
    raise SystemExit("nothing drives fill_ready")
netlist.add_wire("fill_ready_cut")
netlist.connect(name, pin, "fill_ready_cut")
netlist.save(out_path)
print(f"fill_ready: {name} no longer drives it")
