# Release 1.3 spare map on the release 1.2 layout (flow variant spare_eco)
# connect INSTANCE PIN NET, disconnect INSTANCE PIN; a net that does not yet
# exist is created

# ID REVISION
# Read value bits 0 and 1 gain the ID read term: a NAND2 of the bit's
# inverted read multiplexer and the ID bits' inverted read load, in place of
# the inverters _42357_ and _42373_.
connect spare53_nand2x1_1 A _15961_
connect spare53_nand2x1_1 B _16090_
connect spare53_nand2x1_1 Y eco2_read_bit0
connect _42363_ A1 eco2_read_bit0
disconnect _42357_ Y
connect spare53_nand2x1_2 A _15977_
connect spare53_nand2x1_2 B _16090_
connect spare53_nand2x1_2 Y eco2_read_bit1
connect _42374_ A1 eco2_read_bit1
disconnect _42373_ Y
