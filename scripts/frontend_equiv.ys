# Probe: the decline merger as read by Yosys's Verilog frontend (the flow's
# synthesis reads the RTL with it) and by read_slang, proved equal by register
# correspondence and induction. Run from the project's root:
#   yosys -q -l build/frontend_equiv.log scripts/frontend_equiv.ys
# and read the equiv_status lines at the end of the log. It ends in an error
# when a point stays unproven.
read_verilog -sv rtl/sfb_clock_gate.v rtl/sfb_decline.v
hierarchy -top sfb_decline
proc; flatten; memory; opt_clean
rename sfb_decline gold
design -stash gold
read_slang --top sfb_decline --single-unit --compat=vcs --ignore-assertions --ignore-timing rtl/sfb_clock_gate.v rtl/sfb_decline.v
hierarchy -top sfb_decline
proc; flatten; memory; opt_clean
rename sfb_decline gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
