set pseq_mode flow
source [file join $::env(PSEQ_ROOT) constraints pseq_func.sdc]
