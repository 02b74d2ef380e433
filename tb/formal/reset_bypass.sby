[tasks]
good
bad

[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
good: read -formal pseq_reset_sync.sv pseq_reset_bypass.sv
bad: read -formal pseq_reset_sync.sv pseq_reset_bypass.sv
good: chparam -set CHECKED_MODE 1 pseq_reset_bypass
bad: chparam -set CHECKED_MODE 0 pseq_reset_bypass
prep -top pseq_reset_bypass

[files]
../../rtl/pseq_reset_sync.sv
pseq_reset_bypass.sv
