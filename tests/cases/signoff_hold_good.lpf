# Pins of the hold check case
LOCATE COMP "lane" SITE "C2";
IOBUF PORT "lane" IO_TYPE=LVCMOS25;
