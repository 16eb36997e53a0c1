# Bad lane utilization: 3,000 large buffers more than the lane holds

set master [[ord::get_db] findMaster sg13g2_buf_16]
for {set index 0} {$index < 3000} {incr index} {
  odb::dbInst_create [ord::get_db_block] $master bad_extra_$index
}
