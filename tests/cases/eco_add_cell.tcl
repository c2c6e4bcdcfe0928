# eco_add_cell.tcl  Bad input of the ECO stage (make eco-bad): an edit that
# adds a buffer, which no metal-only change may do. The stage must stop
# with FLW 957 and write no database.
set master [[ord::get_db] findMaster sg13g2_buf_1]
set inst   [odb::dbInst_create $block $master eco_bad_added_buffer]
