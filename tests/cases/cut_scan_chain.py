#!/usr/bin/env python3
import argparse

from netlist_edit import Netlist

parser = argparse.ArgumentParser(description="Cut one scan chain of a stitched netlist in its middle.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--chain", type=int, required=True)
args = parser.parse_args()

netlist = Netlist(args.netlist)

# CHAIN FROM ITS OUTPUT BACK
chain = []
flop, net = netlist.trace_back(f"scan_out[{args.chain}]")
while flop is not None:
    chain.append(flop)
    flop, net = netlist.trace_back(flop["pins"]["SCD"])
if len(chain) < 3 or net != f"scan_in[{args.chain}]":
    raise SystemExit(f"chain {args.chain}: {len(chain)} flops traced from scan_out back to {net}, not to scan_in")
chain.reverse()

# CUT
# The middle flop shifts a constant in, so every flop behind it loses the pattern.
middle = chain[len(chain) // 2]
netlist.reconnect(middle, "SCD", "scan_case_low")
netlist.write(args.output, "  wire scan_case_low;\n  sg13g2_tielo scan_case_tie (.L_LO(scan_case_low));\n")
print(f"cut_scan_chain: chain {args.chain}, flop {len(chain) // 2 + 1} of {len(chain)} ({middle['name']}) shifts in 0")
