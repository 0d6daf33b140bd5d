# The final stage connects the supplies of every cell that repair added, and the check needs them.
read_db $::env(DATABASE)
global_connect
write_db $::env(OUTPUT)
