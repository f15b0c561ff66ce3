# pins that stopped the router of ECO 2 with DRT-1231, in run eco2-r13-1 (try 1)
u_decoder.g_row\[29\].u_check.old_magnitude\[2\]$_SDFF_PP0_/SI
