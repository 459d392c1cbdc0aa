# A new output port, which no output delay covers.
# Expected: unconstrained endpoints
set block [ord::get_db_block]
set port [odb::dbBTerm_create [[$block findBTerm "scan_out\[0\]"] getNet] spare_out]
$port setIoType OUTPUT
