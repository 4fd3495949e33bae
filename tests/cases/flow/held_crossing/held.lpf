# ==============================================================================
# held.lpf                 Pins and clocks of the held-data test design
# ==============================================================================

# Clocks
FREQUENCY PORT "mem_clock"  100.0 MHz;
FREQUENCY PORT "tile_clock" 50.0 MHz;
LOCATE COMP "mem_clock"  SITE "H2";
LOCATE COMP "tile_clock" SITE "E11";
IOBUF PORT "mem_clock"  IO_TYPE=LVCMOS33;
IOBUF PORT "tile_clock" IO_TYPE=LVCMOS33;

# Data
LOCATE COMP "reset"      SITE "A4";
LOCATE COMP "serial_in"  SITE "B24";
LOCATE COMP "serial_out" SITE "C23";
IOBUF PORT "reset"      IO_TYPE=LVCMOS33;
IOBUF PORT "serial_in"  IO_TYPE=LVCMOS33;
IOBUF PORT "serial_out" IO_TYPE=LVCMOS33;
