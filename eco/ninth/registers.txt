# the NINTH counter, whose next state the patch changes
u_regs.counts[0]$_DFF_PP0_
u_regs.counts[1]$_DFF_PP0_
u_regs.counts[2]$_DFF_PP0_
u_regs.counts[3]$_DFF_PP0_
u_regs.counts[4]$_DFF_PP0_
u_regs.counts[5]$_DFF_PP0_
u_regs.counts[6]$_DFF_PP0_
u_regs.counts[7]$_DFF_PP0_
u_regs.counts[8]$_DFF_PP0_
u_regs.counts[9]$_DFF_PP0_
u_regs.counts[10]$_DFF_PP0_
u_regs.counts[11]$_DFF_PP0_
u_regs.counts[12]$_DFF_PP0_
u_regs.counts[13]$_DFF_PP0_
u_regs.counts[14]$_DFF_PP0_
u_regs.counts[15]$_DFF_PP0_
