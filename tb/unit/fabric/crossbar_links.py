#!/usr/bin/env python3
# =============================================================================
# crossbar_links.py  Crossbar link list for the crossbar testbench
# =============================================================================
#
# Written straight from the placement model, without the include generator, so
# the testbench checks the generated table too. One hex value per line:
# 144 port sources (4 * port + code - 1), 64 pipe feeders and 64 write-channel
# feeders (8 * input + code - 1), 1f where a code has no feeder.

import importlib.util
import sys

placement_path, output_path = sys.argv[1], sys.argv[2]
spec = importlib.util.spec_from_file_location("placement", placement_path)
placement = importlib.util.module_from_spec(spec)
spec.loader.exec_module(placement)

lines = []
for port in placement.PORTS:
    channels, pipes = placement.PORT_SOURCES[port]
    lines += ["%02x" % channel for channel in channels]
    lines += ["%02x" % (8 + pipe) for pipe in pipes]

for feeders_of in (placement.pipe_feeders, placement.channel_feeders):
    for number in range(8):
        feeders = [placement.OUTPUTS.index(output) for output in feeders_of(number)]
        lines += ["%02x" % output for output in feeders] + ["1f"] * (8 - len(feeders))

with open(output_path, "w") as handle:
    handle.write("\n".join(lines) + "\n")
