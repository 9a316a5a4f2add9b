# Change table of the version 03 ECO on the 2.0 database built with the ingest mend in main's
# RTL (6_final.def 63b0f729...), which release 2.2 no longer uses. It ran as changes.txt with
# make eco at a8ecc7e; the build reads changes.txt.
# Spare gates and pins of the version 03 ECO, on the 2.0 netlist's own nets
#
# The refusal of accepted is NAND2 _076718_ of apply_pending (_013955_) and the
# configuration-address term (_013978_). The APPLY address is decoded only on a net routed
# up to M4, so two spares take its complement (_013999_) instead: an INV of the
# configuration term and a NAND2 of both give configuration or APPLY.
driver _013978_ _052319_ Y
driver _013999_ _052340_ Y
connect spare_c09_INV_0 A _013978_
connect spare_c09_INV_0 Y eco_config_address_n
connect spare_c09_NAND2_0 A eco_config_address_n
connect spare_c09_NAND2_0 B _013999_
connect spare_c09_NAND2_0 Y eco_refused_address
connect _076718_ B eco_refused_address

# Bit 0 of read_value loads AO32 _052316_, whose input A2 is the OR5 of the read terms
# (_013973_). An OR2 spare with the ID address decode (_013980_) there sets the bit for
# address 00.
driver _013973_ _052314_ Y
driver _013980_ _052321_ Y
connect spare_c09_OR2_0 A _013973_
connect spare_c09_OR2_0 B _013980_
connect spare_c09_OR2_0 Y eco_read_bit0
connect _052316_ A2 eco_read_bit0
