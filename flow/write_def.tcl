# Save a flow database as DEF for the picture, the checks and sign-off
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
