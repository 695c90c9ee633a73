# expect: io_registers
# usb_txe_n back on T3, whose tile (SPICB0) has no I/O registers
LOCATE COMP "usb_txe_n" SITE "T3";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
