set pseq_mode shift
source [file join [file dirname [info script]] pseq_func.sdc]
