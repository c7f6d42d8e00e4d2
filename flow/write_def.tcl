# Placed design as DEF, which OpenROAD and sign-off read
read_db $::env(FLOW_ODB)
write_def $::env(FLOW_DEF)
