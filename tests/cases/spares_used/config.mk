# Flow settings of a metal-only fix for the floorplan check's bad case (tests/cases/spares_bad):
# spare_c01_buf2 is used as a fix would use it, spare_c00_inv1 and spare_c00_flop are listed
# but left tied, and spare_c99_nand2 is no spare of the layout.
export SPARE_USED = spare_c01_buf2 spare_c00_inv1 spare_c00_flop spare_c99_nand2
