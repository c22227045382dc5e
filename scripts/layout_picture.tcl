# DEF of a stage's database for scripts/layout_picture.py
read_db $::env(ODB)
write_def $::env(DEF)
