read_db $::env(VIEW_DB)

# every layer that the block uses is blocked over its whole area, so the
# level above routes over it on the layers above
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$::env(VIEW_NAME).lef
