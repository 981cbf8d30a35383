read_db $::env(VIEW_DB)

# every layer that the lane uses is blocked over its whole area, so the top
# routes over it on M6 and M7 only
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/pic_lane.lef
