# Speed grade 1.05 GHz: the period and port budgets that func.sdc, shift.sdc and gwd_common.sdc read (ps)
# Phuket-GWD specification, Clocking: each neighbour takes its share of the period
# (input assembler 380 ps or 40%, core links 476 ps or 50%, tiler 430 ps or 45%).
set gwd_period 952
set gwd_idx_budget 380
set gwd_link_budget 476
set gwd_tile_budget 430
# Half a period: the scan ports' budget in func and the reset pin's wire to its first stage
set gwd_half_period 476
