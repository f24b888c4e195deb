# DEF copy of a stage's database
read_db $::env(ODB)
write_def $::env(DEF)
