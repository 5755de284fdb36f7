# Cardona-TQ scan shift mode

set tq_mode shift
source [file join [file dirname [info script]] tq.sdc]
