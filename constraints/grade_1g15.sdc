# Speed grade 1.15 GHz: the period and port budgets that func.sdc, shift.sdc and gwd_common.sdc read (ps)
# Phuket-GWD specification, Speed grades: each budget is the 1.05 GHz grade's scaled by 869/952 and
# rounded up to whole ps, so that every neighbour keeps its share of the period (idx 380 to 347,
# links 476 to 435, tiler 430 to 393).
set gwd_period 869
set gwd_idx_budget 347
set gwd_link_budget 435
set gwd_tile_budget 393
# Half a period, rounded up: the scan ports' budget in func and the reset pin's wire to its first stage
set gwd_half_period 435
