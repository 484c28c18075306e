# Apply an edit script to a database

read_db $::env(EDIT_DB)
source $::env(EDIT_TCL)
write_db $::env(EDIT_DB)
