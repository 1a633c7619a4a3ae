set block [ord::get_db_block]

# BANK REGIONS
# The regions of the place hook only guided placement. Sign-off's placement
# check reads every region as a fence and fails the repair and tree buffers
# that share their rows, so the final database leaves them out.
set regions 0
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
    incr regions
}
puts "finish: $regions placement regions removed"
