# A buffer under a name that no step of the flow gives, as a hand edit of
# the netlist would leave it.
set block [ord::get_db_block]
odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_buffer_1
