# ABSTRACT
# The chip sees the block as pins and blockages: every layer that the block uses is closed over its area.
read_db $::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
