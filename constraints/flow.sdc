# Cardona-TQ flow mode

set tq_mode flow
source [file join [file dirname [info script]] tq.sdc]
