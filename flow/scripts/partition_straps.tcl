# M7 straps over the partitions

# The top draws these straps from each partition's own origin, and each
# partition cuts its M6 supply pins into pieces centred on them, so that
# every placement of a partition meets its straps at the same crossings.
set partition_strap_width 0.544
set partition_strap_spacing 0.128
set partition_strap_pitch 5.4
set partition_strap_offset 2.0
