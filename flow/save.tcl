# Database and DEF of a finished stage
write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
