# DEF of a stage database, for the layout picture
read_db $::env(GSR_ODB)
write_def $::env(GSR_DEF)
