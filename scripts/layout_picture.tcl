# usage: openroad -exit -no_init scripts/layout_picture.tcl with DATABASE and DEF set in the environment
read_db $::env(DATABASE)
write_def $::env(DEF)
