# SETUP REPAIR AT PLACEMENT
# The stock placement stage only fixes slew, capacitance and fanout. Setup is
# repaired here, before detailed placement legalizes the new cells.
estimate_parasitics -placement
repair_timing_helper -setup
