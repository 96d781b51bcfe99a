# Registers of the released design whose next state the patch changes
u_apb.prdata_q[0]$*
u_apb.prdata_q[1]$*
u_apb.prdata_q[2]$*
u_apb.irq_q$*
