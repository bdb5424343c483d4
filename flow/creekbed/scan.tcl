# the partition's swap is generic: every flop with a scan twin, and the clock gates' test enables
source flow/lane/scan.tcl
