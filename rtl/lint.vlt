`verilator_config
// package constants are shared by units that each use a few of them
lint_off -rule UNUSEDPARAM -file "*/dlrx_pkg.sv"

// The sdram reset that clears the SDRAM clock's output register also enters
// the stream FIFO's clear synchronizer in usb_clk as data.
lint_off -rule SYNCASYNCNET -file "*/ODDRX1F.sv"
