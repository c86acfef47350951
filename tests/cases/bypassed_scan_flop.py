#!/usr/bin/env python3
# the middle flop of chain 5 is left out of the shift path: its successor takes the flop's own scan input
import sys

from netlist_edit import Netlist, read_chains

netlist_path, chain_path, out_path = sys.argv[1:4]
netlist = Netlist(netlist_path)
chain = read_chains(chain_path)[5]
middle = len(chain) // 2
netlist.connect(chain[middle + 1], "SI", netlist.pins(chain[middle])["SI"])
netlist.save(out_path)
print(f"chain 5: {chain[middle + 1]} now shifts from the input of {chain[middle]}")
