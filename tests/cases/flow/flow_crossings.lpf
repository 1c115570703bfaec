# clocks
FREQUENCY PORT "clock_a" 125 MHz;
LOCATE COMP "clock_a" SITE "N21";
IOBUF PORT "clock_a" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clock_b" 100 MHz;
LOCATE COMP "clock_b" SITE "H25";
IOBUF PORT "clock_b" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clock_c" 25 MHz;
LOCATE COMP "clock_c" SITE "W25";
IOBUF PORT "clock_c" IO_TYPE=LVCMOS33;

# reset and results
LOCATE COMP "rst_n" SITE "T24";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33;
LOCATE COMP "reset_out" SITE "D23";
IOBUF PORT "reset_out" IO_TYPE=LVCMOS25;
LOCATE COMP "result[0]" SITE "F22";
IOBUF PORT "result[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "result[1]" SITE "F23";
IOBUF PORT "result[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "result[2]" SITE "C23";
IOBUF PORT "result[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "result[3]" SITE "C24";
IOBUF PORT "result[3]" IO_TYPE=LVCMOS25;
