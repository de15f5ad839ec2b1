import argparse
import re
import sys


def pin_net(text, instance, pin):
    matched = re.search(r"\s\\?" + re.escape(instance) + r"\s+\([^;]*?\." + pin + r"\(([^()]*)\)", text)
    if matched is None:
        sys.exit(f"break_chains: no pin {pin} of {instance} in the netlist")
    return matched


def swap(text, first, second, pin):
    one = pin_net(text, first, pin)
    two = pin_net(text, second, pin)
    if one.start(1) > two.start(1):
        one, two = two, one
    return text[:one.start(1)] + two.group(1) + text[one.end(1):two.start(1)] + one.group(1) + text[two.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("order", help="chain_order.txt from scan_netlist.tcl")
    parser.add_argument("output")
    args = parser.parse_args()

    chains = {}
    for line in open(args.order):
        fields = line.split()
        # the database escapes the brackets of a bus bit, the netlist does not
        chains[int(fields[0])] = [name.replace("\\", "") for name in fields[1:]]
    text = open(args.netlist).read()

    # a loop inside chain 0
    text = swap(text, chains[0][100], chains[0][200], "SI")
    print(f"break_chains: SI of {chains[0][100]} and {chains[0][200]} (chain 0) swapped")

    # chains 2 and 3 crossed after their 100th flop
    text = swap(text, chains[2][100], chains[3][100], "SI")
    print(f"break_chains: SI of {chains[2][100]} (chain 2) and {chains[3][100]} (chain 3) swapped")

    # one flop of chain 4 on the other clock
    clock = pin_net(text, chains[4][100], "CLK")
    other = "clk" if clock.group(1).strip() == "cfg_clk" else "cfg_clk"
    text = text[:clock.start(1)] + other + text[clock.end(1):]
    print(f"break_chains: {chains[4][100]} (chain 4) clocked by {other}")

    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
