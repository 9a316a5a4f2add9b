# Change table of release 2.1 on the 2.0 database of 40d426d (make eco at ea29baf), kept for
# that release; the build reads changes.txt.
# Spare gates and pins of the version 03 ECO, on the 2.0 netlist's own nets
#
# The refusal of accepted is NAND2 _076535_ of apply_pending (_014234_) and the
# configuration-address term (_014372_). An OR2 spare puts the APPLY address
# (_014230_, which the 2.0 netlist already decodes for APPLY's read value) beside it.
driver _014372_ _052586_ Y
driver _014230_ _052444_ Y
connect spare_c06_OR2_0 A _014372_
connect spare_c06_OR2_0 B _014230_
connect spare_c06_OR2_0 Y eco_refused_address
connect _076535_ B eco_refused_address

# Bit 0 of read_value loads NAND(_014224_, _014257_) through AO21 _052494_. An AND2
# spare with the inverted ID address (_014351_) on _014257_ sets the bit for address 00.
driver _014257_ _052471_ Y
driver _014351_ _052565_ Y
connect spare_c06_AND2_0 A _014257_
connect spare_c06_AND2_0 B _014351_
connect spare_c06_AND2_0 Y eco_read_bit0
connect _052494_ A2 eco_read_bit0
