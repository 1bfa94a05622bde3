# A hold buffer's name on a gate: the flow's hold repair inserts only
# buffers, so the name no longer tells the class.
set block [ord::get_db_block]
odb::dbInst_create $block [[ord::get_db] findMaster NAND2x1_ASAP7_75t_R] hold_gate_1
