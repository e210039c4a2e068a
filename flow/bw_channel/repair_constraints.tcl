# ============================================================================
# repair_constraints.tcl
# Partition constraints added for the flow's repairs only
# ============================================================================

# Sourced after the func SDC by the tree stage's repair
# (flow/common/post_cts.tcl), whose SDC carries them on to the repair after
# global routing, and by the ECO stage (flow/common/eco.tcl). Sign-off reads
# the project's SDCs, not these. Times in ps.

# Sign-off's electrical check allows 0.32 ns of slew at every pin; the
# repair aims 30 ps under it
set_max_transition 290 [current_design]

# In scan shift, scan_clk enters both clock pins at once and the output
# ports' hold counts from the mean arrival of all registers, most of them on
# the core_clk tree (0.251 ns at SS), while dfe_iq and dfe_valid leave
# registers of the smp_clk tree (0.11 ns at SS): their shift-mode hold
# missed by 30.3 ps with 110 ps to spare in func (sign-off run of the fourth
# pass). The func reference is the smp_clk mean, so these outputs are asked
# for 170 ps of hold beyond it here, which covers the shift-mode reference
# with a margin; their setup budget is 3,300 ps of an 8,138 ps period.
source /opt/signoff/sdc.tcl
set_output_delay {*}[at_mean_arrival smp_clk] -min -170.0 [get_ports {dfe_valid dfe_iq*}]
