# htm_home functional mode, read after func.sdc: the banks' scan_in pins; times in ps
#
# Setup to the banks' scan_in pins is not checked in this mode. In each bank, scan_in reaches only
# the SI pins of scan flops whose SE comes from the bank's scan_en pin, and at the top every
# bank's scan_en pin comes from the scan_en port, which this mode holds at 0 (func.sdc); a scan
# flop loads SI only while SE is 1. No value at a bank's scan_in can then change a register in
# this mode. The banks' timing views keep an unconditional setup arc on scan_in, so without this
# exception the head flops' wires from the west edge to the banks (about 550 um) would be timed
# at the functional clock. Proof: 'make check-scan-in', on both layouts, with a bad input that it
# fails on ('make check-scan-in-fault'). The shift mode times these paths at its 10 ns clock,
# setup and hold, and the hold check stays here. The exception names the pins with -through,
# so that it holds both where the banks are timing views (their scan_in pins are endpoints)
# and in flat timing (hierarchical pins, with the paths going on to the flops' SI pins).
set_false_path -setup -through [get_pins u_bank*/scan_in*]
