# DEF of a layout checkpoint, for the checks that read DEF
read_db $::env(ODB)
write_def $::env(DEF)
