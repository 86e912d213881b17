set bsf_mode shift
source [file join [file dirname [info script]] bsf_top.sdc]
