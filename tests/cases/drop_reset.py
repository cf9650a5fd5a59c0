#!/usr/bin/env python3
import argparse

from netlist_edit import Netlist

parser = argparse.ArgumentParser(description="Take the reset off one flop of a netlist.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--flop", required=True, help="net that the flop's Q drives, such as u_regs.cfg_enable")
args = parser.parse_args()

netlist = Netlist(args.netlist)

flops = [instance for instance in netlist.instances
         if instance["cell"].startswith(("sg13g2_sdfr", "sg13g2_dfr")) and instance["pins"].get("Q") == args.flop]
if len(flops) != 1:
    raise SystemExit(f"{args.flop}: {len(flops)} flops drive it, expected one")

flop = flops[0]
old_reset = flop["pins"]["RESET_B"]
netlist.reconnect(flop, "RESET_B", "reset_case_high")
netlist.write(args.output, "  wire reset_case_high;\n  sg13g2_tiehi reset_case_tie (.L_HI(reset_case_high));\n")
print(f"drop_reset: {flop['name']} takes RESET_B from a tie-high cell instead of {old_reset}")
