# DEF of a layout database, for the checks that run in OpenROAD
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
