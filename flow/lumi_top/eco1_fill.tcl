# DATABASE FILL OF THE CHANGED TOP
read_db $::env(ECO_CHANGED_DB)
source $::env(ECO_FILL_SCRIPT)
write_db $::env(ECO_FILL_DB)
