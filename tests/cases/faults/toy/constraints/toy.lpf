FREQUENCY PORT "clock" 100 MHz;
LOCATE COMP "clock" SITE "N21";
IOBUF PORT "clock" IO_TYPE=LVCMOS25;
LOCATE COMP "reset" SITE "T24";
IOBUF PORT "reset" IO_TYPE=LVCMOS33;
LOCATE COMP "count[0]" SITE "F22";
IOBUF PORT "count[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "count[1]" SITE "F23";
IOBUF PORT "count[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "count[2]" SITE "C23";
IOBUF PORT "count[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "count[3]" SITE "C24";
IOBUF PORT "count[3]" IO_TYPE=LVCMOS25;
