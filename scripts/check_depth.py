#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--partition", default="rtl/spmv_partition.sv")
parser.add_argument("--distributor", default="rtl/distributor.sv")
args = parser.parse_args()

# The hardened partition's netlist has no parameters, so the equality cannot
# be an assertion across the two instances.
depths = {}
for name in (args.partition, args.distributor):
    try:
        text = open(name).read()
    except OSError as error:
        print(f"check_depth: FAIL, cannot read {name}: {error}")
        sys.exit(1)
    found = re.findall(r"parameter\s+int\s+UPDATE_QUEUE_DEPTH\s*=\s*(\d+)", text)
    if len(found) != 1:
        print(f"check_depth: FAIL, {name} has {len(found)} UPDATE_QUEUE_DEPTH defaults")
        sys.exit(1)
    depths[name] = int(found[0])

if depths[args.partition] != depths[args.distributor]:
    print(f"check_depth: FAIL, partition depth {depths[args.partition]}, distributor depth {depths[args.distributor]}")
    sys.exit(1)
print(f"check_depth: PASS, UPDATE_QUEUE_DEPTH {depths[args.partition]} in both")
