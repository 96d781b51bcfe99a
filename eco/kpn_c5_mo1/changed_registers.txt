# Registers of the reference netlist that kpn_c5_mo1 adds or whose next state it changes
new      u_apb.wm_done_q
new      u_apb.ctrl_q[3]
changed  u_apb.irq_q
changed  u_apb.prdata_q[0]
changed  u_apb.prdata_q[3]
