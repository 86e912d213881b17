set bsf_mode func
source [file join [file dirname [info script]] bsf_channel.sdc]
