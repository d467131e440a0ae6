# Top global placement hook

# Drop the soft blockages (the density bands of the spine's edges and the
# slices' halos) once the cells are placed. They only steer global
# placement, and a DEF reader refuses a placement blockage that is soft as
# well as partial or tied to a component.
set soft_blockages 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr soft_blockages
  }
}
puts "global_place: removed $soft_blockages soft blockages"
