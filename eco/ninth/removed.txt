# the arbiter's waiting count of ninth-hit drops, which the patch removes
u_bins.u_arb.ninth_pend[0]$_DFF_PP0_
u_bins.u_arb.ninth_pend[1]$_DFF_PP0_
u_bins.u_arb.ninth_pend[2]$_DFF_PP0_
