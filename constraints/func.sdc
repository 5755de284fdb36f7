# Cardona-TQ functional mode

set tq_mode func
source [file join [file dirname [info script]] tq.sdc]
