# ==============================================================================
# net_ooc_clocks.py        Clock constraints for out-of-context net runs
# ==============================================================================
#
# nextpnr-ecp5 --pre-pack script. NET_OOC_CLOCKS holds name=MHz pairs, each a
# third above the clock's target.
import os

for pair in os.environ["NET_OOC_CLOCKS"].split():
    name, frequency = pair.split("=")
    ctx.addClock(name, float(frequency))
