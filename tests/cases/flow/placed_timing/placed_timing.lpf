# ==============================================================================
# placed_timing.lpf        Pins and clocks of the station test design
# ==============================================================================

# Clocks
FREQUENCY PORT "clock_a" 100.0 MHz;
FREQUENCY PORT "clock_b" 100.0 MHz;
LOCATE COMP "clock_a" SITE "H2";
LOCATE COMP "clock_b" SITE "E11";
IOBUF PORT "clock_a" IO_TYPE=LVCMOS33;
IOBUF PORT "clock_b" IO_TYPE=LVCMOS33;

# Data
LOCATE COMP "serial_in" SITE "A4";
LOCATE COMP "result[0]" SITE "B24";
LOCATE COMP "result[1]" SITE "C23";
LOCATE COMP "result[2]" SITE "C24";
LOCATE COMP "result[3]" SITE "D23";
IOBUF PORT "serial_in" IO_TYPE=LVCMOS33;
IOBUF PORT "result[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "result[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "result[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "result[3]" IO_TYPE=LVCMOS33;
