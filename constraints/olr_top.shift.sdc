set mode shift
set core_period 10000
source [file join [file dirname [info script]] olr_top.sdc]
