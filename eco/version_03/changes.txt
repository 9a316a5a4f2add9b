# Spare gates and pins of the version 03 ECO, on the 2.0 netlist's own nets

# APPLY refusal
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

# Ingest tracker: stray words after the frame's last line
#
# The old stray_word is AND5 _076776_, whose input B is the frame-open decode (_013021_).
# A NAND2 of both frame_state QN outputs (_008985_, _008986_) is "frame_state is not
# WAIT" and takes its place.
driver _008985_ u_ingest.u_tracker.frame_state\[0\]$_SDFFE_PP0P_ QN
driver _008986_ u_ingest.u_tracker.frame_state\[1\]$_SDFFE_PP0P_ QN
connect spare_c09_NAND2_0 A _008985_
connect spare_c09_NAND2_0 B _008986_
connect spare_c09_NAND2_0 Y eco_frame_started
connect _076776_ B eco_frame_started

# Ingest tracker: an extra line sets line_state to BROKEN (2'b10)
#
# Both line_state flops see _038438_, the term that sets BROKEN: bit 1 through input B2
# of AO32 _076138_ (with _043051_, running and no flush), and bit 0 inverted, through INV
# _076131_, which gates every term of its load value. Two OR2 spares add extra_line,
# the OR of last_line_cut (_038433_) and the extra-line term of the done state
# (_043784_), and both pins take the OR in place of _038438_.
driver _038438_ _072606_ Y
driver _038433_ _072601_ Y
driver _043784_ _076778_ Y
connect spare_c09_OR2_0 A _038433_
connect spare_c09_OR2_0 B _043784_
connect spare_c09_OR2_0 Y eco_extra_line
connect spare_c09_OR2_1 A _038438_
connect spare_c09_OR2_1 B eco_extra_line
connect spare_c09_OR2_1 Y eco_line_broken
connect _076138_ B2 eco_line_broken
connect _076131_ A eco_line_broken
