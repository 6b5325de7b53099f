#!/usr/bin/env python3
"""Workload power of the spare flops and of the clock buffers that serve only them."""
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: spare_clock.py NETLIST INSTANCES_TSV")
netlist_file, power_file = sys.argv[1:]

power = {}
with open(power_file) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header[:1] != ["instance"] or "total_w" not in header:
        sys.exit(f"spare_clock: {power_file} has no instance and total_w columns")
    total = header.index("total_w")
    for line in table:
        fields = line.rstrip("\n").split("\t")
        power[fields[0]] = float(fields[total])

text = open(netlist_file).read()
cells = {}
pins = {}
for match in re.finditer(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\((.*?)\);", text, re.S | re.M):
    cells[match.group(2)] = match.group(1)
    pins[match.group(2)] = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", match.group(3))}

drivers = {}
loads = {}
for name, connections in pins.items():
    for pin, net in connections.items():
        if pin in ("X", "Y", "Q", "GCLK", "L_LO", "L_HI"):
            drivers[net] = name
        else:
            loads.setdefault(net, []).append(name)

spare = re.compile(r"spare_\d+_flop$")
flops = [name for name in cells if spare.match(name)]
if not flops:
    sys.exit(f"spare_clock: no spare flop in {netlist_file}")
missing = [name for name in flops if name not in power]
if missing:
    sys.exit(f"spare_clock: {len(missing)} spare flops have no power, {missing[0]} first")

# Walk up from each flop while the driver serves spare flops alone
serving = set()
for flop in flops:
    net = pins[flop]["CLK"]
    driver = drivers.get(net)
    while driver and "A" in pins[driver] and all(spare.match(load) or load in serving for load in loads.get(net, [])):
        serving.add(driver)
        net = pins[driver]["A"]
        driver = drivers.get(net)

flop_mw = sum(power[name] for name in flops) * 1e3
buffer_mw = sum(power.get(name, 0.0) for name in serving) * 1e3
print(f"spare flops: {len(flops)} at {flop_mw:.3f} mW, {len(serving)} clock buffers that serve only them "
      f"at {buffer_mw:.3f} mW, {flop_mw + buffer_mw:.3f} mW in all")
