# clock and mode straps
FREQUENCY PORT "clk25" 25 MHz;
LOCATE COMP "clk25" SITE "W25";
IOBUF PORT "clk25" IO_TYPE=LVCMOS33;
LOCATE COMP "mode_a" SITE "H24";
IOBUF PORT "mode_a" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "mode_b" SITE "J24";
IOBUF PORT "mode_b" IO_TYPE=LVCMOS33 PULLMODE=DOWN;

# status outputs
LOCATE COMP "status[0]" SITE "AA25";
IOBUF PORT "status[0]" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW;
LOCATE COMP "status[1]" SITE "AA23";
IOBUF PORT "status[1]" IO_TYPE=LVCMOS33;

# bus
LOCATE COMP "ft_be[0]" SITE "N26";
IOBUF PORT "ft_be[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "ft_be[1]" SITE "V23";
IOBUF PORT "ft_be[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "mdio" SITE "F23";
IOBUF PORT "mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;

# differential clock, its complement takes F1
LOCATE COMP "hr_ck" SITE "F2";
IOBUF PORT "hr_ck" IO_TYPE=LVCMOS18D SLEWRATE=FAST;
