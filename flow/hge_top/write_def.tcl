# Placed hge_top as DEF

read_db $::env(HGE_TOP_ODB)
write_def $::env(HGE_TOP_DEF)
