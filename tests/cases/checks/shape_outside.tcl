# A supply strap that runs 9 nm past the south edge of the die.
set block [ord::get_db_block]
set net [$block findNet VSS]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M7] 2000 -9 2288 5000 STRIPE
