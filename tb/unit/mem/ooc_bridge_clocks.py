# =============================================================================
# ooc_bridge_clocks.py  Clock constraints for the bridge out of context
# =============================================================================
# Both clocks a third above their targets, 50 and 100 MHz.
ctx.addClock("tile_clock", 66.67)
ctx.addClock("mem_clock", 133.33)
