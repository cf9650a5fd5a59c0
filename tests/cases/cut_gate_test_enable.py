#!/usr/bin/env python3
import argparse

from netlist_edit import Netlist

parser = argparse.ArgumentParser(description="Tie the test enable of one clock gate of a netlist low.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--gate", required=True, help="instance name, such as u_scan_clock_gate.u_cell")
args = parser.parse_args()

netlist = Netlist(args.netlist)

gates = [instance for instance in netlist.instances
         if instance["cell"] == "sg13g2_slgcp_1" and instance["name"].lstrip("\\") == args.gate]
if len(gates) != 1:
    raise SystemExit(f"{args.gate}: {len(gates)} clock gates of that name, expected one")

gate = gates[0]
old_enable = gate["pins"]["SCE"]
netlist.reconnect(gate, "SCE", "gate_case_low")
netlist.write(args.output, "  wire gate_case_low;\n  sg13g2_tielo gate_case_tie (.L_LO(gate_case_low));\n")
print(f"cut_gate_test_enable: {args.gate} takes SCE from a tie-low cell instead of {old_enable}")
