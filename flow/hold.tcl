# hold stage
# The ECO stage's script run again on the opens stage's database. r55a's ECO stage read hold at
# +0.025 ns after its repairs, on placement estimates for the nets that they made; once those and
# the SRAM data nets beside them were routed, the sign-off read -0.0125 ns at the fast corner on
# FAC0's A_DIN[17] from its port register, 5 endpoints in all. Here every net is extracted, so the
# repairs see the routed wires, and only what they change is routed again.
# Setup is not repaired again here: r55a's sign-off met it (+0.2 ns is the ECO stage's margin).
set ::env(ECO_SETUP_REPAIR) 0
# Nor are slew, capacitance and fanout: the resizer counts an antenna diode as fanout, where the
# sign-off counts it as capacitance only, and in r55b this stage's repair_design split the nine
# loads of place70033 (eight and a diode) behind a new sg13g2_buf_1 at 1.25 ns of slew, which took
# setup at slow from +0.033 to -0.957 ns.
set ::env(ECO_DESIGN_REPAIR) 0
set ::env(ECO_FROM) 13_opens
set ::env(ECO_TO) 14_hold
source flow/eco.tcl
