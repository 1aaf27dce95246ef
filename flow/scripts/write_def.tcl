# Stage database to DEF

read_db $::env(RESULTS)/$::env(STAGE).odb
write_def $::env(RESULTS)/$::env(STAGE).def
write_verilog $::env(RESULTS)/$::env(STAGE).v
