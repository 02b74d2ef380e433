s/{sch_p0_fence_ack}/{sch_p0_fence_akc}/g
