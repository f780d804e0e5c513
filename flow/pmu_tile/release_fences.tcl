# The fences have placed every group. The tree's and the repairs' buffers
# join no group, so while the fences stand they find room only in the
# channels, far from their loads in the south-east quadrant. Released, they
# go beside their loads, and the members move only as far as legalizing takes
# them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
