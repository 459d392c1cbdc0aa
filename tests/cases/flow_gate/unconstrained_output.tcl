# A new output port on a functional net, which no output delay covers.
# Expected: unconstrained endpoints
set block [ord::get_db_block]
set port [odb::dbBTerm_create [[$block findBTerm pn_valid] getNet] spare_out]
$port setIoType OUTPUT
