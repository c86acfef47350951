#!/usr/bin/env python3
# two flops of chain 9 trade names, so the chain order no longer matches the stitch report
import sys

from netlist_edit import Netlist, read_chains

netlist_path, chain_path, out_path = sys.argv[1:4]
netlist = Netlist(netlist_path)
chain = read_chains(chain_path)[9]
first = chain[len(chain) // 4]
second = chain[len(chain) // 2]
netlist.rename(first, "swapped_scan_flop")
netlist.rename(second, first)
netlist.rename("swapped_scan_flop", second)
netlist.save(out_path)
print(f"chain 9: {first} and {second} trade places")
