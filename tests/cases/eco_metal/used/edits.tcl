# an earlier change has taken the inverter's input
set spare [[ord::get_db_block] findInst spare_d000_inv_0]
$spare setDoNotTouch 0
[[$spare findITerm A] getNet] setDoNotTouch 0
[$spare findITerm A] disconnect
[$spare findITerm A] connect [[ord::get_db_block] findNet _13689_]
eco_use spare_d000_inv_0 inv
